A write of 1 to bit 3 in the cycle of a set clears the flag.

--- a/rtl/rpu_config.sv
+++ b/rtl/rpu_config.sv
@@ -187,7 +187,7 @@
     end else begin
       pose_err_q <= (pose_err_q && !(clear_status && hwdata[0])) || pose_err_event;
       axi_err_q <= (axi_err_q && !(clear_status && hwdata[1])) || axi_err_event;
-      h_sat_q <= (h_sat_q && !(clear_status && hwdata[3])) || h_sat_event;
+      h_sat_q <= (h_sat_q || h_sat_event) && !(clear_status && hwdata[3]);
       if (frame_done_event) frames_q <= frames_q + 16'd1;
     end
   end
