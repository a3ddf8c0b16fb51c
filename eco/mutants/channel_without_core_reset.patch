The core reset leaves the H_SAT channel's core side as it is.

--- a/rtl/rpu_status_cdc.sv
+++ b/rtl/rpu_status_cdc.sv
@@ -63,9 +63,6 @@
       event_last_q[1:0] <= '0;
       flag_pending_q <= '0;
       request_q[1:0] <= '0;
-      event_last_q[H_SAT] <= 1'b0;
-      h_sat_pending_q <= 1'b0;
-      request_q[H_SAT] <= 1'b0;
     end else begin
       event_last_q[1:0] <= event_in[1:0];
       flag_pending_q <= (flag_pending_q & ~start[1:0]) | raised[1:0];
