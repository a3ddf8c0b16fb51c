# Release 1.1 as an ECO on the routed 1.0 layout

set ::clock_tree_built 1
source flow/corners.tcl
source eco/eco_procs.tcl

set base $::env(ECO_BASE_DIR)
set edit_file $::env(ECO_EDITS)
set route_threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : 8}]
set started [clock seconds]

read_db $base/6_final.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock M4-M7
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $build/eco_report.txt w]
puts $report "ECO of release 1.1 on $base/6_final.odb with $edit_file"

# Edit list
set changed {}
set registers {}
set leaves [dict create]
set cells {}
set sweep_expected {}
set handle [open $edit_file]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch -- [lindex $line 0] {
    changed { lappend changed [lrange $line 1 end] }
    register { lappend registers [lrange $line 1 end] }
    leaf { dict set leaves [lindex $line 1] [lrange $line 2 end] }
    cell { lappend cells [lrange $line 1 end] }
    sweep { lappend sweep_expected [lindex $line 1] }
    default { error "eco: line of $edit_file not understood: [string range $line 0 80]" }
  }
}
close $handle
if {![llength $changed] && ![llength $registers]} {
  error "eco: $edit_file changes nothing"
}

# 1.0 state
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set fill_before [llength [lmap inst [$block getInsts] { expr {[string match FILLER* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
set frozen [record_placement $block]
set connections [record_connections $block]
set chains [read_chain_list $base/scan_chains.txt]
puts "eco: [dict size $frozen] cells and [dict size $connections] nets of 1.0, $fill_before fill cells"

global_route -start_incremental
remove_fillers

# Netlist change. Names from the edit list are those of the patched synthesis.
set created {}
set eco_nets [dict create]

proc eco_net {name} {
  global eco_nets block
  if {![dict exists $eco_nets $name]} {
    set net [odb::dbNet_create $block [db_name eco1_$name]]
    if {$net eq "NULL"} {
      error "eco: net eco1_$name could not be made"
    }
    dict set eco_nets $name $net
  }
  return [dict get $eco_nets $name]
}

proc new_inst {master_name name} {
  global db block created
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "eco: instance $name is already in the database"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend created $inst
  return $inst
}

# new registers, as the scan flop of their synthesized cell
set new_registers [dict create]
foreach entry $registers {
  lassign $entry name master d_net qn_net siblings
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
    error "eco: new register $name is a $master, which has no scan twin here"
  }
  set inst [new_inst SDFHx${size}_ASAP7_75t_$vt $name]
  [$inst findITerm QN] connect [eco_net $qn_net]
  dict set new_registers $name [dict create inst $inst d $d_net siblings [lmap sibling $siblings { find_inst $sibling }]]
}

# the database net of a cone leaf
set ties 0
proc leaf_net {net} {
  global leaves new_registers block ties
  lassign [dict get $leaves $net] kind source pin
  switch -- $kind {
    register {
      if {[dict exists $new_registers $source]} {
        return [pin_net [dict get $new_registers $source inst] $pin]
      }
      return [pin_net [find_inst $source] $pin]
    }
    net - macro - gate {
      return [pin_net [find_inst $source] $pin]
    }
    port {
      set port [$block findBTerm $source]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "eco: port $source not found in the database"
      }
      return [$port getNet]
    }
    const {
      incr ties
      set tie [new_inst [expr {$source eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] eco1_tie_$ties]
      set tie_net [odb::dbNet_create $block eco1_tie_net_$ties]
      [$tie findITerm [expr {$source eq "1" ? "H" : "L"}]] connect $tie_net
      return $tie_net
    }
  }
  error "eco: leaf $net of unknown kind $kind"
}

proc net_for {name} {
  global leaves
  if {[dict exists $leaves $name]} {
    return [leaf_net $name]
  }
  return [eco_net $name]
}

# cone cells
foreach entry $cells {
  lassign $entry name master pins
  set inst [new_inst $master $name]
  foreach {pin net} $pins {
    if {$net eq "-"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [net_for $net]
  }
}

dict for {name entry} $new_registers {
  [[dict get $entry inst] findITerm D] connect [net_for [dict get $entry d]]
}

# Changed endpoints take the new cone. Whatever fed them alone, hold buffers
# included, drives nothing then and goes.
set old_nets {}
set endpoints {}
foreach entry $changed {
  lassign $entry name pin net
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: endpoint $name/$pin is not connected in the database"
  }
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [net_for $net]
  lappend endpoints "[$inst getName]/$pin"
}

# Clock and scan pins of the new registers are wired after placement.
proc check_inputs {late_pins} {
  global created
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni $late_pins} {
        error "eco: input [$inst getName]/[[$iterm getMTerm] getName] is left open"
      }
    }
  }
}
check_inputs {CLK SE SI}
dict for {name net} $eco_nets {
  set drivers [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]]
  if {$drivers != 1} {
    error "eco: net [$net getName] has $drivers drivers"
  }
}

