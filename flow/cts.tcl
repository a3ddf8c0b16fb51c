# Clock tree, constraints against the built tree, repair at both corners

source flow/corners.tcl
open_stage 3_3_detail_place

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

# Each SRAM gets a leaf buffer of its own beside its clock pin, fed with the nearest
# leaf buffer of its net and of the same cell. One shared leaf stretched over three
# cache banks left them 150 ps behind their registers at FF.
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
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf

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

# Port budgets from here on count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_file

estimate_parasitics -placement
report_corners "tree, before repair"
report_clock_latency
report_clock_skew

# Repair at both corners
repair_design
repair_timing -setup -hold -hold_margin 10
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
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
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
