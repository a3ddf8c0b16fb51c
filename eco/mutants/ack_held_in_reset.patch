The fabric side holds the H_SAT acknowledge low while it is quiet, so an event
that crosses during a reset reaches the flag once the reset is over.

--- a/rtl/rpu_status_cdc.sv
+++ b/rtl/rpu_status_cdc.sv
@@ -137,6 +137,7 @@
     if (hrst || core_rst_seen) settle_q <= 2'd2;
     else if (settle_q != 2'd0) settle_q <= settle_q - 2'd1;
     ack_q <= request_seen;
+    if (quiet) ack_q[H_SAT] <= 1'b0;
   end
 
   assign event_out[1:0] = quiet ? '0 : request_seen[1:0] & ~ack_q[1:0];
