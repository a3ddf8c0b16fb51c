# Libraries, databases and constraints for every stage

source flow/platform.tcl
source flow/settings.tcl
source flow/units.tcl

set build $::env(BUILD_DIR)
set sdc_file constraints/func.sdc

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

proc open_stage {name} {
  global build sdc_file platform_dir
  read_db $build/$name.odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
}

proc save_stage {name} {
  global build tap_cell
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog -remove_cells [list $tap_cell] $build/$name.v
}

# Cells, area and flops of each unit, and the cells on the macros' pins (port registers
# and buffers), which count with the unit that owns the macro. Buffers that placement
# adds carry no unit's name and count under top. Spare cells have a line of their own.
proc report_units {file} {
  global tap_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  global unit_patterns
  set units [concat [dict keys $unit_patterns] top spares]
  set at_pins [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
      foreach other [$net getITerms] {
        if {![[[$other getInst] getMaster] isBlock]} { dict set at_pins [[$other getInst] getName] 1 }
      }
    }
  }
  foreach unit $units {
    foreach key {cells area flops pins} { set count($unit,$key) 0 }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    set name [$inst getName]
    set owner [expr {[is_spare $name] ? "spares" : [unit_of $name]}]
    incr count($owner,cells)
    set count($owner,area) [expr {$count($owner,area) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(DFF|SDF)} [$master getName]]} { incr count($owner,flops) }
    if {[dict exists $at_pins $name]} { incr count($owner,pins) }
  }
  set out [open $file w]
  puts $out [format "%-18s %8s %10s %7s %12s" unit cells area_um2 flops macro_pins]
  set total_cells 0
  set total_area 0.0
  foreach unit $units {
    if {$count($unit,cells) == 0} continue
    puts $out [format "%-18s %8d %10.1f %7d %12d" $unit $count($unit,cells) $count($unit,area) $count($unit,flops) $count($unit,pins)]
    incr total_cells $count($unit,cells)
    set total_area [expr {$total_area + $count($unit,area)}]
  }
  puts $out [format "%-18s %8d %10.1f" total $total_cells $total_area]
  close $out
  puts [read [open $file]]
}

# Setup slack by the units that a path leaves and enters: count and worst of the ends
# under the slack limit (ps), and the worst paths whether they fail or not.
proc report_paths_by_unit {file {limit 0}} {
  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $limit -format summary
  }
  set worst [dict create]
  set count [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s.*?(\S+) \(\S+\)\s+(-?[0-9.]+)$} $line -> start end slack]} continue
    set from [unit_of [lindex [split $start /] 0]]
    if {[regexp {\(input\)} $line]} { set from input }
    set to [unit_of [lindex [split $end /] 0]]
    set key "$from -> $to"
    dict incr count $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
  }
  set out [open $file w]
  puts $out [format "%-40s %8s %10s" "from -> to" ends worst_ps]
  foreach key [lsort -command [list apply {{worst a b} { expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1} }} $worst] [dict keys $worst]] {
    puts $out [format "%-40s %8d %10.1f" $key [dict get $count $key] [dict get $worst $key]]
  }
  puts $out ""
  close $out
  with_output_to_variable paths { report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary }
  set out [open $file a]
  puts $out $paths
  close $out
  puts [read [open $file]]
}

# Density of each planned unit region, and the share of the unit's cells in it.
proc report_regions {file} {
  global build tap_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set source [open $build/regions.txt]
  set plan [read $source]
  close $source
  foreach line [split [string trim $plan] \n] {
    lassign $line unit boxes
    set region_boxes($unit) $boxes
    set area($unit) 0.0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set area($unit) [expr {$area($unit) + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set inside($unit) 0.0
    set own($unit) 0
    set own_inside($unit) 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set home [region_of [unit_of [$inst getName]]]
    if {$home ne ""} { incr own($home) }
    foreach unit [array names region_boxes] {
      foreach box $region_boxes($unit) {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set inside($unit) [expr {$inside($unit) + $cell_area}]
          if {$home eq $unit} { incr own_inside($unit) }
        }
      }
    }
  }
  set out [open $file w]
  puts $out [format "%-18s %10s %8s %12s" region area_um2 density own_cells_in]
  foreach unit [lsort [array names region_boxes]] {
    puts $out [format "%-18s %10.1f %7.1f%% %11.1f%%" $unit $area($unit) [expr {100 * $inside($unit) / $area($unit)}] \
      [expr {$own($unit) ? 100.0 * $own_inside($unit) / $own($unit) : 0}]]
  }
  close $out
  puts [read [open $file]]
}
