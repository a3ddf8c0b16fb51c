# Port buffers, electrical and setup repair, then detailed placement

source flow/open.tcl
open_stage 3_3_scan_stitch

set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Every port that switches gets a buffer of its own. The scan controls are held by
# case analysis in this mode, which buffer_ports passes over, so they get theirs by hand.
buffer_ports
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Slew, load and fanout: the stitched scan enable reaches every flop.
estimate_parasitics -placement
repair_design

# Setup repair against the ideal clock, before the cells are legalized.
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

# spare cells moved by legalization, against the spare table
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $build/spares.txt]
gets $table
set moves {}
while {[gets $table line] >= 0} {
  lassign $line name unit type x y
  lassign [[$block findInst $name] getLocation] now_x now_y
  lappend moves [expr {abs(double($now_x) / $dbu - $x) + abs(double($now_y) / $dbu - $y)}]
}
close $table
puts [format "spares: legalization moved %d of %d spare cells, mean %.2f um, largest %.2f um" \
  [llength [lmap move $moves { expr {$move > 0.0005 ? $move : [continue]} }]] [llength $moves] \
  [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [tcl::mathfunc::max {*}$moves]]

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max
report_paths_by_unit $build/reports/paths_detail_place.rpt 25

report_units $build/reports/units_placed.rpt
report_regions $build/reports/regions_detail_place.rpt

save_stage 3_4_detail_place

# congestion of a trial global route, for the run record
global_route -allow_congestion -verbose -congestion_report_file $build/reports/congestion_detail_place.rpt
