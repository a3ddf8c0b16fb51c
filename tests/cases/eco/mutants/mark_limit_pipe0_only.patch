Deliberate test bug: only pipe 0's slope check folds into the mark, so a tile
whose m1 alone is over the limit is not marked.

--- a/rtl/rpu_solve.sv
+++ b/rtl/rpu_solve.sv
@@ -161,7 +161,7 @@
     if (rst) begin
       mark_q <= 1'b0;
     end else if (word.lim_clr || word.lim_en != '0 || word.sat_en != '0) begin
-      mark_q <= (mark_q & ~word.lim_clr) | (|(word.lim_en & over_limit))
+      mark_q <= (mark_q & ~word.lim_clr) | (word.lim_en[0] & over_limit[0])
               | (|(word.sat_en & saturated));
     end
   end
