rtl/rpu_warp_seed.sv
rtl/rpu_warp_recip.sv
tb/unit/warp/rpu_warp_recip_tb.sv
