# Standard-cell power of the final netlist in the full-load and idle windows (run by sta)

package require json

source flow/platform.tcl

set netlist $::env(IDLE_NETLIST)
set spef $::env(IDLE_SPEF)
set sdc $::env(IDLE_SDC)
set activity $::env(IDLE_ACTIVITY)
set work $::env(IDLE_WORK)
set limit_pct $::env(IDLE_LIMIT_PCT)
set min_annotated_pct 90.0

if {![file isfile $activity/marks.txt]} {
  puts "FAIL  no marks.txt in $activity"
  exit 1
}

# window edges in ps, from the simulation's marks
set source [open $activity/marks.txt]
foreach line [split [string trim [read $source]] \n] {
  lassign $line index time
  set mark($index) $time
}
close $source
foreach index {0 1 2 3} {
  if {![info exists mark($index)]} {
    puts "FAIL  activity mark $index missing from $activity/marks.txt"
    exit 1
  }
}
set window_ps(full) [expr {$mark(1) - $mark(0)}]
set window_ps(idle) [expr {$mark(3) - $mark(2)}]

# Toggles and high time of every net in a file, by instance path. Power is annotated
# from the cells' own pin entries, so the whole tree below the design is kept.
proc entry_pattern {} {
  return {^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$}
}

proc open_activity {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty activity file $path"
  }
  return [open $path]
}

