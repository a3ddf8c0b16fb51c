`verilator_config
// The package holds the sizes of every unit, and a unit alone uses few of them.
lint_off -rule UNUSEDPARAM -file "*rtl/rpu_pkg.sv"