proc sweepable {inst} {
  global created
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || $inst in $created} { return 0 }
  if {[regexp {^(SDFH|DFF|ICG|TIE|TAP|FILL|DECAP)} $master]} { return 0 }
  if {[regexp {^(clkbuf|clktap|clkload|scan_out_buffer|scan_en_buffer|scan_mode_buffer)} [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set removed {}
set queue $old_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [has_loads $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![sweepable $inst]} continue
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} { set busy 1 }
  }
  if {$busy} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
  }
  set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach output $outputs { odb::dbNet_destroy $output }
  lappend queue {*}[lsort -unique $inputs]
}
set removed_names [lmap item $removed { lindex $item 0 }]
set expected_found 0
foreach name $sweep_expected {
  if {[db_name $name] in $removed_names || $name in $removed_names} { incr expected_found }
}
puts "eco: [llength $endpoints] endpoints changed, [llength $created] cells added, [llength $removed] removed ($expected_found of [llength $sweep_expected] the netlists predicted)"

# Placement. Each new cell starts at the mean of the pins it connects to, the new
# cells' own as they move; nets of more than 24 pins pull nothing.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return [list $x $y]
}

set is_new [dict create]
foreach inst $created { dict set is_new [$inst getName] 1 }
set anchors [dict create]
set links [dict create]
foreach inst $created {
  set name [$inst getName]
  dict set anchors $name {}
  dict set links $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SI SE CLK}} continue
    set others [$net getITerms]
    if {[llength $others] > 24} continue
    foreach other $others {
      set other_name [[$other getInst] getName]
      if {$other_name eq $name} continue
      if {[dict exists $is_new $other_name]} {
        dict lappend links $name $other_name
      } elseif {[[$other getInst] isPlaced]} {
        dict lappend anchors $name [pin_xy $other]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      dict lappend anchors $name [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
}

proc mean_of {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap xy $points { lindex $xy 0 }]] / double($count)}] \
    [expr {[tcl::mathop::+ {*}[lmap xy $points { lindex $xy 1 }]] / double($count)}]]
}

set all_anchors [concat {*}[dict values $anchors]]
if {![llength $all_anchors]} {
  error "eco: the new cells connect to nothing placed"
}
set centre [mean_of $all_anchors]
set position [dict create]
foreach inst $created {
  set points [dict get $anchors [$inst getName]]
  dict set position [$inst getName] [expr {[llength $points] ? [mean_of $points] : $centre}]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $created {
    set name [$inst getName]
    set points [dict get $anchors $name]
    foreach other [dict get $links $name] { lappend points [dict get $position $other] }
    if {[llength $points]} {
      dict set position $name [mean_of $points]
    }
  }
}

