Deliberate test bug: the overflow flag is not gated by execute4_q, so an
operation that its predicate suppressed can still mark a tile.

No run can catch this mutant with the present microcode. The six numerator
operations have pred = 0, so execute4_q is always 1 where sat_en is set.

--- a/rtl/rpu_solve_pipe.sv
+++ b/rtl/rpu_solve_pipe.sv
@@ -213,7 +213,7 @@
     end
   end
 
-  assign saturated = execute4_q & (large4_q | (total[27] & ~(&total[26:23]))
+  assign saturated = (large4_q | (total[27] & ~(&total[26:23]))
                                  | (~total[27] & (|total[26:23])));
 
   logic [23:0] result_q;
