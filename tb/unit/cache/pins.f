rtl/rpu_pkg.sv
tb/models/fakeram_256x64.v
tb/unit/cache/ICGx2_ASAP7_75t_R.sv
rtl/rpu_clock_gate.sv
rtl/rpu_sram_256x64.sv
rtl/rpu_axi_read.sv
rtl/rpu_fill_queue.sv
rtl/rpu_texel_cache.sv
tb/unit/cache/rpu_texel_cache_pins_tb.sv
