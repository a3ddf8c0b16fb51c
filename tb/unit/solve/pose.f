tb/unit/solve/icg_model.sv
rtl/rpu_clock_gate.sv
rtl/rpu_pose_port.sv
tb/unit/solve/rpu_pose_port_tb.sv
