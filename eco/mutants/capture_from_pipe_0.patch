Every capture takes pipe 0's saturation, whichever pipe formed the entry.

--- a/rtl/rpu_solve.sv
+++ b/rtl/rpu_solve.sv
@@ -188,7 +188,7 @@
 
   always_ff @(posedge free_clk) begin
     result_saturated_q <= saturated;
-    h_sat <= word.out_en && stage_valid[word.out_stage] && source_saturated[word.out_src[1:0]];
+    h_sat <= word.out_en && stage_valid[word.out_stage] && source_saturated[{1'b0, word.out_src[1]}];
   end
 
   // Reciprocal
