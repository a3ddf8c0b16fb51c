# Spare cells for metal-only fixes, in groups spread over each unit's cells and over
# the control logic where fixes are likely

source flow/open.tcl
open_stage 3_1_global_place

# Places of groups: the cells that they spread over (a unit, or a name pattern for
# control logic), the number of groups, and how many of them have their flop on hclk.
# The u_solve unit takes the sequencer, the microcode and the reciprocal, and top the
# glue at the top with the reset synchronizers.
set spare_places {
  u_solve           {unit u_solve}            11 0
  u_solve.u_pose    {unit u_solve.u_pose}     11 0
  u_cfg             {unit u_cfg}              11 6
  u_cache           {unit u_cache}            11 0
  u_warp            {unit u_warp}             11 0
  u_solve.u_pipe0   {unit u_solve.u_pipe0}    11 0
  u_solve.u_pipe1   {unit u_solve.u_pipe1}    11 0
  u_solve.u_regfile {unit u_solve.u_regfile}  11 0
  u_acc             {unit u_acc}              11 0
  u_hbuf            {unit u_hbuf}             11 0
  u_foot            {unit u_foot}             11 0
  top               {unit top}                 4 0
  u_solve.seq       {name {^u_solve\.u_seq\.}}           4 0
  u_solve.pose      {name {^u_solve\.u_pose\.}}          4 0
  u_cfg.status      {name {^u_cfg\.u_status\.}}          4 2
  u_cache.control   {name {^u_cache\.(u_axi|g_tag)}}     4 0
  u_warp.port       {name {^u_warp\.u_port\.}}           4 0
}

# cells of one group, mostly two-input gates, since a fix mapped onto these functions
# is made mostly of them
set spare_group {
  NAND2xp5 7  NOR2xp33 7  INVx1 2  AOI21xp5 1  OAI21xp5 1  AOI22xp5 1  OAI22xp5 1
  XOR2xp5 1  XNOR2xp5 1  BUFx2 1  HB1xp67 1  SDFHx1 1  TIELOx1 1
}
set spare_flavor _ASAP7_75t_R
set spare_flop SDFHx1
set spare_tie TIELOx1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

dict for {type count} $spare_group {
  if {[$db findMaster $type$spare_flavor] eq "NULL"} {
    error "spares: the kit has no $type$spare_flavor"
  }
}

proc spare_unit {name} {
  set unit [unit_of $name]
  if {$unit eq "u_solve.u_recip"} { return u_solve }
  if {$unit eq "resets"} { return top }
  return $unit
}

# cell centres by unit, and the registers on hclk
set hclk_loads [dict create]
foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
  dict set hclk_loads [[$iterm getInst] getName] 1
}
set centres [dict create]
set named {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} continue
  set box [$inst getBBox]
  set name [$inst getName]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [dict exists $hclk_loads $name]]
  dict lappend centres [spare_unit $name] $point
  lappend named $name $point
}

# the cells of a place: its unit, or the cells whose names match its pattern
proc place_cells {cells} {
  global centres named
  lassign $cells kind key
  if {$kind eq "unit"} {
    return [expr {[dict exists $centres $key] ? [dict get $centres $key] : {}}]
  }
  set points {}
  foreach {name point} $named {
    if {[regexp $key $name]} { lappend points $point }
  }
  return $points
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Bins of equal cell count along the longer side of the unit's cells. Each bin gives
# the place of its own cell nearest to the bin's median point, and its hclk registers.
proc bins_of {points count} {
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set total [llength $sorted]
  set bins {}
  for {set bin 0} {$bin < $count} {incr bin} {
    set part [lrange $sorted [expr {$bin * $total / $count}] [expr {($bin + 1) * $total / $count - 1}]]
    set x [median [lmap point $part { lindex $point 0 }]]
    set y [median [lmap point $part { lindex $point 1 }]]
    set nearest ""
    set hclk 0
    foreach point $part {
      lassign $point px py on_hclk
      incr hclk $on_hclk
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest [list $px $py]
        set nearest_distance $distance
      }
    }
    lappend bins [list {*}$nearest $hclk]
  }
  return $bins
}

proc nearest_row {x y {skip ""}} {
  global block
  set best ""
  foreach row [$block getRows] {
    if {$row eq $skip} continue
    set box [$row getBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$best eq "" || $dx + $dy < $best_distance} {
      set best $row
      set best_distance [expr {$dx + $dy}]
    }
  }
  return $best
}

