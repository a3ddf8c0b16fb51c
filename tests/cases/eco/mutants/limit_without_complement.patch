Deliberate test bug: the slope check takes the quotient as it is, without the
ones' complement of a negative one, so every negative slope is marked.

--- a/rtl/rpu_solve_pipe.sv
+++ b/rtl/rpu_solve_pipe.sv
@@ -177,7 +177,7 @@
   // complement of a negative quotient is -q - 1, so one bound serves both signs.
   logic [25:0] quotient_ones;
 
-  assign quotient_ones = quotient3_q[25] ? ~quotient3_q : quotient3_q;
+  assign quotient_ones = quotient3_q;
   assign over_limit = large3_q | (|quotient_ones[24:16]) | (&quotient_ones[15:14]);
 
   // Round to nearest even and apply the sign: -(q + up) is ~q + !up.
