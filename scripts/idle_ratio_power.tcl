# Standard-cell power of the final netlist in the full-load and idle windows (run by sta)

package require json

source flow/platform.tcl

set netlist $::env(IDLE_NETLIST)
set spef $::env(IDLE_SPEF)
set sdc $::env(IDLE_SDC)
set activity $::env(IDLE_ACTIVITY)
set work $::env(IDLE_WORK)
set limit_pct $::env(IDLE_LIMIT_PCT)
set corner $::env(IDLE_CORNER)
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

# Toggles and high time of every entry of a file, keyed by its instance path, in file
# order, as {prefix name t1 tz tx tb tc}. Power is annotated from the cells' own pin
# entries, so the whole tree is kept. A structural line comes back as {"" line ...}.
proc read_activity {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty activity file $path"
  }
  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  set items {}
  set scope {}
  set prefix ""
  foreach line $lines {
    if {[scan $line { (%[^ ] (T0 %lld) (T1 %lld) (TZ %lld) (TX %lld) (TB %lld) (TC %lld)%[)]} \
        name t0 t1 tz tx tb tc close] == 8 && $close eq ")"} {
      lappend items $prefix $name $t1 $tz $tx $tb $tc
      continue
    }
    set text [string trim $line]
    if {[scan $text {(INSTANCE %s} name] == 1} {
      lappend scope $name
      set prefix "[join $scope /]/"
    } elseif {$text eq "(NET"} {
      lappend scope NET
      set prefix "[join [lrange $scope 0 end-1] /]/"
    } elseif {$text eq ")"} {
      set scope [lrange $scope 0 end-1]
      set prefix "[join [lsearch -all -inline -not -exact $scope NET] /]/"
    } elseif {[regexp {^\(TIMESCALE\s+(\S+)\)$} $text -> timescale]} {
      if {$timescale ne "1ps"} { error "$path has timescale $timescale, not 1ps" }
    } elseif {![regexp {^(\(SAIFILE|\(SAIFVERSION .*\)|\(DIRECTION .*\)|\(PROGRAM_NAME .*\)|\(VERSION .*\)|\(DIVIDER .*\)|\(DURATION \d+\)|//.*|)$} $text]} {
      error "unparsed line in $path: $line"
    }
    lappend items "" $line 0 0 0 0 0
  }
  return $items
}

# Activity of each design net in one window. The simulator's file counts time from zero
# and one toggle on every net high at its opening, so the probe taken at the opening is
# subtracted and T0 rebuilt.
proc window_nets {activity name duration} {
  set dut $::env(IDLE_SCOPE)/
  set probe [dict create]
  set probe_entries 0
  foreach {prefix net t1 tz tx tb tc} [read_activity $activity/${name}_probe.saif] {
    if {$prefix ne $dut} continue
    incr probe_entries
    if {$t1 || $tz || $tx || $tc} { dict set probe $net [list $t1 $tz $tx $tc] }
  }

  set nets [dict create]
  set toggles 0
  foreach {prefix net t1 tz tx tb tc} [read_activity $activity/$name.saif] {
    if {$prefix ne $dut} continue
    if {[dict exists $probe $net]} {
      lassign [dict get $probe $net] probe_t1 probe_tz probe_tx probe_tc
      set tc [expr {$tc - $probe_tc}]
      set t1 [expr {$t1 - $probe_t1}]
    }
    set t0 [expr {$duration - $t1 - $tz - $tx}]
    if {$tc < 0 || $t0 < 0} {
      error "net $net of the $name window has negative counts"
    }
    incr toggles $tc
    dict set nets $net [list $t0 $t1 $tz $tx $tb $tc]
  }
  if {[dict size $nets] == 0} {
    error "no nets of the design in $activity/$name.saif"
  }
  if {[dict size $nets] != $probe_entries} {
    error "[dict size $nets] nets in the $name window but $probe_entries in its probe"
  }
  return [list $nets $toggles]
}

# The simulator merges a net into its neighbour across an inverter or buffer and keeps
# no entry for it. Such a net takes the neighbour's activity, with high and low time
# exchanged across an inverter.
proc fill_merged_nets {nets_var} {
  upvar $nets_var nets
  for {set pass 0} {$pass < 8} {incr pass} {
    set added 0
    foreach net [get_nets *] {
      set name [get_full_name $net]
      if {[dict exists $nets $name]} continue
      foreach pin [get_pins -of_objects $net] {
        set cell [get_cells -of_objects $pin]
        set reference [get_property $cell ref_name]
        if {![regexp {^(BUF|INV|HB)} $reference]} continue
        set other_port [expr {[get_name $pin] eq "A" ? "Y" : "A"}]
        foreach other_pin [get_pins -of_objects $cell] {
          if {[get_name $other_pin] ne $other_port} continue
          set other_net [get_nets -quiet -of_objects $other_pin]
          if {$other_net eq "" || ![dict exists $nets [get_full_name $other_net]]} continue
          lassign [dict get $nets [get_full_name $other_net]] t0 t1 tz tx tb tc
          if {[string match INV* $reference]} { lassign [list $t1 $t0] t0 t1 }
          dict set nets $name [list $t0 $t1 $tz $tx $tb $tc]
          incr added
          break
        }
        if {[dict exists $nets $name]} break
      }
    }
    if {$added == 0} break
  }
}

# The simulator's own cell entries carry wrong instance names, so every pin takes the
# activity of its net, and the design's ports that of theirs.
proc write_pin_saif {path nets duration} {
  fill_merged_nets nets
  set port_names [dict create]
  foreach port [get_ports *] {
    dict set port_names [get_full_name $port] 1
  }
  set cells [dict create]
  set ports {}
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {![dict exists $nets $name]} continue
    lassign [dict get $nets $name] t0 t1 tz tx tb tc
    set values "(T0 $t0) (T1 $t1) (TZ $tz) (TX $tx) (TB $tb) (TC $tc)"
    foreach pin [get_pins -of_objects $net] {
      set pin_name [get_full_name $pin]
      set split [string last / $pin_name]
      dict lappend cells [string range $pin_name 0 [expr {$split - 1}]] "([string range $pin_name [expr {$split + 1}] end] $values)"
    }
    if {[dict exists $port_names $name]} {
      lappend ports "($name $values)"
    }
  }
  set output [open $path w]
  puts $output "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1ps)\n(DURATION $duration)"
  puts $output "(INSTANCE TOP\n(INSTANCE rpu_idle_ratio\n(INSTANCE bench\n(INSTANCE dut\n(NET\n[join $ports \n]\n)"
  dict for {cell entries} $cells {
    puts $output "(INSTANCE $cell\n(NET\n[join $entries \n]\n)\n)"
  }
  puts $output ")\n)\n)\n)\n)"
  close $output
}

foreach window {full idle} {
  if {$window_ps($window) <= 0} {
    puts "FAIL  the $window window is empty ($window_ps($window) ps)"
    exit 1
  }
  if {[catch {window_nets $activity $window $window_ps($window)} result]} {
    puts "FAIL  $result"
    exit 1
  }
  lassign $result window_activity($window) toggles($window)
  puts [format "note  %s window %.3f ns, %d nets, %d toggles" $window [expr {$window_ps($window) / 1000.0}] \
    [dict size $window_activity($window)] $toggles($window)]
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

# The cells of every flavor that a netlist may hold, at TT or at SS (0.63 V, 100 C),
# where leakage is largest
set kit_corner [dict get {typical TT slow SS} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set libs [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]
    if {![llength $libs]} {
      puts "FAIL  no $kit_corner library of the $group $vt cells in $lib_dir"
      exit 1
    }
    foreach lib $libs {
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
  write_pin_saif $work/${window}_window.saif $window_activity($window) $window_ps($window)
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
puts [format "idle_ratio_pct %.2f (idle %.4f mW over full load %.4f mW, standard cells only, %s)" $ratio_pct $cells(idle) $cells(full) $kit_corner]
set ok [expr {$ratio_pct <= $limit_pct}]
if {!$ok} { incr failures }
puts [format "%s  idle ratio %.2f%% at %s (at most %s%%)" [expr {$ok ? "pass" : "FAIL"}] $ratio_pct $kit_corner $limit_pct]
puts "idle ratio: $failures failed"
exit [expr {$failures > 0}]
