# Global placement, timing-driven, with the unit regions

source flow/open.tcl
open_stage 2_4_scan_swap

set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

global_placement -timing_driven -density uniform

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_paths_by_unit $build/reports/paths_global_place.rpt

save_stage 3_1_global_place
