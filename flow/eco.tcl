# Metal-only fix on a routed layout, first step: spare cells and existing pins rewired
# by the connections that eco/assign_spares.py writes

set ::clock_tree_built 1
source flow/corners.tcl
set base $::env(ECO_BASE_DIR)
read_db $base/6_final.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source $::env(ECO_CONNECTIONS)

# rewiring
set touched [dict create]
set held_insts [dict create]
set held_nets [dict create]
set lost [dict create]
set created 0
foreach item $eco_connections {
  lassign $item name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }

  # Spares and their tie nets are dont_touch against repair; the flag is lifted for the
  # edit and set again after it.
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set held_insts $name $inst
  }
  set old [$iterm getNet]

  # A spare flop's output already drives its scan chain: what the fix reads from it
  # joins that net.
  if {$old ne "NULL" && [$iterm isOutputSignal]} {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        $load disconnect
        $load connect $old
      }
      dict unset touched $net_name
      odb::dbNet_destroy $net
      incr created -1
    }
    dict set touched [$old getName] $old
    continue
  }
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} continue
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      dict set held_nets [$old getName] $old
    }
    dict set touched [$old getName] $old
    dict set lost [$old getName] $old
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr created
  }
  if {[$net getSigType] ne "SIGNAL"} { error "eco: $net_name is not a signal net" }
  $iterm connect $net
  dict set touched $net_name $net
}
dict for {name inst} $held_insts { $inst setDoNotTouch 1 }
dict for {name net} $held_nets { $net setDoNotTouch 1 }
puts "eco: [llength $eco_connections] connections, $created new nets, [dict size $touched] nets touched"

# A net left with no driver is an error. One left with no load is the output of logic
# that the fix replaced, which stays in place in a metal-only change.
set dead {}
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1} { error "eco: net $name has $drivers drivers" }
  if {$loads == 0 && ![string match *_tie $name]} { lappend dead $name }
}
puts "eco: [llength $dead] nets left without a load: [join $dead {, }]"

# A net that lost a pin loses its wires, since a wire left on a pin that another net
# now takes would short the two. One that only gained pins keeps them, and the router
# adds the branches, in a session of its own where every other net is held as it is
# (flow/eco_route.tcl).
dict for {name net} $lost {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $lost] nets lost their wires, [expr {[dict size $touched] - [dict size $lost]}] kept them"

file mkdir $build/eco
set touched_file [open $build/eco/touched.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file
write_db $build/eco/edited.odb
write_def $build/eco/edited.def
