Deliberate test bug: the predicate ignores the mark, so a marked tile keeps
its slope terms as in release 1.0.

--- a/rtl/rpu_solve_pipe.sv
+++ b/rtl/rpu_solve_pipe.sv
@@ -49,7 +49,7 @@
 
   assign shift_diff = {1'b0, shift} - {2'b00, dyn ? exponent[slot] : 5'd0};
   assign shift_eff = shift_diff[6] ? 6'd0 : shift_diff[5:0];
-  assign execute = ~(pred[0] & (zero_flag[slot] | mark)) & ~(pred[1] & ~zero_flag[slot]);
+  assign execute = ~(pred[0] & zero_flag[slot]) & ~(pred[1] & ~zero_flag[slot]);
 
   // Valid chain
   logic [5:0] valid_q;
