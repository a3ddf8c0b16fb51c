rtl/rpu_pose_port.sv
tb/unit/solve/rpu_pose_port_tb.sv
