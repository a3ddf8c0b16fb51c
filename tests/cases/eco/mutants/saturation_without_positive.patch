Deliberate test bug: the overflow flag misses a sum of 2^23 or more, so only
a negative overflow or a large quotient marks a tile.

--- a/rtl/rpu_solve_pipe.sv
+++ b/rtl/rpu_solve_pipe.sv
@@ -213,8 +213,7 @@
     end
   end
 
-  assign saturated = execute4_q & (large4_q | (total[27] & ~(&total[26:23]))
-                                 | (~total[27] & (|total[26:23])));
+  assign saturated = execute4_q & (large4_q | (total[27] & ~(&total[26:23])));
 
   logic [23:0] result_q;
 
