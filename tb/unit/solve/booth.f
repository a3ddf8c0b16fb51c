rtl/rpu_booth_mul.sv
tb/unit/solve/rpu_booth_mul_tb.sv