# Returns the next entry as {key t1 tz tx tb tc indent}, a structural line as {"" line},
# or {} at the end of the file.
proc next_line {source scope_var} {
  upvar $scope_var scope
  if {[gets $source line] < 0} { return {} }
  if {[regexp [entry_pattern] $line -> indent name t0 t1 tz tx tb tc]} {
    return [list "[join [lsearch -all -inline -not -exact $scope ""] /]/$name" $t1 $tz $tx $tb $tc $indent $name]
  }
  set text [string trim $line]
  if {[regexp {^\(INSTANCE\s+(\S+)$} $text -> name]} {
    lappend scope $name
  } elseif {$text eq "(NET"} {
    lappend scope ""
  } elseif {$text eq ")"} {
    set scope [lrange $scope 0 end-1]
  }
  if {[regexp {^\(TIMESCALE\s+(\S+)\)$} $text -> timescale] && $timescale ne "1ps"} {
    error "timescale $timescale, not 1ps"
  }
  if {![regexp {^(\(INSTANCE \S+|\(NET|\)|\(SAIFILE|\(SAIFVERSION .*\)|\(DIRECTION .*\)|\(PROGRAM_NAME .*\)|\(VERSION .*\)|\(DIVIDER .*\)|\(TIMESCALE .*\)|\(DURATION \d+\)|//.*|)$} $text]} {
    error "unparsed line: $line"
  }
  return [list "" $line]
}

# SAIF of one window. The simulator's file counts time from zero and one toggle on every
# net high at its opening, so the probe taken at the opening is subtracted and T0 rebuilt.
proc write_window {activity work name duration} {
  set probe_path $activity/${name}_probe.saif
  set source [open_activity $probe_path]
  set scope {}
  set probe [dict create]
  while {[llength [set item [next_line $source scope]]]} {
    lassign $item key t1 tz tx tb tc
    if {$key ne ""} { dict set probe $key [list $t1 $tz $tx $tc] }
  }
  close $source

  set source [open_activity $activity/$name.saif]
  set output [open $work/${name}_window.saif w]
  set scope {}
  set entries 0
  set toggles 0
  while {[llength [set item [next_line $source scope]]]} {
    lassign $item key t1 tz tx tb tc indent net
    if {$key eq ""} {
      set line [lindex $item 1]
      if {[regexp {^\(DURATION \d+\)$} [string trim $line]]} { set line "(DURATION $duration)" }
      puts $output $line
      continue
    }
    if {![dict exists $probe $key]} {
      close $source
      close $output
      error "$key of the $name window is not in its probe"
    }
    lassign [dict get $probe $key] probe_t1 probe_tz probe_tx probe_tc
    set tc [expr {$tc - $probe_tc}]
    set t1 [expr {$t1 - $probe_t1}]
    set t0 [expr {$duration - $t1 - $tz - $tx}]
    if {$tc < 0 || $t0 < 0} {
      close $source
      close $output
      error "$key of the $name window has negative counts"
    }
    incr entries
    incr toggles $tc
    puts $output "${indent}($net (T0 $t0) (T1 $t1) (TZ $tz) (TX $tx) (TB $tb) (TC $tc))"
  }
  close $source
  close $output
  if {$entries == 0} {
    error "no nets in $activity/$name.saif"
  }
  return [list $entries $toggles]
}

foreach window {full idle} {
  if {$window_ps($window) <= 0} {
    puts "FAIL  the $window window is empty ($window_ps($window) ps)"
    exit 1
  }
  if {[catch {write_window $activity $work $window $window_ps($window)} result]} {
    puts "FAIL  $result"
    exit 1
  }
  lassign $result entries toggles($window)
  puts [format "note  %s window %.3f ns, %d nets and pins, %d toggles" $window [expr {$window_ps($window) / 1000.0}] $entries $toggles($window)]
}
if {$toggles(full) <= $toggles(idle)} {
  puts "FAIL  the full-load window has no more toggles than the idle window: windows swapped or activity cut short"
  exit 1
}

foreach file [list $netlist $spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "FAIL  missing or empty input $file"
    exit 1
  }
}

# typical corner, every flavor that a netlist may hold
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design rpu
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

set failures 0
foreach window {full idle} {
  read_saif -scope TOP/rpu_idle_ratio/bench/dut $work/${window}_window.saif
  sta::with_output_to_variable annotation { report_activity_annotation }
  if {![regexp -line {^\s*(?:saif|vcd)\s+(\d+)} $annotation -> annotated] ||
      ![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "FAIL  unparsed activity annotation:\n$annotation"
    exit 1
  }
  set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  set ok [expr {$annotated_pct >= $min_annotated_pct}]
  if {!$ok} { incr failures }
  puts [format "%s  %s window: %.1f%% of pins annotated (at least %.0f%%)" [expr {$ok ? "pass" : "FAIL"}] $window $annotated_pct $min_annotated_pct]

  sta::with_output_to_variable report { report_power -digits 6 -format json }
  if {[catch {json::json2dict $report} power]} {
    puts "FAIL  unparsed power report:\n$report"
    exit 1
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    foreach part {internal switching leakage total} {
      set mw($window,$group,$part) [expr {1000.0 * [dict get $power $group $part]}]
    }
  }
}

# Standard cells only: the SRAM macros and pads are left out of both windows.
puts [format "%-8s %10s %10s %10s %10s %10s %10s" window "clock mW" "seq mW" "comb mW" "leak mW" "cells mW" "macro mW"]
foreach window {full idle} {
  set leakage 0.0
  foreach group {Sequential Combinational Clock} {
    set leakage [expr {$leakage + $mw($window,$group,leakage)}]
  }
  set cells($window) [expr {$mw($window,Total,total) - $mw($window,Macro,total) - $mw($window,Pad,total)}]
  puts [format "%-8s %10.4f %10.4f %10.4f %10.4f %10.4f %10.4f" $window \
    $mw($window,Clock,total) $mw($window,Sequential,total) $mw($window,Combinational,total) \
    $leakage $cells($window) $mw($window,Macro,total)]
}
if {$cells(full) <= 0.0} {
  puts "FAIL  no standard-cell power in the full-load window"
  exit 1
}
set ratio_pct [expr {100.0 * $cells(idle) / $cells(full)}]
puts [format "idle_ratio_pct %.2f (idle %.4f mW over full load %.4f mW, standard cells only)" $ratio_pct $cells(idle) $cells(full)]
set ok [expr {$ratio_pct <= $limit_pct}]
if {!$ok} { incr failures }
puts [format "%s  idle ratio %.2f%% (at most %s%%)" [expr {$ok ? "pass" : "FAIL"}] $ratio_pct $limit_pct]
puts "idle ratio: $failures failed"
exit [expr {$failures > 0}]
