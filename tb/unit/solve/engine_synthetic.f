tb/unit/solve/icg_model.sv
rtl/rpu_pkg.sv
build/solve/synthetic/rpu_solve_ucode_pkg.sv
build/solve/synthetic/rpu_solve_ucode.sv
rtl/rpu_recip_seed.sv
rtl/rpu_clock_gate.sv
rtl/rpu_booth_mul.sv
rtl/rpu_solve_pipe.sv
rtl/rpu_solve_recip.sv
rtl/rpu_solve_regfile.sv
rtl/rpu_pose_port.sv
rtl/rpu_solve_seq.sv
rtl/rpu_solve.sv
tb/unit/solve/rpu_solve_tb.sv
