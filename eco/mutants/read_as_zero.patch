STATUS bit 3 reads 0.

--- a/rtl/rpu_config.sv
+++ b/rtl/rpu_config.sv
@@ -197,7 +197,7 @@
     case (index)
       REG_ID: read_value = ID_VALUE;
       REG_CTRL: read_value = {31'd0, enable_q};
-      REG_STATUS: read_value = {28'd0, h_sat_q, busy_seen, axi_err_q, pose_err_q};
+      REG_STATUS: read_value = {28'd0, 1'b0, busy_seen, axi_err_q, pose_err_q};
       REG_GRID: read_value = {8'd0, cfg_q.warp.tiles_y_m1, 8'd0, cfg_q.warp.tiles_x_m1};
       REG_SEAM: read_value = {29'd0, cfg_q.warp.seam};
       REG_FX: read_value = {8'd0, cfg_q.fx};
