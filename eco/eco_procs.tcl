# Database queries and checks of the ECO stage

# Instance names in the database escape the brackets that are not bus indices.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list [db_name $name] $name] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "eco: instance $name not found in the database"
}

# inst/pin as the database names it
proc find_pin {name} {
  set split [string last / $name]
  set inst [find_inst [string range $name 0 $split-1]]
  set iterm [$inst findITerm [string range $name $split+1 end]]
  if {$iterm eq "NULL"} {
    error "eco: pin $name not found in the database"
  }
  return $iterm
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Location, orientation and status of every instance but the fill, and the pins of
# every net, to tell later what the stage moved and which nets it changed.
proc record_placement {block} {
  set record [dict create]
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set record [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $record
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}

proc record_connections {block} {
  set record [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set record [$net getName] [net_pins $net]
  }
  return $record
}

# Instances of the record that are gone, moved or turned. Fill is left out.
proc moved_cells {block record} {
  set moved {}
  dict for {name place} $record {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $place x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  return $moved
}

proc set_status {block record status} {
  dict for {name place} $record {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {$status eq "restore"} {
      $inst setPlacementStatus [lindex $place 3]
    } else {
      $inst setPlacementStatus $status
    }
  }
}

# Nets of the block whose pins differ from the record, and nets the record lacks.
proc changed_nets {block record} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $record $name] || [dict get $record $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Scan chains

# the scan flops behind a net, past buffers and inverters, and the scan output port
proc scan_loads {net} {
  set found {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
      lappend found $load
    } elseif {[$load isInputSignal] && [is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc chain_of {block index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "eco: scan_in\[$index\] has no net"
  }
  set chain {}
  set net [$port getNet]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] > 1} {
      error "eco: scan chain $index: net [$net getName] reaches [llength $loads] SI pins"
    }
    if {![llength $loads]} break
    set inst [[lindex $loads 0] getInst]
    if {[llength $chain] > 20000 || [lsearch -exact $chain [$inst getName]] >= 0} {
      error "eco: scan chain $index loops at [$inst getName]"
    }
    lappend chain [$inst getName]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "eco: scan chain $index: [$inst getName] has no QN net"
    }
  }
  return $chain
}

proc read_chain_list {path} {
  set chains [dict create]
  set handle [open $path]
  foreach line [split [string trim [read $handle]] \n] {
    set fields [split $line " "]
    if {[lindex $fields 0] ne "chain" || [llength $fields] < 4 || [lindex $fields 3] != [llength $fields] - 4} {
      error "eco: line of $path not understood: [string range $line 0 80]"
    }
    dict set chains [lindex $fields 1] [list [lindex $fields 2] [lrange $fields 4 end]]
  }
  close $handle
  return $chains
}

proc write_chain_list {path chains} {
  set handle [open $path w]
  dict for {index entry} $chains {
    lassign $entry clock names
    puts $handle "chain $index $clock [llength $names] [join $names { }]"
  }
  close $handle
}

# Every chain traced in the database must hold the flops of the list in its order.
proc check_chains {block chains} {
  set failures {}
  dict for {index entry} $chains {
    set traced [chain_of $block $index]
    set listed [lindex $entry 1]
    if {$traced ne $listed} {
      set at 0
      while {[lindex $traced $at] eq [lindex $listed $at]} { incr at }
      lappend failures "chain $index: traced [llength $traced] flops, listed [llength $listed], first difference at position $at ([lindex $traced $at] against [lindex $listed $at])"
    }
  }
  return $failures
}

# Fails when a cell of the record moved.
proc check_unmoved {block record label} {
  set moved [moved_cells $block $record]
  if {[llength $moved]} {
    error "eco: $label moved [llength $moved] cells that must stay, such as [lindex $moved 0]"
  }
}

# Legalization with every cell of the record locked, which must leave them all where
# they were.
proc legalize {block record label} {
  set_status $block $record LOCKED
  detailed_placement
  check_unmoved $block $record $label
}

# The global route follows the edits; every net whose pins changed loses its wires
# and is routed again, the rest stay. Returns the rerouted nets' names.
proc route_changed {block connections label congestion_file drc_file threads} {
  global_route -end_incremental -congestion_report_file $congestion_file
  set rerouted {}
  foreach net [changed_nets $block $connections] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted [$net getName]
  }
  puts "$label: [llength $rerouted] nets to route"

  set_thread_count $threads
  detailed_route -output_drc $drc_file -verbose 1
  set_thread_count 4
  return $rerouted
}

# Violations in a report of the router: each begins with a line naming its type.
proc drc_count {path} {
  if {![file exists $path]} {
    error "eco: no router report $path"
  }
  set handle [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# The whole layout against the routing rules.
proc check_routing {path} {
  drt::check_drc -output_file $path
  set count [drc_count $path]
  if {$count} {
    error "eco: $count routing violations, see $path"
  }
}

# Worst setup at the slow corner and hold at the fast one must reach the floor (ps).
proc check_slack {floor} {
  foreach {corner kind name} {slow -max setup fast -min hold} {
    set slack [worst_slack $kind -scene $corner]
    if {$slack < $floor} {
      error [format "eco: %s at %s is %.1f ps, under %.1f ps" $name $corner $slack $floor]
    }
  }
}

# Setup slack at the slow corner and hold slack at the fast one of one pin.
proc pin_slacks {pin} {
  set slacks {}
  foreach {corner kind} {slow max fast min} {
    set paths [find_timing_paths -to $pin -path_delay $kind -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
      error "eco: no $kind path to [get_full_name $pin] at $corner"
    }
    lappend slacks [get_property [lindex $paths 0] slack]
  }
  return $slacks
}
