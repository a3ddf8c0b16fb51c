# Holds the spares of a layout database to the spare table that the spare stage wrote

source flow/settings.tcl
source flow/units.tcl

source scripts/check_lib.tcl

proc such_as {items} {
  return [expr {[llength $items] ? ", such as [lindex $items 0]" : ""}]
}

# After an ECO the spares that it used are listed, and the layout before it is given.
set eco [expr {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""}]
set inputs [list $::env(SPARES_DB) $::env(SPARES_TABLE)]
if {$eco} {
  if {![info exists ::env(SPARES_BASE_DB)] || $::env(SPARES_BASE_DB) eq ""} {
    puts "FAIL  a used list without the base layout (SPARES_BASE_DB)"
    exit 1
  }
  lappend inputs $::env(SPARES_USED) $::env(SPARES_BASE_DB)
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "FAIL  missing or empty input $file"
    exit 1
  }
}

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

# used list
set used [dict create]
if {$eco} {
  set source [open $::env(SPARES_USED)]
  set number 0
  while {[gets $source line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 3} {
      puts "FAIL  line $number of $::env(SPARES_USED) is not an instance, a master and a use: $line"
      exit 1
    }
    lassign $line name master use
    if {[dict exists $used $name]} {
      puts "FAIL  $name is listed twice in $::env(SPARES_USED)"
      exit 1
    }
    dict set used $name [list $master $use]
  }
  close $source
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
  }
  return "no driver"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads "port [$bterm getName]" }
  }
  return [lsort $loads]
}

# a flop's clock and scan inputs, each as its net and driver, and the loads of QN
proc scan_view {inst} {
  set view [dict create]
  foreach pin {CLK SE SI} {
    set net [[$inst findITerm $pin] getNet]
    dict set view $pin [expr {$net eq "NULL" ? "open" : "[$net getName] from [driver_of $net]"}]
  }
  set net [[$inst findITerm QN] getNet]
  dict set view QN [expr {$net eq "NULL" ? {} : [loads_of $net]}]
  return $view
}

# The base layout is read first and cleared again, because a session holds one
# database.
set base [dict create]
if {$eco} {
  read_db $::env(SPARES_BASE_DB)
  set block [ord::get_db_block]
  dict for {name entry} $table {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [string match SDFH* [lindex $entry 1]]} {
      dict set base $name [scan_view $inst]
    }
  }
  ord::clear
}

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set missing {}
set retyped {}
set loose {}
set untied {}
set wired {}
set unlisted {}
set idle {}
set used_open {}
set moved {}
set cut {}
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
  set tie [string match TIE* $type]
  set listed [dict exists $used $name]
  set touched {}
  set open_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[$iterm isOutputSignal]} {
      if {$tie} {
        if {$net_name ne $tie_name} { lappend untied $name/$pin }
        if {$eco && $net_name ne ""} {
          foreach load [$net getITerms] {
            if {![is_spare [[$load getInst] getName]]} {
              lappend touched $pin
              break
            }
          }
        }
      } elseif {$flop && $pin eq "QN"} {
        if {$net_name eq ""} { lappend wired "$name/$pin (not stitched)" }
      } elseif {$net_name ne ""} {
        lappend touched $pin
        if {$listed && $net_name eq $tie_name} { lappend open_pins "$name/$pin (on the tie net)" }
      } elseif {$listed} {
        lappend open_pins "$name/$pin (open)"
      }
    } elseif {$flop && $pin in {CLK SE SI}} {
      if {$net_name eq ""} { lappend untied "$name/$pin (open)" }
    } elseif {$net_name ne $tie_name} {
      lappend touched $pin
      if {$listed && $net_name eq ""} { lappend open_pins "$name/$pin (open)" }
    }
  }

  # Clock, scan enable and scan input stay as in the base, and QN keeps the base's
  # loads, so the chains shift through the same flops in the same order.
  if {$eco && $flop} {
    set view [scan_view $inst]
    if {![dict exists $base $name]} {
      lappend moved "$name (not in the base layout)"
    } else {
      set before [dict get $base $name]
      foreach pin {CLK SE SI} {
        if {[dict get $view $pin] ne [dict get $before $pin]} {
          lappend moved "$name/$pin (on [dict get $view $pin], in the base on [dict get $before $pin])"
        }
      }
      set lost {}
      foreach load [dict get $before QN] {
        if {$load ni [dict get $view QN]} { lappend lost $load }
      }
      if {[llength $lost]} { lappend cut "$name/QN (no longer drives [join $lost {, }])" }
      if {[llength [dict get $view QN]] > [llength [dict get $before QN]]} { lappend touched QN }
    }
  }

  # A listed spare answers to the list instead of its tie net. An unlisted one must
  # be as the spare stage left it, and in an ECO layout is also named as missing
  # from the list.
  if {$listed} {
    if {[llength $touched]} {
      lappend used_open {*}$open_pins
    } else {
      lappend idle $name
    }
  } else {
    foreach pin $touched {
      if {$pin eq "QN" || $tie} continue
      if {[[$inst findITerm $pin] isOutputSignal]} {
        lappend wired $name/$pin
      } else {
        lappend untied $name/$pin
      }
    }
    if {[llength $touched]} { lappend unlisted "$name ([join $touched {, }])" }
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

# used list against the table and the wiring
if {$eco} {
  set strangers {}
  set remastered {}
  dict for {name entry} $used {
    set master [lindex $entry 0]
    if {![dict exists $table $name]} {
      lappend strangers $name
      continue
    }
    set inst [$block findInst $name]
    set actual [expr {$inst eq "NULL" ? "none" : [[$inst getMaster] getName]}]
    set type [lindex [dict get $table $name] 1]
    if {$master ne $type || $master ne $actual} {
      lappend remastered "$name (listed $master, table $type, layout $actual)"
    }
  }
  check [expr {![llength $strangers]}] "[llength $strangers] entries of the used list that are not spares[such_as $strangers]"
  check [expr {![llength $remastered]}] "[llength $remastered] entries of the used list of another master[such_as $remastered]"
  check [expr {![llength $idle]}] "[llength $idle] spares in the used list still tied and open[such_as $idle]"
  check [expr {![llength $used_open]}] "[llength $used_open] pins of used spares open or on the tie net[such_as $used_open]"
  check [expr {![llength $unlisted]}] "[llength $unlisted] spares wired but not in the used list[such_as $unlisted]"
  check [expr {![llength $moved]}] "[llength $moved] spare flops whose CLK, SE or SI differ from the base layout[such_as $moved]"
  check [expr {![llength $cut]}] "[llength $cut] spare flops whose QN lost a load of the base layout[such_as $cut]"
}

dict for {unit cells} $unit_cells {
  puts [format "note  %-18s %5d cells %8.2f um2" $unit $cells [dict get $unit_area $unit]]
}
dict for {type cells} $type_cells {
  puts [format "note  %-22s %5d cells" $type $cells]
}
puts [format "note  %-18s %5d cells %8.2f um2" total $total [tcl::mathop::+ {*}[dict values $unit_area]]]
if {$eco} {
  set flops [llength [lsearch -all -glob [lmap entry [dict values $used] { lindex $entry 0 }] SDFH*]]
  puts [format "note  %-18s %5d cells, %d of them flops, against %s" used [dict size $used] $flops $::env(SPARES_BASE_DB)]
}

puts "spares check: $failures failed"
exit [expr {$failures > 0}]
