Deliberate test bug: the mark has no reset, so a core reset inside a marked
tile leaves it set.

No port can show this mutant. With two pipes only loop words 15, 21 and 29
issue operations predicated on the mark, and they are the slope terms of
stage 1. After a core reset stage 1 holds no tile until the first tile's
lim_clr in cycle 43 has cleared the mark, so a stale mark suppresses only
operations whose writes are dropped.

--- a/rtl/rpu_solve.sv
+++ b/rtl/rpu_solve.sv
@@ -158,9 +158,7 @@
   // The schedule clears it at a tile's first check, so it holds only that tile's
   // checks while the tile's slope terms issue.
   always_ff @(posedge clk) begin
-    if (rst) begin
-      mark_q <= 1'b0;
-    end else if (word.lim_clr || word.lim_en != '0 || word.sat_en != '0) begin
+    if (word.lim_clr || word.lim_en != '0 || word.sat_en != '0) begin
       mark_q <= (mark_q & ~word.lim_clr) | (|(word.lim_en & over_limit))
               | (|(word.sat_en & saturated));
     end
