# Holds a placed layout and the flow's settings to the floorplan and scan targets.
# CHECK_DEF is the layout, CHECK_NETLIST the synthesized netlist that sized it.

source flow/platform.tcl
source flow/settings.tcl
source flow/units.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source scripts/check_lib.tcl

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# settings against the targets
lassign $die_box die_x0 die_y0 die_x1 die_y1
set die_ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
check [expr {abs($die_ratio - 1.5) <= 0.03}] [format "frozen die %.3f wide over high (3:2 within 0.03)" $die_ratio]
check [expr {$channel_width - 2 * $macro_halo >= 14.0}] "flow channel $channel_width um leaves rows of 14 um between halos of $macro_halo um"
lassign [split $signal_layers -] low_layer high_layer
check [expr {[[[$db getTech] findLayer $high_layer] getRoutingLevel] <= 7}] "flow signal layers $signal_layers within M1 to M7"
check [expr {$power_pin_layer eq "M9"}] "flow power pins on $power_pin_layer"

# The layout's die and core must be the frozen boxes to the database unit.
proc box_of {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}
proc same_box {box frozen} {
  global dbu
  foreach value $box expected $frozen {
    if {round($value * $dbu) != round($expected * $dbu)} { return 0 }
  }
  return 1
}
set die [$block getDieArea]
set core [$block getCoreArea]
check [same_box [box_of $die] $die_box] "die [box_of $die] is the frozen box $die_box"
check [same_box [box_of $core] $core_box] "core [box_of $core] is the frozen box $core_box"

# every placed instance inside the core
set outside {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
check [expr {[llength $outside] == 0}] "[llength $outside] instances outside the core [lrange $outside 0 4]"

# utilization of the synthesized cells and macros over the frozen core
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set synth_area 0.0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(\S+)\s+\\?\S+\s*\(} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL"} {
      set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $netlist
set utilization [expr {$synth_area / ($core_width * $core_height)}]
check [expr {$synth_area > 0}] [format "synthesized cells and macros read from the netlist, %.1f um2" $synth_area]
puts [format "note  utilization %.1f%% of the frozen %.2f x %.2f um core (52.0%% at freeze)" [expr {100 * $utilization}] $core_width $core_height]

# Macros: R0 or MY, flush with the north or south edge, and the pin edge (west in R0,
# east in MY) facing a channel of at least 14 um of rows beside the halos.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  check [expr {$orient in {R0 MY}}] "macro $name is $orient"
  check [expr {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]}] "macro $name is flush with the north or south edge"
  if {$orient eq "R0"} {
    set gap_start [$box xMin]
    set gap_end [$core xMin]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMax] <= [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set gap_end [expr {max($gap_end, [$other_box xMax])}]
      }
    }
    set gap [um [expr {$gap_start - $gap_end}]]
  } else {
    set gap_start [$box xMax]
    set gap_end [$core xMax]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set gap_end [expr {min($gap_end, [$other_box xMin])}]
      }
    }
    set gap [um [expr {$gap_end - $gap_start}]]
  }
  check [expr {$gap - 2 * $macro_halo >= 14.0}] [format "macro %s pins face %.2f um of channel" $name $gap]
}

# no cell inside a macro's halo
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells inside macro keep-outs"

# pin sides
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]
set pin_sides {
  {core_clk core_rst_n} bottom 0 1
  {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hrdata* hresp} left 0.5 1
  {pose_*} left 0.25 0.5
  {scan_*} left 0 0.25
  {depth_*} top 0 0.5
  {tex_*} top 0.5 1
  {pix_*} right 0 1
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set side ""
  foreach {patterns edge from to} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set side [list $edge $from $to] }
    }
  }
  if {$side eq ""} {
    lappend misplaced "$name (not in the port table)"
    continue
  }
  lassign $side edge from to
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  switch $edge {
    bottom { set ok [expr {[$box yMin] == [$die yMin] && $x >= $from * $die_width && $x <= $to * $die_width}] }
    top { set ok [expr {[$box yMax] == [$die yMax] && $x >= $from * $die_width && $x <= $to * $die_width}] }
    left { set ok [expr {[$box xMin] == [$die xMin] && $y >= $from * $die_height && $y <= $to * $die_height}] }
    right { set ok [expr {[$box xMax] == [$die xMax] && $y >= $from * $die_height && $y <= $to * $die_height}] }
  }
  if {[[[$db getTech] findLayer $layer] getRoutingLevel] > 7} { set ok 0 }
  if {!$ok} { lappend misplaced "$name ($layer)" }
}
check [expr {[llength $misplaced] == 0}] "pin sides of $signal_pins signal pins: [llength $misplaced] off their edge [lrange $misplaced 0 9]"

