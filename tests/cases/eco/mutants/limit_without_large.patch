Deliberate test bug: the slope check ignores large3_q, so a quotient that does
not fit 26 bits is judged by its low bits alone.

No tile of 16-bit samples has a quotient that leaves 26 bits while its low 26
bits stay inside the limit and no slope numerator overflows (make
eco-large-bound), so this mutant is equivalent on every legal input.

--- a/rtl/rpu_solve_pipe.sv
+++ b/rtl/rpu_solve_pipe.sv
@@ -178,7 +178,7 @@
   logic [25:0] quotient_ones;
 
   assign quotient_ones = quotient3_q[25] ? ~quotient3_q : quotient3_q;
-  assign over_limit = large3_q | (|quotient_ones[24:16]) | (&quotient_ones[15:14]);
+  assign over_limit = (|quotient_ones[24:16]) | (&quotient_ones[15:14]);
 
   // Round to nearest even and apply the sign: -(q + up) is ~q + !up.
   logic [26:0] term4_q;
