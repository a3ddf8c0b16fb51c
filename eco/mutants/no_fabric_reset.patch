The fabric reset leaves H_SAT as it is.

--- a/rtl/rpu_config.sv
+++ b/rtl/rpu_config.sv
@@ -182,7 +182,6 @@
     if (hrst) begin
       pose_err_q <= 1'b0;
       axi_err_q <= 1'b0;
-      h_sat_q <= 1'b0;
       frames_q <= '0;
     end else begin
       pose_err_q <= (pose_err_q && !(clear_status && hwdata[0])) || pose_err_event;
