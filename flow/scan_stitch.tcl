# Scan stitch by location: fifteen balanced chains on core_clk and one on hclk

source flow/open.tcl
open_stage 3_2_spares

set db [ord::get_db]
set block [ord::get_db_block]

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The output pin that drives a net, past buffers and inverters, or the input port.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return $driver }
    set net [[lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getNet]
  }
  return ""
}

# The clock port behind a register's clock pin, through clock gates and repeaters.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set source [source_of $net]
    if {$source eq ""} { return "" }
    if {[$source getTypeName] eq "dbBTerm"} { return [$source getName] }
    set gate [$source getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} { return "" }
    set net [[$gate findITerm CLK] getNet]
  }
}

# The flops that an output pin reaches, past buffers and inverters.
proc flops_behind {iterm} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend found {*}[flops_behind $out] }
      }
    }
  }
  return [lsort -unique $found]
}

# flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set clock [clock_port $inst]
  if {$clock ni {core_clk hclk}} {
    error "flop [$inst getName] has no clock from a port: $clock"
  }
  dict lappend flops $clock $inst
  set domain($inst) $clock
}

# A synchronizer's first stage is the first stage of an rpu_sync_bit by name (its data
# may come through logic, as a reset does), or takes its data straight from the other
# domain and feeds one flop. It goes into the chain just ahead of its second stage, so
# that it feeds that flop alone and never ends a chain.
set follower [dict create]
foreach {clock members} $flops {
  foreach inst $members {
    set name [$inst getName]
    if {[regexp $sync_first_stage $name -> head tail]} {
      set second [$block findInst ${head}1$tail]
      if {$second eq "NULL"} {
        error "synchronizer stage $name has no second stage"
      }
      dict set follower $inst $second
      continue
    }
    set source [source_of [[$inst findITerm D] getNet]]
    if {$source eq "" || [$source getTypeName] eq "dbBTerm"} continue
    set from [$source getInst]
    if {![is_flop $from] || $domain($from) eq $clock} continue
    # data that a synchronizer qualifies feeds logic, not one flop, and needs no partner
    set second [lmap flop [flops_behind [$inst findITerm QN]] { expr {$domain($flop) eq $clock ? $flop : [continue]} }]
    if {[llength $second] == 1} {
      dict set follower $inst [lindex $second 0]
    }
  }
}
set first_stages [dict size $follower]
puts "scan stitch: [llength [dict get $flops core_clk]] flops on core_clk, [llength [dict get $flops hclk]] on hclk, $first_stages synchronizer first stages"

# units of one flop, or a first stage and its second
proc units_of {members} {
  global follower
  set seconds [dict values $follower]
  set units {}
  foreach inst $members {
    if {$inst in $seconds} continue
    if {[dict exists $follower $inst]} {
      lappend units [list $inst [dict get $follower $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

proc unit_place {unit} {
  set box [[lindex $unit 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# A chain runs east along the north half of its band and back west along the south
# half, so that both ends lie near the scan ports on the west edge.
proc band_order {units} {
  set sorted [lsort -integer -index 2 [lmap unit $units { list $unit {*}[unit_place $unit] }]]
  set half [expr {[llength $sorted] / 2}]
  set south [lsort -integer -decreasing -index 1 [lrange $sorted 0 $half-1]]
  set north [lsort -integer -index 1 [lrange $sorted $half end]]
  set order {}
  foreach item [concat $north $south] {
    lappend order {*}[lindex $item 0]
  }
  return $order
}

# Bands of equal flop count, from south to north.
proc split_bands {units count} {
  set sorted [lsort -integer -index 2 [lmap unit $units { list $unit {*}[unit_place $unit] }]]
  set total 0
  foreach item $sorted { incr total [llength [lindex $item 0]] }
  set bands {}
  set band {}
  set taken 0
  set index 1
  foreach item $sorted {
    lappend band [lindex $item 0]
    incr taken [llength [lindex $item 0]]
    if {$index < $count && $taken >= round(double($total) * $index / $count)} {
      lappend bands $band
      set band {}
      incr index
    }
  }
  lappend bands $band
  return $bands
}

# A flop that takes its data from the other domain does not end a chain either, so
# that nothing but logic of its own domain reads it, and nor does a spare flop, which a
# fix may make the first stage of a synchronizer: the last flop that may end the chain
# moves to its end.
proc crossing_capture {inst} {
  global domain
  set source [source_of [[$inst findITerm D] getNet]]
  if {$source eq "" || [$source getTypeName] eq "dbBTerm"} { return 0 }
  set from [$source getInst]
  return [expr {[is_flop $from] && $domain($from) ne $domain($inst)}]
}

proc may_end {inst} {
  return [expr {![crossing_capture $inst] && ![is_spare [$inst getName]]}]
}

proc settle_end {chain} {
  global follower
  set paired [concat [dict keys $follower] [dict values $follower]]
  set last [expr {[llength $chain] - 1}]
  if {[may_end [lindex $chain $last]]} { return $chain }
  for {set index $last} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {$inst ni $paired && [may_end $inst]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "no flop of a chain may end it"
}

set chains {}
foreach band [split_bands [units_of [dict get $flops core_clk]] $scan_chains_core] {
  lappend chains [settle_end [band_order $band]]
}
lappend chains [settle_end [band_order [units_of [dict get $flops hclk]]]]

proc net_of {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lengths {}
foreach chain $chains index [lrange {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} 0 [llength $chains]-1] {
  set previous [net_of [$block findBTerm "scan_in\[$index\]"] "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # The scan output leaves through a buffer beside the last flop, so that the wire to
  # the port loads no functional net. The buffer drives the port's net in place of
  # the tie cell that held it low before stitching.
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[unit_place [list [lindex $chain end]]]
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $chain]
}
global_connect

set core_lengths [lrange $lengths 0 $scan_chains_core-1]
puts "scan chains: [join $lengths { }] flops"
puts [format "core chains within %.1f%%" [expr {100.0 * ([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) / [tcl::mathfunc::min {*}$core_lengths]}]]

# chain list for the scan shift test and the floorplan check
set file [open $build/scan_chains.txt w]
foreach chain $chains index [lrange {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} 0 [llength $chains]-1] {
  puts $file "chain $index [expr {$index == $scan_chain_fabric ? "hclk" : "core_clk"}] [llength $chain] [join [lmap inst $chain { $inst getName }] { }]"
}
close $file

save_stage 3_3_scan_stitch
