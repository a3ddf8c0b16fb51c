# Detailed route and a first look at extracted timing

set ::clock_tree_built 1
source flow/corners.tcl
open_stage 5_1_global_route

set_routing_layers -signal $signal_layers -clock M4-M7

detailed_route -output_drc $build/reports/drc_detail_route.rpt -verbose 1
check_antennas -report_file $build/reports/antenna_detail_route.rpt

save_stage 5_2_detail_route

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_2_detail_route.spef
read_spef $build/5_2_detail_route.spef
report_corners "detailed route"
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -scenes slow
report_checks -path_delay min -scenes fast
report_wire_length -summary
