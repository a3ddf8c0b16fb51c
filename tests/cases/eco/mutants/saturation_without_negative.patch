Deliberate test bug: the overflow flag misses a sum below -2^23, so only a
positive overflow or a large quotient marks a tile.

The half-filled tile at 50,000 in plane_limits overflows qb.0 upwards only.
The same tile filled in columns 4 to 7 instead overflows it downwards, with
quotients of 27,774 and 0 in the reference model, and would catch this mutant.

--- a/rtl/rpu_solve_pipe.sv
+++ b/rtl/rpu_solve_pipe.sv
@@ -213,8 +213,7 @@
     end
   end
 
-  assign saturated = execute4_q & (large4_q | (total[27] & ~(&total[26:23]))
-                                 | (~total[27] & (|total[26:23])));
+  assign saturated = execute4_q & (large4_q | (~total[27] & (|total[26:23])));
 
   logic [23:0] result_q;
 
