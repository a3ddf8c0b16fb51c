# Global route on M2 to M7, repair on routed estimates, antennas

set ::clock_tree_built 1
source flow/corners.tcl
open_stage 4_1_cts

set_routing_layers -signal $signal_layers -clock M4-M7
set_dont_use $dont_use_cells

# Routing capacity. At 0.25 the only edges over their share are a few on M6 between
# the power straps over the cache banks, and those still have free tracks; 0.15 on M6
# and M7 left as many.
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $build/reports/congestion_global_route.rpt -verbose

# Repair on the routes at both corners
estimate_parasitics -global_routing
report_corners "global route, before repair"
global_route -start_incremental

# The case analysis on the scan controls hides their nets from the electrical repair,
# which once left an inverter on the scan enable at 328 ps of slew at SS against a
# limit of 320. They are free for it, and the constraints are read again after.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Hold keeps 10 ps at FF here in rpu. Ends inside the block lost at most 6.3 ps of it
# by sign-off, and the input port path whose 7.3 ps loss once set 14 ps now gets its
# margin in the port hold stage, against sign-off's reference. rpu_fast keeps the 14 ps
# with which its layout was signed off. The tool settings (HOLD_REPAIR_OPTIONS) stop
# the repair from padding ends that already meet the margin, which added about 1,100
# buffers here.
set route_hold_margin [dict get {rpu 10 rpu_fast 14} $grade]
set hold_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : {}}]
repair_timing -setup -hold -hold_margin $route_hold_margin {*}$hold_options
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_global_route_repaired.rpt

# ASAP7 has no antenna rules and no diode cell, so there is nothing to repair.
check_antennas -report_file $build/reports/antenna_global_route.rpt

estimate_parasitics -global_routing
report_corners "global route"
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow
report_wire_length -summary

save_stage 5_1_global_route
