Bad input of make eco-mutants-case: a comment changes and the logic does not,
so every run passes and the report must call it SURVIVED.

--- a/rtl/rpu_solve.sv
+++ b/rtl/rpu_solve.sv
@@ -154,7 +154,7 @@
     end
   end
 
-  // Tile mark
+  // Tile mark register
   // The schedule clears it at a tile's first check, so it holds only that tile's
   // checks while the tile's slope terms issue.
   always_ff @(posedge clk) begin
