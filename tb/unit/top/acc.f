$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/rpu_pkg.sv
rtl/rpu_clock_gate.sv
rtl/rpu_moment_fifo.sv
rtl/rpu_moment_acc.sv
tb/unit/top/rpu_moment_acc_tb.sv
