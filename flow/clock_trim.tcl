# Clock trim on the routed layout, an ECO on the extracted wires.
#
# Routing spreads the registers' clock arrivals by about 6 ps more than the placed
# estimates showed, so the project's 30 ps of register skew at SS is judged here, on
# extracted wires. Leaf buffers that clock registers too early take the slower flavor
# of the same cell (LVT to RVT): the two share outline, pins and obstructions, so
# wires stay as they are. A leaf already slow takes its parent buffer along, where
# every register under that parent stays early enough. A swap that would make any
# register under it later than the latest register is taken back.

set ::clock_tree_built 1
source flow/corners.tcl
open_stage 5_2_detail_route

set block [ord::get_db_block]
set db [ord::get_db]

# the aim: all registers of core_clk within this window at SS, against the 30 ps target
set trim_window 26.0
set trim_clock core_clk

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_clock_trim_before.spef
read_spef $build/5_3_clock_trim_before.spef

# clock pins of the registers of the clock (SRAMs left out) and their arrival at SS,
# the latest corner
proc register_pins {clock} {
  set pins {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    lappend pins {*}[get_pins -of_objects $cell -filter "is_clock==1"]
  }
  if {![llength $pins]} {
    error "no register clock pins on $clock"
  }
  return $pins
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc spread {pins} {
  set arrivals [lmap pin $pins { arrival $pin }]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# the register clock pins below a buffer, through buffers and clock gates
proc pins_below {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      set master [$other getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(BUF|ICG)} [$master getName]]} {
        lappend found {*}[pins_below $other]
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        lappend found [sta::db_to_sta_pin $load]
      }
    }
  }
  return $found
}

# the slower twin of a buffer, or "" where it has none or is slow already
proc slower_twin {inst} {
  global db
  if {[is_spare [$inst getName]]} { return "" }
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF\w+_ASAP7_75t)_L$} $name -> stem]} { return "" }
  set twin [$db findMaster ${stem}_R]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

set pins [register_pins $trim_clock]
lassign [spread $pins] early late
set early_before $early
puts [format "clock trim: %s at SS, %d registers at %.1f to %.1f ps, skew %.1f ps" \
  $trim_clock [llength $pins] $early $late [expr {$late - $early}]]
report_corners "clock trim, before"
set slack_before [dict create setup [worst_slack -max -scene slow] hold [worst_slack -min -scene fast]]

set swapped {}
set taken_back 0
set tried [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set limit [expr {$late - $trim_window}]
  set drivers {}
  foreach pin $pins {
    if {[arrival $pin] >= $limit} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    # a slow leaf gives way to its parent
    while {[slower_twin $inst] eq "" && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set parent [[[$inst findITerm A] getNet] getFirstOutput]
      if {$parent eq "NULL"} break
      set inst [$parent getInst]
    }
    if {[slower_twin $inst] eq "" || [dict exists $tried [$inst getName]]} continue
    if {[lsearch -exact $drivers $inst] < 0} { lappend drivers $inst }
  }
  if {![llength $drivers]} break

  foreach inst $drivers {
    dict set tried [$inst getName] 1
    set fast [$inst getMaster]
    $inst swapMaster [slower_twin $inst]
    lassign [spread [pins_below $inst]] below_early below_late
    if {$below_late > $late} {
      $inst swapMaster $fast
      incr taken_back
    } else {
      lappend swapped [$inst getName]
    }
  }
  lassign [spread $pins] early late
  puts [format "clock trim, round %d: %d buffers tried, registers at %.1f to %.1f ps, skew %.1f ps" \
    $round [llength $drivers] $early $late [expr {$late - $early}]]
}

puts [format "clock trim: %d clock buffers to the slower flavor, %d taken back; skew of %s at SS %.1f ps before, %.1f ps after (%.1f to %.1f ps)" \
  [llength $swapped] $taken_back $trim_clock [expr {$late - $early_before}] [expr {$late - $early}] $early $late]
foreach name $swapped {
  puts "clock trim: $name [[[$block findInst $name] getMaster] getName]"
}
report_corners "clock trim"

# The trim moves the early registers only: setup and hold must still be met, or where
# the route left them missed, be no worse. The floor is raised above 0 only by the
# stage's bad case (make clock-trim-case).
foreach {corner kind name} {slow -max setup fast -min hold} {
  set slack [worst_slack $kind -scene $corner]
  if {[info exists ::env(CLOCK_TRIM_SLACK_FLOOR)]} {
    set slack_floor $::env(CLOCK_TRIM_SLACK_FLOOR)
  } else {
    set slack_floor [expr {min(0.0, [dict get $slack_before $name])}]
  }
  if {$slack < $slack_floor} {
    error [format "clock trim leaves %s at %s at %.1f ps, under %.1f ps" $name $corner $slack $slack_floor]
  }
}
file delete $build/5_3_clock_trim_before.spef

save_stage 5_3_clock_trim
