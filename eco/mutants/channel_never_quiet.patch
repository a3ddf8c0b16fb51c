The fabric side takes H_SAT events during and right after either reset.

--- a/rtl/rpu_status_cdc.sv
+++ b/rtl/rpu_status_cdc.sv
@@ -141,7 +141,7 @@
 
   assign event_out[1:0] = quiet ? '0 : request_seen[1:0] & ~ack_q[1:0];
   assign event_out[FRAME] = !hrst && request_seen[FRAME] && !ack_q[FRAME];
-  assign event_out[H_SAT] = !quiet && request_seen[H_SAT] && !ack_q[H_SAT];
+  assign event_out[H_SAT] = request_seen[H_SAT] && !ack_q[H_SAT];
   assign pose_err_event = event_out[0];
   assign axi_err_event = event_out[1];
   assign frame_done_event = event_out[FRAME];
