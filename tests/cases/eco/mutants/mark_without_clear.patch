Deliberate test bug: the mark ignores lim_clr, so once a tile is marked every
later tile is marked until the engine is reset.

--- a/rtl/rpu_solve.sv
+++ b/rtl/rpu_solve.sv
@@ -161,7 +161,7 @@
     if (rst) begin
       mark_q <= 1'b0;
     end else if (word.lim_clr || word.lim_en != '0 || word.sat_en != '0) begin
-      mark_q <= (mark_q & ~word.lim_clr) | (|(word.lim_en & over_limit))
+      mark_q <= mark_q | (|(word.lim_en & over_limit))
               | (|(word.sat_en & saturated));
     end
   end