set core [$block getCoreArea]
proc put_at {inst xy} {
  global core
  set master [$inst getMaster]
  set x [expr {round([lindex $xy 0] - [$master getWidth] / 2.0)}]
  set y [expr {round([lindex $xy 1] - [$master getHeight] / 2.0)}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst $created { put_at $inst [dict get $position [$inst getName]] }

# A new register takes the clock leaf, scan enable and chain place of the nearest
# register on its synthesized clock net. It goes into the chain behind that register,
# or ahead of it where the next flop is its synchronizer partner.
proc distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc driver_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
}

set insertions {}
dict for {name entry} $new_registers {
  set inst [dict get $entry inst]
  set nearest ""
  foreach sibling [dict get $entry siblings] {
    if {![is_scan_flop $sibling]} continue
    if {$nearest eq "" || [distance $sibling $inst] < [distance $nearest $inst]} { set nearest $sibling }
  }
  if {$nearest eq ""} {
    error "eco: new register $name has no scan flop among its clock neighbours"
  }
  [$inst findITerm CLK] connect [pin_net $nearest CLK]
  [$inst findITerm SE] connect [pin_net $nearest SE]

  set chain_index ""
  dict for {index chain} $chains {
    set at [lsearch -exact [lindex $chain 1] [$nearest getName]]
    if {$at >= 0} { set chain_index $index; break }
  }
  if {$chain_index eq ""} {
    error "eco: [$nearest getName] is in no scan chain of the list"
  }
  set loads [scan_loads [pin_net $nearest QN]]
  set next [lindex [dict get $chains $chain_index] 1 $at+1]
  set partner [expr {$next ne "" && [driver_of [pin_net [find_inst $next] D]] eq $nearest}]
  if {$partner} {
    set si [$nearest findITerm SI]
    set feed [$si getNet]
    $si disconnect
    $si connect [pin_net $inst QN]
    [$inst findITerm SI] connect $feed
    set place $at
  } else {
    if {[llength $loads] > 1} {
      error "eco: [$nearest getName] reaches [llength $loads] SI pins"
    }
    if {[llength $loads]} {
      set successor [lindex $loads 0]
    } else {
      # the last flop of its chain feeds the scan output's buffer
      set successor ""
      foreach load [[pin_net $nearest QN] getITerms] {
        if {[string match scan_out_buffer_* [[$load getInst] getName]]} { set successor $load }
      }
      if {$successor eq ""} {
        error "eco: [$nearest getName] feeds neither a flop nor the scan output"
      }
    }
    set feed [$successor getNet]
    $successor disconnect
    $successor connect [pin_net $inst QN]
    [$inst findITerm SI] connect $feed
    set place [expr {$at + 1}]
  }
  lassign [dict get $chains $chain_index] clock names
  dict set chains $chain_index [list $clock [linsert $names $place [$inst getName]]]
  lappend insertions [list [$inst getName] $chain_index [$nearest getName]]
  puts "eco: $name in chain $chain_index at $place, clocked from [[pin_net $nearest CLK] getName] beside [$nearest getName]"
}
global_connect
check_inputs {}

# A new load on a net of many pins takes the buffer of that net's tree nearest to it.
proc tree_nets {net} {
  set found [list $net]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend found {*}[tree_nets [[$inst findITerm Y] getNet]]
  }
  return $found
}

set rehomed 0
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] <= 24 || [dict exists $eco_nets [$net getName]]} continue
    set best $net
    set best_distance ""
    foreach candidate [tree_nets $net] {
      set driver [$candidate getFirstOutput]
      if {$driver eq "NULL"} continue
      set gap [distance [$driver getInst] $inst]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best $candidate
        set best_distance $gap
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr rehomed
    }
  }
}
puts "eco: $rehomed new loads moved to a nearer buffer of their net"

legalize $block $frozen "legalization"

# Timing repair on the touched logic only: every other cell and net of 1.0 is
# dont_touch. Cells of 1.0 on a touched net stay free, because the repair could
# not buffer the net otherwise, but keep their size (see below).
estimate_parasitics -placement
report_corners "eco, before repair"

set touched_nets [dict create]
foreach net [changed_nets $block $connections] { dict set touched_nets [$net getName] 1 }
set boundary [dict create]
foreach name [dict keys $touched_nets] {
  foreach iterm [[$block findNet $name] getITerms] { dict set boundary [[$iterm getInst] getName] 1 }
}
set held_cells 0
set held_nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name] && ![dict exists $boundary $name]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
set masters_before [dict create]
foreach name [dict keys $boundary] {
  if {[dict exists $frozen $name]} { dict set masters_before $name [[[$block findInst $name] getMaster] getName] }
}
puts "eco: repair on [dict size $touched_nets] nets, [llength $created] new cells and [dict size $masters_before] cells of 1.0 beside them; $held_cells cells and $held_nets nets held"

repair_design
set hold_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : {}}]
repair_timing -setup -hold -hold_margin 14 {*}$hold_options

# A cell of 1.0 that the repair resized takes its own cell back.
set resized_back 0
dict for {name master} $masters_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    $inst swapMaster [$db findMaster $master]
    incr resized_back
  }
}
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 } }
foreach net [$block getNets] { if {[$net isDoNotTouch]} { $net setDoNotTouch 0 } }

legalize $block $frozen "legalization after repair"
set_status $block $frozen restore
check_placement -verbose
puts "eco: $resized_back cells of 1.0 resized by the repair set back"

