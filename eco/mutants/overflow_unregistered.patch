The capture takes the pipe's overflow one cycle early, that of the operation behind the captured one.

--- a/rtl/rpu_solve.sv
+++ b/rtl/rpu_solve.sv
@@ -184,7 +184,7 @@
   logic [2:0] result_saturated_q;
   logic [3:0] source_saturated;
 
-  assign source_saturated = {1'b0, result_saturated_q};
+  assign source_saturated = {1'b0, saturated};
 
   always_ff @(posedge free_clk) begin
     result_saturated_q <= saturated;
