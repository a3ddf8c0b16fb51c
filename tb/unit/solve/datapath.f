tb/unit/solve/icg_model.sv
rtl/rpu_clock_gate.sv
rtl/rpu_recip_seed.sv
rtl/rpu_booth_mul.sv
rtl/rpu_solve_pipe.sv
rtl/rpu_solve_recip.sv
rtl/rpu_solve_regfile.sv
tb/unit/solve/rpu_solve_datapath_tb.sv
