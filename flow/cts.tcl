# Clock tree, constraints against the built tree, repair at both corners

source flow/corners.tcl
open_stage 3_4_detail_place

set_routing_layers -signal $signal_layers -clock M4-M7
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root gates at the clock entry
set entry [[[$block findBTerm core_clk] getBPins] getBBox]
set entry_x [expr {([$entry xMin] + [$entry xMax]) / 2}]
set entry_y [expr {[[$block getCoreArea] yMin] + round(0.27 * $dbu)}]
foreach unit {acc solve fetch warp} {
  set gate [$block findInst u_cg_$unit.u_icg]
  $gate setLocation $entry_x $entry_y
  $gate setPlacementStatus PLACED
}
detailed_placement

# The tree builder would clock the SRAMs on a macro branch of their own, about 150 ps
# ahead of their registers. Their clock pins come off the net here and go onto the
# leaf net of the nearest register of the same net once the tree stands.
set macro_siblings [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set siblings {}
  foreach load [$net getITerms] {
    set other [$load getInst]
    if {[$load isInputSignal] && [string match SDFH* [[$other getMaster] getName]]} {
      lappend siblings [$other getName]
    }
  }
  if {![llength $siblings]} {
    error "macro [$inst getName] shares its clock net [$net getName] with no register"
  }
  dict set macro_siblings [$inst getName] $siblings
  $pin disconnect
}

# Tree on M5 wires, in LVT buffers. Sign-off allows 60 ps of clock slew at TT, which
# we hold at SS. The skew bound, an option of the tree builder's own, comes in
# CTS_OPTIONS from the tool settings.
set_wire_rc -clock -layer M5
set_max_transition 60 -clock_path [all_clocks]
set tree_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : {}}]
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L {*}$tree_options
report_cts -out_file $build/reports/cts.rpt

# Each SRAM gets a leaf buffer of its own beside its clock pin, of the same cell as the
# nearest leaf buffer of its net. One shared leaf stretched over three cache banks left
# them 150 ps behind their registers at FF. The buffer and its wire hang on a tap, a
# small buffer beside the driver of the net that feeds it, so that the registers on
# that net see only the tap's input. Wired straight to the net, the SRAM buffers and
# their wires made the registers below it up to 15 ps later, a third of the skew.
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc place_beside {inst driver} {
  lassign [$driver getLocation] x y
  $inst setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
}