estimate_parasitics -placement
report_corners "eco, placed"

# Routing
set rerouted [route_changed $block $connections eco $build/reports/congestion_eco.rpt \
  $build/reports/drc_eco_route.rpt $route_threads]
set route_violations [drc_count $build/reports/drc_eco_route.rpt]
check_antennas -report_file $build/reports/antenna_eco.rpt

# Fill and final views, as the 1.0 finish stage
filler_placement $fill_cells
global_connect
check_placement -verbose
set fill_after [llength [lmap inst [$block getInsts] { expr {[string match FILLER* [[$inst getMaster] getName]] ? $inst : [continue]} }]]

write_chain_list $build/scan_chains.txt $chains

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build/6_final.v
write_sdc $build/6_final.sdc

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_corners "eco"

# Report
set added [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $frozen $name] || [string match FILLER* $master]} continue
  dict incr added $master
}
set added_count [expr {[dict size $added] ? [tcl::mathop::+ {*}[dict values $added]] : 0}]
set gone [lmap name [dict keys $frozen] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]
set moved [moved_cells $block $frozen]

puts $report "\nChanged endpoints: [llength $endpoints]"
foreach name $endpoints { puts $report "  $name" }

puts $report "\nNew registers: [dict size $new_registers]"
foreach item $insertions {
  lassign $item name index beside
  set names [lindex [dict get $chains $index] 1]
  puts $report "  $name chain $index position [lsearch -exact $names $name] of [llength $names], beside $beside"
}

puts $report "\nCells added: $added_count"
foreach master [lsort [dict keys $added]] { puts $report "  $master [dict get $added $master]" }
puts $report "\nCells removed: [llength $gone]"
foreach item $removed { puts $report "  [lindex $item 0] [lindex $item 1]" }
puts $report "  ($expected_found of the [llength $sweep_expected] that the netlists predicted)"
puts $report "\nCells moved: [llength $moved]"
puts $report "Cells of 1.0 resized by the repair and set back: $resized_back"
puts $report "Fill cells: $fill_before before, $fill_after after"

puts $report "\nNets rerouted: [llength $rerouted]"
foreach name [lsort $rerouted] { puts $report "  $name" }

puts $report "\nTiming of the ECO's endpoints (ps): setup at slow, hold at fast"
set endpoint_pins [lmap name $endpoints { find_pin $name }]
dict for {name entry} $new_registers { lappend endpoint_pins [[dict get $entry inst] findITerm D] }
foreach iterm $endpoint_pins {
  lassign [pin_slacks [sta::db_to_sta_pin $iterm]] setup hold
  puts $report [format "  %-60s %8.1f %8.1f" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $setup $hold]
}
puts $report "\nWhole block"
foreach {corner kind label} {slow -max setup fast -min hold} {
  puts $report [format "  %s at %s: worst %.1f ps, total %.1f ps" $label $corner \
    [worst_slack $kind -scene $corner] [total_negative_slack $kind -scene $corner]]
}

# Checks: every check runs and is written down before the first failure stops the stage.
set failures {}
if {[llength $moved]} { lappend failures "[llength $moved] cells of 1.0 moved, such as [lindex $moved 0]" }
if {[llength $gone] != [llength $removed]} { lappend failures "[llength $gone] cells of 1.0 gone, [llength $removed] swept" }
if {$route_violations} { lappend failures "$route_violations violations left by the router" }
if {[catch {check_routing $build/reports/drc_eco.rpt} message]} { lappend failures $message }
lappend failures {*}[check_chains $block $chains]
if {[catch {check_slack 0.0} message]} { lappend failures $message }

puts $report "\nRouting violations: router $route_violations, check of the whole layout [drc_count $build/reports/drc_eco.rpt]"
puts $report "Checks: [expr {[llength $failures] ? "FAIL" : "pass"}]"
foreach failure $failures { puts $report "  $failure" }
puts $report [format "\nRun time: %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
close $report

puts "eco: cells added $added_count, removed [llength $gone], moved [llength $moved], nets rerouted [llength $rerouted], routing violations $route_violations"
if {[llength $failures]} {
  error "eco: [join $failures {; }]"
}

report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach iterm $endpoint_pins {
  report_checks -path_delay max -scenes slow -to [sta::db_to_sta_pin $iterm]
  report_checks -path_delay min -scenes fast -to [sta::db_to_sta_pin $iterm]
}
