Deliberate test bug: the slope check takes bit 15 alone instead of bits 15:14,
so the limit drops from 49,152 to 32,768.

--- a/rtl/rpu_solve_pipe.sv
+++ b/rtl/rpu_solve_pipe.sv
@@ -178,7 +178,7 @@
   logic [25:0] quotient_ones;
 
   assign quotient_ones = quotient3_q[25] ? ~quotient3_q : quotient3_q;
-  assign over_limit = large3_q | (|quotient_ones[24:16]) | (&quotient_ones[15:14]);
+  assign over_limit = large3_q | (|quotient_ones[24:16]) | quotient_ones[15];
 
   // Round to nearest even and apply the sign: -(q + up) is ~q + !up.
   logic [26:0] term4_q;
