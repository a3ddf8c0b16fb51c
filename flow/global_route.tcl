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

# Repair on the routes at both corners. Hold keeps 15 ps at FF here, because
# detailed routing took up to 6 ps of it and sign-off reads a little worse again.
estimate_parasitics -global_routing
report_corners "global route, before repair"
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 15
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