set index 0
dict for {name siblings} $macro_siblings {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] placed pin_x pin_y
  set nearest ""
  foreach sibling $siblings {
    set driver [[[[$block findInst $sibling] findITerm CLK] getNet] getFirstOutput]
    lassign [$driver getAvgXY] placed x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [$driver getInst]
      set nearest_distance $distance
    }
  }
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} { set feed [$iterm getNet] }
  }

  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
  set leaf [odb::dbNet_create $block clknet_macro_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf

  set tap [odb::dbInst_create $block $tap_master clktap_macro_$index]
  set tap_net [odb::dbNet_create $block clknet_macro_tap_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $feed
  [$tap findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net
  place_beside $tap [[$feed getFirstOutput] getInst]

  # beside the pin edge, clear of the halo; legalized below
  set box [$macro getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "macro %s clocked by %s from %s, %.1f um from the nearest leaf" $name [$buffer getName] [$feed getName] [expr {double($nearest_distance) / $dbu}]]
  incr index
}
detailed_placement

# Each SRAM's tap moves to the tree level, at most four above the leaf and never past
# the clock gate, whose arrival comes nearest the mean of the registers that write the
# SRAM, and sits beside that level's driver. On the leaf's parent the SRAMs were clocked about 18 ps after those
# registers at FF, which with the SRAM's 50 ps hold time cost three or four hold
# buffers an input.
proc clock_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

estimate_parasitics -placement
foreach name [dict keys $macro_siblings] {
  set clock_pin [get_pins $name/clk]
  set buffer_input [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
  set tap [[[[$buffer_input getInst] findITerm A] getNet] getFirstOutput]
  set tap [$tap getInst]
  set buffer_input [$tap findITerm A]

  set launches {}
  set inputs [lmap pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
    expr {$pin eq $clock_pin ? [continue] : $pin}
  }]
  foreach path [find_timing_paths -path_delay min -to $inputs -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    foreach pin [get_pins -of_objects [get_property $start instance]] {
      if {[get_property $pin is_register_clock]} { dict set launches [get_full_name $pin] [clock_arrival $pin] }
    }
  }
  if {![dict size $launches]} {
    error "macro $name has no register writing it"
  }
  set target [expr {[tcl::mathop::+ {*}[dict values $launches]] / [dict size $launches]}]

  set feeds [list [$buffer_input getNet]]
  while {[llength $feeds] < 4} {
    set driver [[lindex $feeds end] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    lappend feeds [[[$driver getInst] findITerm A] getNet]
  }
  set best ""
  foreach feed $feeds {
    $buffer_input disconnect
    $buffer_input connect $feed
    place_beside $tap [[$feed getFirstOutput] getInst]
    estimate_parasitics -placement
    set offset [expr {[clock_arrival $clock_pin] - $target}]
    if {$best eq "" || abs($offset) < abs($best_offset)} {
      set best $feed
      set best_offset $offset
    }
  }
  $buffer_input disconnect
  $buffer_input connect $best
  place_beside $tap [[$best getFirstOutput] getInst]
  puts [format "macro %s clocked from %s, %+.1f ps from the mean of %d registers writing it" \
    $name [$best getName] $best_offset [dict size $launches]]
}

detailed_placement

# Scan chains again, leaf by leaf. Stitched by location, most neighbours sat on
# different leaves, and the skew between them under the derates took a hold buffer on
# nearly every QN to SI path. Each chain keeps its flops and its last flop. Its leaves
# follow the band as the stitch did, east along the north half and back west along the
# south half, and each leaf's flops keep their order.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# the scan flops behind a net, past buffers and inverters, which repair may have put
# between a QN pin and the next SI pin
proc scan_loads {net} {
  set found {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[$load isInputSignal] && [is_repeater $inst]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc next_in_chain {net} {
  set found [scan_loads $net]
  if {[llength $found] > 1} {
    error "net [$net getName] reaches [llength $found] SI pins"
  }
  return [lindex $found 0]
}

# the cell that drives a net, past buffers and inverters
proc driver_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
}

proc centre_of {flops} {
  set xs [lmap inst $flops { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $flops { lindex [$inst getLocation] 1 }]
  return [list [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
}

proc scan_wire {chain} {
  set length 0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    lassign [[$from findITerm QN] getAvgXY] placed x0 y0
    lassign [[$to findITerm SI] getAvgXY] placed x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

set chain_file [open $build/scan_chains.txt w]
set wire_before 0
set wire_after 0
for {set index 0} {$index < 16} {incr index} {
  set head [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set inst [next_in_chain $head]
  while {$inst ne ""} {
    lappend chain $inst
    set inst [next_in_chain [[$inst findITerm QN] getNet]]
  }
  if {![llength $chain]} {
    error "scan chain $index has no flops"
  }
  set head [[[lindex $chain 0] findITerm SI] getNet]

  # A flop whose data comes straight from the one before it (a synchronizer's second
  # stage) stays behind it, so that the first stage still feeds that flop alone.
  set units {}
  set previous ""
  foreach inst $chain {
    if {$previous ne "" && [driver_of [[$inst findITerm D] getNet]] eq $previous} {
      lset units end [concat [lindex $units end] [list $inst]]
    } else {
      lappend units [list $inst]
    }
    set previous $inst
  }

  set leaf_members [dict create]
  foreach unit [lrange $units 0 end-1] {
    dict lappend leaf_members [[[lindex $unit 0] findITerm CLK] getNet] {*}$unit
  }
  set rows [lsort -integer [lmap inst $chain { lindex [$inst getLocation] 1 }]]
  set middle [lindex $rows [expr {[llength $rows] / 2}]]
  set north {}
  set south {}
  dict for {leaf flops} $leaf_members {
    lassign [centre_of $flops] x y
    if {$y >= $middle} {
      lappend north [list $leaf $x]
    } else {
      lappend south [list $leaf $x]
    }
  }
  set order {}
  foreach leaf [concat [lsort -real -index 1 $north] [lsort -real -decreasing -index 1 $south]] {
    lappend order {*}[dict get $leaf_members [lindex $leaf 0]]
  }
  lappend order {*}[lindex $units end]
  if {[llength $order] != [llength $chain]} {
    error "scan chain $index: [llength $order] flops ordered of [llength $chain]"
  }

  set previous $head
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  incr wire_before [scan_wire $chain]
  incr wire_after [scan_wire $order]
  set clock [expr {$index == $scan_chain_fabric ? "hclk" : "core_clk"}]
  puts $chain_file "chain $index $clock [llength $order] [join [lmap inst $order { $inst getName }] { }]"
}
close $chain_file

# Repeaters that only fed an SI pin, and those behind them, drive nothing now.
set removed 0
set idle_found 1
while {$idle_found} {
  set idle_found 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [is_spare [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set idle_found 1
    }
  }
}
puts "scan restitch: $removed repeaters left without loads removed"
puts [format "scan restitch: QN to SI wire %.0f um before, %.0f um after" \
  [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]

# The spare flops hang on the tree and sit in their chains now, so repair and sizing
# leave them alone from here on, like the other spare cells.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[is_spare [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spares: $spare_flops spare flops set dont_touch"

# Port budgets from here on count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_file

estimate_parasitics -placement
report_corners "tree, before repair"
report_clock_latency
report_clock_skew

# Repair at both corners. Options of the timing repair's own come from the tool settings.
repair_design
set hold_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : {}}]
repair_timing -setup -hold -hold_margin 10 {*}$hold_options
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corners "tree"
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The scan enable reaches every flop and clock gate through its own buffer tree.
proc tree_of {net depth} {
  set loads 0
  set deepest $depth
  set widest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      lassign [tree_of [$output getNet] [expr {$depth + 1}]] below_deepest below_widest
      set deepest [expr {max($deepest, $below_deepest)}]
      set widest [expr {max($widest, $below_widest)}]
    }
  }
  return [list $deepest [expr {max($widest, $loads)}]]
}
lassign [tree_of [[$block findBTerm scan_en] getNet] 0] levels widest
puts "scan_en tree: $levels levels of buffers, at most $widest loads on a net"
if {$levels < 2} {
  error "scan_en has no buffer tree"
}

report_checks -path_delay max -scenes slow
report_checks -path_delay min -scenes fast

save_stage 4_1_cts
