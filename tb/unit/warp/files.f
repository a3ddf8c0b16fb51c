tb/unit/warp/ICGx2_ASAP7_75t_R.sv
rtl/rpu_pkg.sv
rtl/rpu_clock_gate.sv
rtl/rpu_warp_seed.sv
rtl/rpu_warp_mapper.sv
rtl/rpu_warp_recip.sv
rtl/rpu_warp_project.sv
rtl/rpu_seam_blend.sv
rtl/rpu_bilinear.sv
rtl/rpu_pixel_port.sv
rtl/rpu_warp.sv
tb/unit/warp/rpu_warp_tb.sv
