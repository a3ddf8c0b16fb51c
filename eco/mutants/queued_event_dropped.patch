An H_SAT event raised while an earlier one is still crossing is dropped.

--- a/rtl/rpu_status_cdc.sv
+++ b/rtl/rpu_status_cdc.sv
@@ -71,7 +71,7 @@
       flag_pending_q <= (flag_pending_q & ~start[1:0]) | raised[1:0];
       request_q[1:0] <= (request_q[1:0] | start[1:0]) & ~(request_q[1:0] & ack_seen[1:0]);
       event_last_q[H_SAT] <= event_in[H_SAT];
-      h_sat_pending_q <= (h_sat_pending_q & ~start[H_SAT]) | raised[H_SAT];
+      h_sat_pending_q <= (h_sat_pending_q & ~start[H_SAT]) | (raised[H_SAT] & ~request_q[H_SAT] & ~ack_seen[H_SAT]);
       request_q[H_SAT] <= (request_q[H_SAT] | start[H_SAT])
                         & ~(request_q[H_SAT] & ack_seen[H_SAT]);
     end
