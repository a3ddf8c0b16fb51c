# Leakage recovery on the routed layout, an ECO on the extracted wires
#
# Repair swaps cells to faster flavors by slack, and some of them end with slack to
# spare. Here each logic cell whose worst setup slack at SS stays above a step's
# threshold takes the next slower flavor of the same cell (SLVT to LVT, then LVT to
# RVT). The flavors share outline, pins and obstructions, so wires stay as they are.
# A step whose swaps leave setup under its floor takes back the swaps on the paths
# that fell under it, until setup is back over the floor. Clock tree cells stay, as
# the clock trim set them. Spare cells stay too, because a swap by the database passes
# over their dont_touch.

set ::clock_tree_built 1
source flow/corners.tcl
open_stage 5_4_port_hold

set block [ord::get_db_block]
set db [ord::get_db]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_5_vt_recover_before.spef
foreach corner {slow fast} { read_spef -corner $corner $build/5_5_vt_recover_before.spef }

set setup_before [worst_slack -max -scene slow]
set hold_before [worst_slack -min -scene fast]

# The floor keeps the margin that sign-off's extraction and derates ate on earlier
# layouts, or the slack before the stage where that is less, and no path that met
# setup may end under 0. Swaps off a path still move it by a few femtoseconds through
# the loads of its nets, hence the half picosecond.
set margin [expr {[info exists ::env(VT_RECOVER_MARGIN)] ? $::env(VT_RECOVER_MARGIN) : 15.0}]
set floor [expr {min($margin, max($setup_before, 0.0)) - 0.5}]
set worst_floor [expr {min($floor, $setup_before - 0.5)}]

set slower {_SL _L _L _R}

proc slower_master {inst} {
  global db slower
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)(_SL|_L)$} $name -> stem flavor]} { return "" }
  set twin [$db findMaster $stem[dict get $slower $flavor]]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc flavor_counts {} {
  global block
  set counts [dict create _R 0 _L 0 _SL 0]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER)} $name]} continue
    if {[regexp {_ASAP7_75t(_SL|_L|_R)$} $name -> flavor]} {
      dict incr counts $flavor
    }
  }
  return $counts
}

# cells on the setup paths under the floor, and the other loads of their nets, whose
# input pins load the path
proc cells_under {floor} {
  set names [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $floor] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
          dict set names [get_full_name [get_cells -of_objects $load]] 1
        }
      }
    }
  }
  return $names
}

puts [format "vt recover: setup at SS %.1f ps, hold at FF %.1f ps, floor %.1f ps, flavors %s" \
  $setup_before $hold_before $floor [flavor_counts]]

set swapped_total 0
set taken_back_total 0
foreach {from threshold} {_SL 120 _SL 80 _SL 50 _L 150 _L 100 _L 70} {
  # slack of every candidate first, then the swaps, so timing updates once
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match *_ASAP7_75t$from [[$inst getMaster] getName]]} continue
    if {[on_clock_net $inst] || [is_spare [$inst getName]]} continue
    set twin [slower_master $inst]
    if {$twin eq ""} continue
    if {[cell_slack $inst] < $threshold} continue
    lappend candidates $inst $twin
  }
  set step [dict create]
  foreach {inst twin} $candidates {
    dict set step [$inst getName] [$inst getMaster]
    $inst swapMaster $twin
  }
  set taken_back 0
  for {set round 0} {$round < 20} {incr round} {
    set back 0
    dict for {name cell} [cells_under $floor] {
      if {![dict exists $step $name]} continue
      [$block findInst $name] swapMaster [dict get $step $name]
      dict unset step $name
      incr back
    }
    incr taken_back $back
    if {!$back} break
  }
  # where that leaves the worst path under its floor, the step goes back whole
  if {[worst_slack -max -scene slow] < $worst_floor} {
    dict for {name cell} $step {
      [$block findInst $name] swapMaster $cell
    }
    incr taken_back [dict size $step]
    set step [dict create]
  }
  incr swapped_total [dict size $step]
  incr taken_back_total $taken_back
  puts [format "vt recover: %s cells over %d ps to the slower flavor: %d kept, %d taken back, setup at SS %.1f ps" \
    $from $threshold [dict size $step] $taken_back [worst_slack -max -scene slow]]
}

set setup_after [worst_slack -max -scene slow]
set hold_after [worst_slack -min -scene fast]
puts [format "vt recover: %d cells to a slower flavor, %d taken back; setup at SS %.1f to %.1f ps, hold at FF %.1f to %.1f ps, flavors %s" \
  $swapped_total $taken_back_total $setup_before $setup_after $hold_before $hold_after [flavor_counts]]
report_corners "vt recover"

# Slower cells only lengthen paths, so hold can only gain. Setup must stay on the floor.
if {$setup_after < $worst_floor} {
  error [format "vt recover leaves setup at SS at %.1f ps, under its floor of %.1f ps" $setup_after $worst_floor]
}
if {$hold_after < min(0.0, $hold_before)} {
  error [format "vt recover leaves hold at FF at %.1f ps" $hold_after]
}
file delete $build/5_5_vt_recover_before.spef

save_stage 5_5_vt_recover
