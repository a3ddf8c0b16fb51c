Deliberate test bug: sat_en is not folded, so an overflow of the slope
numerators no longer marks a tile.

--- a/rtl/rpu_solve.sv
+++ b/rtl/rpu_solve.sv
@@ -161,8 +161,7 @@
     if (rst) begin
       mark_q <= 1'b0;
     end else if (word.lim_clr || word.lim_en != '0 || word.sat_en != '0) begin
-      mark_q <= (mark_q & ~word.lim_clr) | (|(word.lim_en & over_limit))
-              | (|(word.sat_en & saturated));
+      mark_q <= (mark_q & ~word.lim_clr) | (|(word.lim_en & over_limit));
     end
   end
 
