`verilator_config
// The package holds the sizes of every unit.
lint_off -rule UNUSEDPARAM -file "*/rtl/rpu_pkg.sv"
// Without SPLIT the mapper has one homography and restarts only at column 0.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/rpu_warp_mapper.sv" -match "*'row'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/rpu_warp_mapper.sv" -match "*'h_second'*"
// The lane has no use for the tile's column.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/rpu_warp.sv" -match "*'td'[75:68]*"
// A tile's origin needs only the offsets and the column steps.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/rpu_warp_mapper.sv" -match "*function variable*'h'*"
