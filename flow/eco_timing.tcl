# Slack and arrival on the nets that a fix may read, from the routed layout that it
# starts from, so that it reads the nets with most slack and sits beside late ones

set ::clock_tree_built 1
source flow/corners.tcl
set base $::env(ECO_BASE_DIR)
read_db $base/6_final.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $base/6_final.spef

set in [open $::env(ECO_CANDIDATES)]
set out [open $::env(ECO_TIMING) w]
puts $out "net setup_slack_ps arrival_ps hold_slack_ps"
foreach line [split [read $in] \n] {
  if {$line eq ""} continue
  lassign $line net driver
  set pin [expr {[string first / $driver] >= 0 ? [get_pins $driver] : [get_ports $driver]}]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  puts $out [format "%s %.1f %.1f %.1f" $net [get_property $pin slack_max] $arrival [get_property $pin slack_min]]
}
close $in
close $out
