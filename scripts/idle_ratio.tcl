# Usage: make idle-ratio, or IDLE_NETLIST=... IDLE_SPEF=... IDLE_WORK=... SIM_ACTIVITY=... tclsh scripts/idle_ratio.tcl
# Runs the workload on the final netlist and prints idle_ratio_pct; exit 0 only at or below the limit.

package require json

proc fail {text} {
  puts "FAIL  $text"
  puts "idle ratio: 1 failed"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

set netlist [setting IDLE_NETLIST]
set spef [setting IDLE_SPEF]
set sdc [setting IDLE_SDC constraints/func.sdc]
set work [setting IDLE_WORK]
set limit_pct [setting IDLE_LIMIT_PCT 15]
set corner [setting IDLE_CORNER typical]
set scope [setting IDLE_SCOPE TOP/rpu_idle_ratio/bench/dut]
if {$corner ni {typical slow}} { fail "IDLE_CORNER is $corner, not typical or slow" }
set case_dir [setting IDLE_CASE tests/cases/workload]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
file mkdir $work
foreach file [list $sdc design.json $case_dir/meta.hex] {
  if {![file isfile $file] || [file size $file] == 0} { fail "missing or empty input $file" }
}

# A given activity folder skips the simulation.
if {[info exists ::env(IDLE_ACTIVITY)] && $::env(IDLE_ACTIVITY) ne ""} {
  set activity $::env(IDLE_ACTIVITY)
} else {
  set activity $work/activity
  set simulator [setting SIM_ACTIVITY]
  if {![file isfile $netlist] || [file size $netlist] == 0} { fail "missing or empty netlist $netlist" }
  file delete -force $activity $work/models
  file mkdir $activity $work/models

  # Combinational cells come from the kit's RVT models, renamed for the other flavors
  # that the netlist holds. The flops and clock gates are modelled in idle_ratio_cells.v.
  set source [open $netlist]
  set text [read $source]
  close $source
  set flavors [lsort -unique [regexp -all -inline {_ASAP7_75t_(?:R|L|SL)\M} $text]]
  set models {}
  foreach group {AO INVBUF OA SIMPLE} {
    set kit_model [lindex [glob -nocomplain $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v] 0]
    if {$kit_model eq ""} { fail "no kit model of the $group cells under $flow_home" }
    set source [open $kit_model]
    set cells [read $source]
    close $source
    foreach flavor $flavors {
      set model $work/models/${group}$flavor.v
      set output [open $model w]
      puts $output [regsub -all {_ASAP7_75t_R\M} $cells $flavor]
      close $output
      lappend models $model
    }
  }

  # Expected pixels: the count line of each frame's pixel file
  set source [open $case_dir/meta.hex]
  set frames [scan [lindex [split [read $source] \n] 1] %x]
  close $source
  set pixels 0
  for {set frame 0} {$frame < $frames} {incr frame} {
    set source [open $case_dir/pixels_f$frame.hex]
    incr pixels [scan [gets $source] %x]
    close $source
  }

  set source [open design.json]
  set design [json::json2dict [read $source]]
  close $source
  set bench_files [dict get $design bench files]

  set build_log $work/build.log
  if {[catch {exec $simulator rpu_idle_ratio $work/sim tb {*}$models scripts/idle_ratio_cells.v \
      tb/models/fakeram_256x64.v $netlist {*}$bench_files scripts/idle_ratio.sv scripts/idle_ratio.cpp \
      > $build_log 2>@1}]} {
    fail "simulation build failed, see $build_log"
  }

  # the bench's core clock at the grade's period
  set run_log $work/workload.log
  catch {exec $work/sim/Vrpu_idle_ratio +test=workload +pixels=$pixels +activity_dir=$activity \
    +period_ns=[expr {[setting CORE_PERIOD_PS] / 1000.0}] > $run_log 2>@1}
  set source [open $run_log]
  set log [read $source]
  close $source
  if {![regexp -line {^BENCH PASS$} $log] || [regexp -line {^BENCH FAIL} $log]} {
    fail "the workload did not pass on the netlist, see $run_log"
  }

  # The windows must be the bench's own: the idle marks at its figures, and every
  # expected pixel out by the end of the full-load window.
  foreach name {full_start_ns full_end_ns idle_start_ns idle_end_ns} {
    set mark_ns($name) ""
  }
  foreach {line name time count} [regexp -all -line -inline {^MARK (\S+) (\S+) pixels (\d+)$} $log] {
    set mark_ns($name) $time
    set mark_pixels($name) $count
  }
  foreach name {full_start_ns full_end_ns idle_start_ns} {
    if {$mark_ns($name) eq ""} { fail "no $name mark in $run_log" }
  }
  if {$mark_pixels(full_end_ns) != $pixels || $mark_pixels(idle_start_ns) != $pixels} {
    fail "$pixels pixels expected, $mark_pixels(full_end_ns) seen at the end of the full-load window"
  }
  set source [open $activity/marks.txt]
  foreach line [split [string trim [read $source]] \n] {
    lassign $line index time
    set mark_ps($index) $time
  }
  close $source
  foreach {index figure} {2 idle_start_ns 3 idle_end_ns} {
    if {![regexp -line "^FIGURE $figure (\\d+)\$" $log -> bench_ns]} { fail "no FIGURE $figure in $run_log" }
    if {![info exists mark_ps($index)] || abs($mark_ps($index) / 1000.0 - $bench_ns) > 1.0} {
      fail "activity mark $index does not match FIGURE $figure $bench_ns"
    }
  }
  puts [format "note  workload passed, %d pixels, full load %s to %s ns, idle %s to %s ns" $pixels \
    $mark_ns(full_start_ns) $mark_ns(full_end_ns) [expr {$mark_ps(2) / 1000.0}] [expr {$mark_ps(3) / 1000.0}]]
}

# power at the chosen corner
set env(IDLE_NETLIST) $netlist
set env(IDLE_SPEF) $spef
set env(IDLE_SDC) $sdc
set env(IDLE_ACTIVITY) $activity
set env(IDLE_WORK) $work
set env(IDLE_LIMIT_PCT) $limit_pct
set env(IDLE_CORNER) $corner
set env(IDLE_SCOPE) $scope
set status [catch {exec sta -no_splash -threads [setting IDLE_THREADS 4] -exit scripts/idle_ratio_power.tcl > $work/power.log 2>@1}]
set source [open $work/power.log]
set report [read $source]
close $source
foreach line [split $report \n] {
  if {[regexp {^(FAIL|pass|note|window|full|idle)} $line]} { puts $line }
}
if {![regexp -line {^idle ratio: (\d+) failed$} $report -> failures]} {
  fail "power run ended early, see $work/power.log"
}
exit [expr {$status != 0 || $failures > 0}]
