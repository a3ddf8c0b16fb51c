# Fill, final checks, final views and extracted timing

set ::clock_tree_built 1
source flow/corners.tcl
open_stage 5_5_vt_recover

# Filler cells only, of every flavor the grade uses, since a gap takes the implant of
# the cells beside it. Decap cells placed after routing can break the spacing to wires
# that already run over their rows.
set fill_cells {}
foreach vt $vt_flavors {
  set suffix [dict get {RVT R LVT L SLVT SL} $vt]
  lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build/reports/antenna_final.rpt

# The database and DEF go out before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build/6_final.v
write_sdc $build/6_final.sdc

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

report_corners "final"
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow
report_checks -path_delay min -scenes fast
report_wire_length -summary