# A group takes two rows at its place, the widest cells first into the emptier row,
# each row of cells centred on the place and on the site grid. Detailed placement
# legalizes them with the rest.
proc wider {a b} {
  return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}

proc place_group {insts x y} {
  set first [nearest_row $x $y]
  set second [nearest_row $x [expr {$y + [[$first getSite] getHeight]}] $first]
  set members {{} {}}
  set widths {0 0}
  foreach inst [lsort -command wider $insts] {
    set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset members $line [concat [lindex $members $line] [list $inst]]
    lset widths $line [expr {[lindex $widths $line] + [[$inst getMaster] getWidth]}]
  }
  foreach row [list $first $second] line $members width $widths {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + round(($x - $width / 2.0 - [$box xMin]) / $site) * $site}]
    set left [expr {max([$box xMin], min($left, [$box xMax] - $width))}]
    foreach inst $line {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
  }
}

set clock_nets [dict create core_clk [[$block findBTerm core_clk] getNet] hclk [[$block findBTerm hclk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]

# Names are spare_<place, dots as underscores>_<group>_<cell type>_<count>, which no
# unit pattern matches, so unit_of gives top.
set table [open $build/spares.txt w]
puts $table [format "%-40s %-18s %-22s %9s %9s" instance unit type x_um y_um]
set total_cells 0
set total_area 0.0
set total_groups 0
foreach {unit cells groups on_hclk} $spare_places {
  set points [place_cells $cells]
  if {[llength $points] < $groups} {
    error "spares: [llength $points] cells for the $groups groups of $unit"
  }
  set bins [bins_of $points $groups]

  # the groups on hclk go where the unit has most hclk registers
  set order {}
  foreach bin $bins {
    lappend order [list [llength $order] [lindex $bin 2]]
  }
  set hclk_groups [lmap item [lrange [lsort -integer -decreasing -index 1 $order] 0 $on_hclk-1] { lindex $item 0 }]

  set unit_cells 0
  set unit_area 0.0
  set index 0
  foreach bin $bins {
    lassign $bin x y
    set prefix spare_[string map {. _} $unit]_$index
    set clock [expr {$index in $hclk_groups ? "hclk" : "core_clk"}]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    set insts {}
    dict for {type count} $spare_group {
      for {set copy 1} {$copy <= $count} {incr copy} {
        lappend insts [odb::dbInst_create $block [$db findMaster $type$spare_flavor] ${prefix}_${type}_$copy]
      }
    }

    # Every input is tied low, the flop's D included. The flop takes its domain's
    # clock port and the scan enable, and the scan stitch connects its SI.
    foreach inst $insts {
      set type [string map [list $spare_flavor ""] [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$type eq $spare_tie} {
          $iterm connect $tie_net
        } elseif {$type eq $spare_flop && $pin eq "CLK"} {
          $iterm connect [dict get $clock_nets $clock]
        } elseif {$type eq $spare_flop && $pin eq "SE"} {
          $iterm connect $scan_enable
        } elseif {$type eq $spare_flop && $pin eq "SI"} {
          continue
        } elseif {[[$iterm getMTerm] getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
    }
    place_group $insts $x $y

    # Repair and sizing leave the gates, the tie and its net alone. The flop stays free
    # until the clock tree stage marks it, because the tree builder stops on a
    # dont_touch register.
    foreach inst $insts {
      if {![string match $spare_flop* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    $tie_net setDoNotTouch 1

    foreach inst $insts {
      set master [$inst getMaster]
      lassign [$inst getLocation] ix iy
      puts $table [format "%-40s %-18s %-22s %9.3f %9.3f" [$inst getName] $unit [$master getName] \
        [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}]]
      incr unit_cells
      set unit_area [expr {$unit_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    incr index
  }
  set spread 0
  foreach a $bins {
    foreach b $bins {
      set spread [expr {max($spread, abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]))}]
    }
  }
  puts [format "spares: %-18s %2d groups (%d on hclk), %4d cells, %6.2f um2, groups up to %5.1f um apart" \
    $unit $groups $on_hclk $unit_cells $unit_area [expr {double($spread) / $dbu}]]
  incr total_groups $groups
  incr total_cells $unit_cells
  set total_area [expr {$total_area + $unit_area}]
}
close $table
global_connect

puts [format "spares: %d groups, %d cells, %.2f um2" $total_groups $total_cells $total_area]

save_stage 3_2_spares
