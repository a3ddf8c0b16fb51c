# Holds the spares of a layout database to the spare table that the spare stage wrote

source flow/platform.tcl
source flow/settings.tcl
source flow/units.tcl

source scripts/check_lib.tcl

proc such_as {items} {
  return [expr {[llength $items] ? ", such as [lindex $items 0]" : ""}]
}

foreach file [list $::env(SPARES_DB) $::env(SPARES_TABLE)] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "FAIL  missing or empty input $file"
    exit 1
  }
}
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set table [dict create]
set source [open $::env(SPARES_TABLE)]
gets $source
while {[gets $source line] >= 0} {
  lassign $line name unit type
  dict set table $name [list $unit $type]
}
close $source
if {![dict size $table]} {
  puts "FAIL  no spares in $::env(SPARES_TABLE)"
  exit 1
}

set missing {}
set retyped {}
set loose {}
set untied {}
set wired {}
set unit_cells [dict create]
set unit_area [dict create]
set type_cells [dict create]
dict for {name entry} $table {
  lassign $entry unit type
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  set master [$inst getMaster]
  if {[$master getName] ne $type} {
    lappend retyped "$name ([$master getName] for $type)"
  }
  if {![$inst isDoNotTouch]} {
    lappend loose $name
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  dict incr unit_cells $unit
  dict incr type_cells $type

  # The group's tie net takes every input but the flop's clock and scan pins, and
  # only the flop's scan output leaves the group.
  regexp {^(.*)_[A-Za-z0-9]+_[0-9]+$} $name -> group
  set tie_name ${group}_tie
  set flop [string match SDFH* $type]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* $type]} {
        if {$net_name ne $tie_name} { lappend untied $name/$pin }
      } elseif {$flop && $pin eq "QN"} {
        if {$net_name eq ""} { lappend wired "$name/$pin (not stitched)" }
      } elseif {$net_name ne ""} {
        lappend wired $name/$pin
      }
    } elseif {$flop && $pin in {CLK SE SI}} {
      if {$net_name eq ""} { lappend untied "$name/$pin (open)" }
    } elseif {$net_name ne $tie_name} {
      lappend untied $name/$pin
    }
  }
  set tie_net [$block findNet $tie_name]
  if {$tie_net ne "NULL" && ![$tie_net isDoNotTouch] && $tie_name ni $loose} {
    lappend loose $tie_name
  }
}

set extra {}
foreach inst [$block getInsts] {
  if {[is_spare [$inst getName]] && ![dict exists $table [$inst getName]]} { lappend extra [$inst getName] }
}

set total [dict size $table]
check [expr {![llength $missing]}] "[expr {$total - [llength $missing]}] of $total spare cells of the table in the layout[such_as $missing]"
check [expr {![llength $extra]}] "[llength $extra] spare cells in the layout outside the table[such_as $extra]"
check [expr {![llength $retyped]}] "[llength $retyped] spare cells of another master than in the table[such_as $retyped]"
check [expr {![llength $loose]}] "[llength $loose] spare cells or tie nets without dont_touch[such_as $loose]"
check [expr {![llength $untied]}] "[llength $untied] spare inputs off their group's tie net[such_as $untied]"
check [expr {![llength $wired]}] "[llength $wired] spare outputs wired, the flops' scan outputs aside[such_as $wired]"

dict for {unit cells} $unit_cells {
  puts [format "note  %-18s %5d cells %8.2f um2" $unit $cells [dict get $unit_area $unit]]
}
dict for {type cells} $type_cells {
  puts [format "note  %-22s %5d cells" $type $cells]
}
puts [format "note  %-18s %5d cells %8.2f um2" total $total [tcl::mathop::+ {*}[dict values $unit_area]]]

puts "spares check: $failures failed"
exit [expr {$failures > 0}]
