# Release 1.1: input hold in the hand-off's terms, after the ECO stage

# The hand-off constraints drop the driving cells and take as each port's
# reference the register nearest the mean clock arrival. The six added flops moved
# that mean, and the reference of core_clk's inputs with it, so a port path
# that met hold by 1.4 ps in the 1.0 hand-off missed by 0.3 ps. We time the
# inputs here as the hand-off does, and give a buffer to each register input
# below the margin. The margin covers another reference near the mean, which
# can arrive up to 3 ps earlier at FF.
set ::clock_tree_built 1
source flow/corners.tcl
source eco/eco_procs.tcl

set margin [expr {[info exists ::env(PORT_HOLD_MARGIN)] ? $::env(PORT_HOLD_MARGIN) : 5.0}]
set floor [expr {[info exists ::env(PORT_HOLD_FLOOR)] ? $::env(PORT_HOLD_FLOOR) : 0.0}]
set route_threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : 8}]
set hold_buffer BUFx2_ASAP7_75t_R
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

read_db $build/6_final.odb
read_sdc constraints/handoff.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock M4-M7
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

set block [ord::get_db_block]
set placed [record_placement $block]
set connections [record_connections $block]

# Register inputs behind data ports, below the margin at FF
proc port_hold_ends {margin} {
  set ends [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach path [find_timing_paths -from $port -path_delay min -scenes fast -slack_max $margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set slack [get_property $path slack]
      set name [get_full_name $pin]
      if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
        dict set ends $name [list $slack [get_full_name $port]]
      }
    }
  }
  return $ends
}

set ends [port_hold_ends $margin]
puts "eco ports: [dict size $ends] register inputs behind data ports under $margin ps of hold at FF"
dict for {name item} $ends {
  puts [format "eco ports:   %-50s %7.2f ps from %s" $name {*}$item]
}

if {[dict size $ends]} {
  global_route -start_incremental
  remove_fillers

  set added {}
  dict for {name item} $ends {
    set pin [get_pins $name]
    set inst [[find_pin $name] getInst]
    lappend added [insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
      -location [lmap value [$inst getLocation] { expr {$value / 1000.0} }] \
      -buffer_name eco1_port_hold -net_name eco1_port_hold]
  }
  legalize $block $placed "legalization of the port buffers"
  set_status $block $placed restore
  check_placement -verbose

  puts "eco ports: [llength $added] buffers added"
  route_changed $block $connections "eco ports" $build/reports/congestion_eco_ports.rpt \
    $build/reports/drc_eco_ports_route.rpt $route_threads
  set violations [drc_count $build/reports/drc_eco_ports_route.rpt]
  if {$violations} {
    error "eco ports: $violations routing violations, see $build/reports/drc_eco_ports_route.rpt"
  }

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_unmoved $block $placed "the port stage"

  # The SDC of the ECO stage stays: it holds the driving cells that this session left out.
  write_db $build/6_final.odb
  write_def $build/6_final.def
  write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build/6_final.v
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/6_final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
  }
}

set left [port_hold_ends $floor]
report_corners "eco ports, hand-off constraints"
if {[dict size $left]} {
  error "eco ports: [dict size $left] register inputs behind data ports still under $floor ps of hold at FF, such as [lindex [dict keys $left] 0]"
}
puts "eco ports: done"
