The H_SAT channel takes the level of its input rather than its rising edge.

--- a/rtl/rpu_status_cdc.sv
+++ b/rtl/rpu_status_cdc.sv
@@ -46,7 +46,7 @@
   logic [2:0] frames_unsent_q;
 
   assign event_in = {h_sat, frame_done, axi_err, pose_err};
-  assign raised = event_in & ~event_last_q;
+  assign raised = (event_in & ~event_last_q) | {event_in[H_SAT], 3'b000};
   assign waiting = {h_sat_pending_q, frames_unsent_q != 3'd0, flag_pending_q};
   assign start = waiting & ~request_q & ~ack_seen;
 
