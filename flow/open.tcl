# Libraries, databases and constraints for every stage

source flow/platform.tcl
source flow/settings.tcl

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
# adds carry no unit's name and count under top.
proc report_units {file} {
  global tap_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set units {
    u_acc u_solve.u_regfile u_solve.u_pipe0 u_solve.u_pipe1 u_solve.u_pipe2 u_solve.u_recip u_solve
    u_hbuf u_foot u_cache u_warp u_cfg u_core_rst u_fabric_rst
  }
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
  foreach unit [concat $units top] {
    foreach key {cells area flops pins} { set count($unit,$key) 0 }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    set name [$inst getName]
    set owner top
    foreach unit $units {
      if {[string match $unit.* $name] && ($owner eq "top" || [string length $unit] > [string length $owner])} {
        set owner $unit
      }
    }
    incr count($owner,cells)
    set count($owner,area) [expr {$count($owner,area) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(DFF|SDF)} [$master getName]]} { incr count($owner,flops) }
    if {[dict exists $at_pins $name]} { incr count($owner,pins) }
  }
  set out [open $file w]
  puts $out [format "%-18s %8s %10s %7s %12s" unit cells area_um2 flops macro_pins]
  set total_cells 0
  set total_area 0.0
  foreach unit [concat $units top] {
    if {$count($unit,cells) == 0} continue
    puts $out [format "%-18s %8d %10.1f %7d %12d" $unit $count($unit,cells) $count($unit,area) $count($unit,flops) $count($unit,pins)]
    incr total_cells $count($unit,cells)
    set total_area [expr {$total_area + $count($unit,area)}]
  }
  puts $out [format "%-18s %8d %10.1f" total $total_cells $total_area]
  close $out
  puts [read [open $file]]
}
