# Global placement, timing-driven, with the unit regions

source flow/open.tcl
open_stage 2_4_scan_swap

set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Each unit first spreads in its own region, with no timing repair.
global_placement -density uniform -keep_resize_below_overflow 0
report_regions $build/reports/regions_units.rpt

# The regions then go, because a region keeps out every cell that is not its own:
# the pose port at its pins, the buffers of timing repair, and the glue. Timing-driven
# placement goes on from the units' places. Its virtual repair only steers the
# placement: kept, it left about 5,000 buffers sized for the spread-out early
# placement, and the repair at detailed placement adds about half as many.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
global_placement -timing_driven -density uniform -incremental -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_paths_by_unit $build/reports/paths_global_place.rpt
report_regions $build/reports/regions_global_place.rpt

save_stage 3_1_global_place
