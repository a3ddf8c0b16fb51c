The H_SAT channel carries the texel error event.

--- a/rtl/rpu_status_cdc.sv
+++ b/rtl/rpu_status_cdc.sv
@@ -45,7 +45,7 @@
   logic h_sat_pending_q;
   logic [2:0] frames_unsent_q;
 
-  assign event_in = {h_sat, frame_done, axi_err, pose_err};
+  assign event_in = {axi_err, frame_done, axi_err, pose_err};
   assign raised = event_in & ~event_last_q;
   assign waiting = {h_sat_pending_q, frames_unsent_q != 3'd0, flag_pending_q};
   assign start = waiting & ~request_q & ~ack_seen;
