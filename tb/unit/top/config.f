$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
rtl/rpu_pkg.sv
rtl/rpu_clock_gate.sv
rtl/rpu_sync_bit.sv
rtl/rpu_reset_sync.sv
rtl/rpu_snapshot_cdc.sv
rtl/rpu_status_cdc.sv
rtl/rpu_config.sv
tb/unit/top/rpu_config_tb.sv
