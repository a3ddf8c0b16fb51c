# Setup paths of a routed layout at SS, by class and by the units they join

set ::clock_tree_built 1
source flow/corners.tcl

set source $::env(PATHS_DB)
set report $::env(PATHS_REPORT)
set window [expr {[info exists ::env(PATHS_WINDOW_PS)] ? $::env(PATHS_WINDOW_PS) : 50.0}]

read_db $source
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(PATHS_SPEF) }

proc unit_of {name} {
  global unit_patterns
  foreach {unit pattern} $unit_patterns {
    if {[regexp $pattern $name]} { return $unit }
  }
  return top
}

proc is_sram {pin} {
  set inst [get_cells -of_objects $pin]
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

# Class of a path from its ends: ports and SRAMs first, then the units the
# specification names as risks, then the pair of units.
proc path_class {start end start_clock end_clock} {
  if {$start_clock ne $end_clock} { return crossing }
  if {[get_property $start is_port] || [get_property $end is_port]} { return port }
  set from [unit_of [get_full_name [get_cells -of_objects $start]]]
  set to [unit_of [get_full_name [get_cells -of_objects $end]]]
  if {[is_sram $start]} { return "sram_read $from->$to" }
  if {[is_sram $end]} { return "sram_write $from->$to" }
  if {$from eq "u_solve.u_regfile" || $to eq "u_solve.u_regfile"} { return "regfile $from->$to" }
  if {[string match u_solve.u_pipe* $from] || [string match u_solve.u_pipe* $to]} { return "pipe $from->$to" }
  if {$from eq "u_cache" && $to eq "u_warp"} { return "fill $from->$to" }
  return "logic $from->$to"
}

set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max [expr {$window}]]
if {![llength $paths]} {
  error "no setup path under $window ps in $source"
}

set classes [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_full_name [get_property $path startpoint_clock]]
  set end_clock [get_full_name [get_property $path endpoint_clock]]
  set class [path_class $start $end $start_clock $end_clock]
  dict lappend classes $class [list $slack [get_full_name $start] [get_full_name $end]]
}

set out [open $report w]
puts $out [format "%-44s %8s %8s %10s  %s" class ends missed "worst ps" "worst path"]
set rows {}
dict for {class entries} $classes {
  set sorted [lsort -real -index 0 $entries]
  set missed 0
  foreach entry $entries { if {[lindex $entry 0] < 0} { incr missed } }
  lappend rows [list $class [llength $entries] $missed {*}[lindex $sorted 0]]
}
foreach row [lsort -real -index 3 $rows] {
  lassign $row class count missed slack start end
  puts $out [format "%-44s %8d %8d %10.1f  %s -> %s" $class $count $missed $slack $start $end]
}
close $out
puts "setup classes: [llength $paths] ends within $window ps, [dict size $classes] classes, in $report"
