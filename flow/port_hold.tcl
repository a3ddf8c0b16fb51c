# Port and spare hold at FF as sign-off times it, an ECO on the routed layout
#
# The port budgets count from the register nearest the mean clock arrival. With both
# corners loaded, as in the stages before, that register is the one nearest the mean
# at every corner, while sign-off times one corner a session and takes the one
# nearest the mean at FF. Input paths into registers on a late leaf then lost up to
# 13 ps of the route stage's margin. This stage loads the fast corner alone, so it
# takes sign-off's reference, and puts a delay cell in front of every register input
# behind an input port with less than the margin of hold. The margin is 10 ps, because
# on the same layout the tool read 4.5 ps on the worst such path where sign-off, with
# its derates, its own extraction and no negative hold time, read 0.5 ps.
#
# The spare flops are dont_touch from the tree on, so the repairs leave their paths into
# the scan input of the next flop on the chain as placement made them, and sign-off read
# the worst hold of both grades on such paths. Their scan inputs get a delay cell here by
# the same margin.

source flow/platform.tcl
source flow/settings.tcl
source flow/units.tcl

set build $::env(BUILD_DIR)
set margin [expr {[info exists ::env(PORT_HOLD_MARGIN)] ? $::env(PORT_HOLD_MARGIN) : 10.0}]
set hold_cell HB1xp67_ASAP7_75t_R

foreach lib [concat $fast_libs $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_db $build/5_3_clock_trim.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock M4-M7
set_dont_use $dont_use_cells

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_4_port_hold_before.spef
read_spef $build/5_4_port_hold_before.spef
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# register inputs behind input ports or spare flops under the margin, with their worst
# slack and its start
proc hold_end_add {ends_name margin args} {
  upvar $ends_name ends
  set from [lindex $args 1]
  foreach path [find_timing_paths {*}$args -path_delay min -slack_max $margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
      dict set ends $name [list $slack [get_full_name $from]]
    }
  }
}

proc port_hold_ends {margin} {
  set ends [dict create]
  foreach port [all_inputs -no_clocks] {
    hold_end_add ends $margin -from $port
  }
  set data_pins [all_registers -data_pins]
  foreach cell [all_registers -cells] {
    if {[is_spare [get_full_name $cell]]} {
      hold_end_add ends $margin -from $cell -to $data_pins
    }
  }
  return $ends
}

# pins of every net, to find the nets that the stage changes
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}

set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set connections [$net getName] [net_pins $net] }
}

set ends [port_hold_ends $margin]
puts "port hold: [dict size $ends] register inputs behind input ports or spare flops under $margin ps at FF"
dict for {name item} $ends {
  puts [format "port hold:   %-60s %7.2f ps from %s" $name {*}$item]
}

if {[dict size $ends]} {
  global_route -start_incremental

  foreach name [dict keys $ends] {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    # A spare flop at the head of a chain, or driving the scan input, takes its delay
    # cell like any other. Its dont_touch forbids every new connection, so it is lifted
    # for the insertion alone.
    set touched [list $inst]
    set start [$block findInst [lindex [dict get $ends $name] 1]]
    if {$start ne "NULL"} { lappend touched $start }
    set held [lmap cell $touched { $cell isDoNotTouch }]
    foreach cell $touched { $cell setDoNotTouch 0 }
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -location [lmap value [$inst getLocation] { expr {$value / 1000.0} }] \
      -buffer_name port_hold -net_name port_hold
    foreach cell $touched flag $held { $cell setDoNotTouch $flag }
  }

  # Only the new cells may move: every cell that was placed is locked around the
  # legalization and takes its own status back after it.
  dict for {name place} $placed {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  detailed_placement
  set moved 0
  dict for {name place} $placed {
    set inst [$block findInst $name]
    lassign $place x y status
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} { incr moved }
    $inst setPlacementStatus $status
  }
  if {$moved} {
    error "port hold: legalization moved $moved locked cells"
  }
  check_placement -verbose

  global_route -end_incremental -congestion_report_file $build/reports/congestion_port_hold.rpt
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $connections $name] && [dict get $connections $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
  }
  puts "port hold: [dict size $ends] delay cells, $rerouted nets to route"

  detailed_route -output_drc $build/reports/drc_port_hold.rpt -verbose 1
  set handle [open $build/reports/drc_port_hold.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  if {$violations} {
    error "port hold: $violations routing violations, see $build/reports/drc_port_hold.rpt"
  }
  global_connect

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/5_4_port_hold.spef
  read_spef $build/5_4_port_hold.spef
}

# No port or spare end may be left under hold at FF. Setup at SS is judged by the final stage.
set left [port_hold_ends 0.0]
if {[dict size $left]} {
  error "port hold: [dict size $left] register inputs behind input ports or spare flops still miss hold at FF, such as [lindex [dict keys $left] 0]"
}
puts [format "port hold: hold at fast, worst %.1f ps, total %.1f ps" [worst_slack -min] [total_negative_slack -min]]

write_db $build/5_4_port_hold.odb
write_def $build/5_4_port_hold.def
write_verilog -remove_cells [list $tap_cell] $build/5_4_port_hold.v