# power pins on M9, and the mesh on M8 and M9
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    check 0 "$net_name net exists"
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
    }
  }
  set wire_layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { lappend wire_layers [[$box getTechLayer] getName] }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  set wire_layers [lsort -unique $wire_layers]
  check [expr {$pin_layers eq "M9"}] "$net_name pins on [join $pin_layers ,]"
  check [expr {"M8" in $wire_layers && "M9" in $wire_layers}] "$net_name grid on [join $wire_layers ,]"
}

# Scan chains, traced from each scan_in through the SI pins. Each chain keeps to one
# clock and ends on no synchronizer's first stage; the core chains are balanced.
proc is_flop {inst} {
  return [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
    set term [$source findITerm $input]
    if {$term eq "NULL"} { return "" }
    set net [$term getNet]
  }
  return ""
}

# a first stage is named as one, or takes its data straight from a flop of the other clock
proc first_stage {inst} {
  global sync_first_stage
  if {[regexp $sync_first_stage [$inst getName]]} { return 1 }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {[is_flop $source]} { return [expr {[clock_port $source] ne [clock_port $inst]}] }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# the SI pins and output ports that a net reaches through repeaters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found flop $inst
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found port [$bterm getName] }
  }
  return $found
}

# the next flop of a chain, else the scan output it ends on
proc scan_load {net} {
  set loads [scan_loads $net]
  foreach {kind found} $loads {
    if {$kind eq "flop"} { return [list flop $found] }
  }
  foreach {kind found} $loads {
    if {[string match scan_out* $found]} { return [list port $found] }
  }
  return ""
}

set chain_lengths {}
set chained 0
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set chain {}
  set clocks {}
  set end_port ""
  while {$net ne "NULL"} {
    lassign [scan_load $net] kind found
    if {$kind ne "flop"} {
      if {$kind eq "port"} { set end_port $found }
      break
    }
    lappend chain $found
    lappend clocks [clock_port $found]
    set net [[$found findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  set expected [expr {$index == $scan_chain_fabric ? "hclk" : "core_clk"}]
  check [expr {[llength $chain] > 0 && $clocks eq $expected && $end_port eq "scan_out\[$index\]"}] \
    "chain $index: [llength $chain] flops on [join $clocks ,], from scan_in\[$index\] to [expr {$end_port eq "" ? "nothing" : $end_port}]"
  if {[llength $chain]} {
    check [expr {![first_stage [lindex $chain end]]}] "chain $index ends on [[lindex $chain end] getName], no synchronizer's first stage"
  }
  if {$index != $scan_chain_fabric} { lappend chain_lengths [llength $chain] }
  incr chained [llength $chain]
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[string match DFFHQN* $master]} { lappend plain_flops [$inst getName] }
}
check [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in chains"
set reset_stages 0
foreach name $plain_flops {
  foreach sync $reset_sync_instances {
    if {[string match $sync.* $name]} { incr reset_stages }
  }
}
check [expr {$reset_stages == [llength $plain_flops]}] "[llength $plain_flops] flops left without scan, all reset synchronizer stages"
if {[llength $chain_lengths] && [tcl::mathfunc::min {*}$chain_lengths] > 0} {
  set spread [expr {double([tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]) / [tcl::mathfunc::min {*}$chain_lengths]}]
  check [expr {$spread <= 0.05}] [format "core chains balanced within %.1f%%" [expr {100 * $spread}]]
}

# Density of each planned unit region (CHECK_REGIONS, from the floorplan), for the run
# record. The solve engine's regions are no denser than the average of all.
if {[info exists ::env(CHECK_REGIONS)] && [file exists $::env(CHECK_REGIONS)]} {
  set source [open $::env(CHECK_REGIONS)]
  set plan [string trim [read $source]]
  close $source
  foreach line [split $plan \n] {
    lassign $line unit boxes
    set region_boxes($unit) $boxes
    set region_area($unit) 0.0
    set region_cells($unit) 0.0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set region_area($unit) [expr {$region_area($unit) + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach unit [array names region_boxes] {
      foreach region_box $region_boxes($unit) {
        lassign $region_box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set region_cells($unit) [expr {$region_cells($unit) + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
      }
    }
  }
  set total_area 0.0
  set total_cells 0.0
  foreach unit [lsort [array names region_boxes]] {
    set density($unit) [expr {$region_cells($unit) / $region_area($unit)}]
    set total_area [expr {$total_area + $region_area($unit)}]
    set total_cells [expr {$total_cells + $region_cells($unit)}]
    puts [format "note  region %-18s %.1f%% of %.0f um2" $unit [expr {100 * $density($unit)}] $region_area($unit)]
  }
  set average [expr {$total_cells / $total_area}]
  foreach unit [array names region_boxes] {
    if {[string match u_solve* $unit]} {
      check [expr {$density($unit) <= $average + 0.05}] [format "region %s at %.1f%%, against %.1f%% over all regions" $unit [expr {100 * $density($unit)}] [expr {100 * $average}]]
    }
  }
}

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
