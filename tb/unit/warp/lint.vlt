`verilator_config
// The package holds the sizes of every unit.
lint_off -rule UNUSEDPARAM -file "*rtl/rpu_pkg.sv"
// Without SPLIT the mapper has one homography.
lint_off -rule UNUSEDSIGNAL -file "*rtl/rpu_warp_mapper.sv" -match "*'h_second'*"
// The lane has no use for the tile's column.
lint_off -rule UNUSEDSIGNAL -file "*rtl/rpu_warp.sv" -match "*'td'[75:68]*"
// Each helper takes the entries that it needs from a whole homography.
lint_off -rule UNUSEDSIGNAL -file "*rtl/rpu_warp_mapper.sv" -match "*function variable*'h'*"
// W - 2^30 fits 29 bits.
lint_off -rule UNUSEDSIGNAL -file "*rtl/rpu_warp_recip.sv" -match "*'w'[30:29]*"
// Only the parity of the low product matters.
lint_off -rule UNUSEDSIGNAL -file "*rtl/rpu_seam_blend.sv" -match "*'low_product'*"
