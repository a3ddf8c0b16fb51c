# Hold slack lost between the global route stage and sign-off's timing at FF

set ::clock_tree_built 1
source flow/corners.tcl

set table $::env(HOLD_SIGNOFF_TSV)
set report $::env(HOLD_REPORT)
set window 20.0

# sign-off's hold slack by end, in ns in the file
set signoff [dict create]
set file [open $table]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} continue
  if {[llength $fields] < 6 || [lindex $fields 2] ni {hold "output hold"} || ![string is double -strict [lindex $fields 4]]} {
    close $file
    error "unread line in $table: $line"
  }
  set end [lindex $fields 5]
  set slack [expr {1000.0 * [lindex $fields 4]}]
  if {![dict exists $signoff $end] || $slack < [dict get $signoff $end]} {
    dict set signoff $end $slack
  }
}
close $file
if {![dict size $signoff]} {
  error "no hold slacks in $table"
}

open_stage 5_1_global_route
estimate_parasitics -global_routing

# Ends within the window at global route, and their slack at sign-off
set losses {}
set missing 0
set routed [dict create]
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1000] {
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  dict set routed $end $slack
  if {$slack >= $window} continue
  if {![dict exists $signoff $end]} {
    incr missing
    continue
  }
  lappend losses [list $end $slack [dict get $signoff $end] [expr {$slack - [dict get $signoff $end]}]]
}
if {![llength $losses]} {
  error "no end within $window ps at global route is in $table"
}
if {$missing} {
  error "$missing ends within $window ps at global route are not in $table"
}

set sorted [lsort -real -index 3 $losses]
proc share {sorted fraction} {
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}] 3]
}
set out [open $report w]
puts $out "Hold slack at FF lost from global route ($build) to sign-off ($table)"
puts $out ""
puts $out [format "ends under %.0f ps at global route  %d" $window [llength $sorted]]
puts $out [format "loss, median                     %.1f ps" [share $sorted 0.5]]
puts $out [format "loss, 99th percentile            %.1f ps" [share $sorted 0.99]]
puts $out [format "loss, largest                    %.1f ps" [lindex $sorted end 3]]
puts $out ""
puts $out [format "%-60s %10s %10s %8s" "largest losses" route_ps signoff_ps loss_ps]
foreach item [lrange [lreverse $sorted] 0 9] {
  puts $out [format "%-60s %10.1f %10.1f %8.1f" {*}$item]
}

# The worst ends at sign-off, wherever they stood at global route
puts $out ""
puts $out [format "%-60s %10s %10s" "worst at sign-off" route_ps signoff_ps]
foreach {end slack} [lrange [lsort -real -stride 2 -index 1 $signoff] 0 19] {
  set before [expr {[dict exists $routed $end] ? [format %.1f [dict get $routed $end]] : "-"}]
  puts $out [format "%-60s %10s %10.1f" $end $before $slack]
}
close $out
puts [read [open $report]]
