# Metal-only fix, last step: the routes of the touched nets read into the edited
# design, then the final views and extracted timing as at the end of the flow

set ::clock_tree_built 1
source flow/corners.tcl
source $::env(ECO_HOOKS)
foreach lef [concat $tech_lef $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build/eco/routed.def
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# DEF keeps no dont_touch: the spares and their tie nets get it back, as the base had
# on them alone.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[is_spare [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie [$net getName]]} { $net setDoNotTouch 1 }
}

set opens [eco_wiring_faults]
if {$opens != 0} { error "eco: $opens faults in the wiring" }
check_antennas -report_file $build/reports/antenna_eco.rpt
set markers [eco_router_markers]
puts "eco: $markers router markers left"

write_db $build/6_final.odb
write_def $build/6_final.def
set fill_cells {}
foreach vt $vt_flavors {
  set suffix [dict get {RVT R LVT L SLVT SL} $vt]
  lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build/6_final.v
write_sdc $build/6_final.sdc

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

report_corners "eco"
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow
report_checks -path_delay min -scenes fast
report_wire_length -summary
