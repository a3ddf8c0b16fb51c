# Outline, routed utilization, SLVT share and clock tree of the final layout (run by openroad)

source flow/platform.tcl
source flow/settings.tcl

set def_file $::env(TARGETS_DEF)
set spef_file $::env(TARGETS_SPEF)
foreach file [list $def_file $spef_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "FAIL  missing or empty input $file"
    exit 1
  }
}

source scripts/check_lib.tcl

# Every flavor is read, so that a layout holding SLVT cells still loads.
read_lef $tech_lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef] {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners ss tt ff
foreach corner {ss tt ff} {
  set corner_name [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}
if {[catch {read_def $def_file} message]} {
  puts "FAIL  cannot read $def_file: $message"
  exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die_aspect [expr {$die_width / $die_height}]
puts [format "note  die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
check [expr {abs($die_aspect - 1.5) <= 0.03}] [format "die %.3f wide over high (3:2 within 0.03)" $die_aspect]

# Cells: physical-only cells (fill, taps, decaps) are left out of the cell counts.
set cell_count 0
set flavored_count 0
set slvt_count 0
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  if {[string match CORE* [$master getType]]} { incr flavored_count }
  if {[$master getType] ne "CORE"} continue
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
}
if {$cell_count == 0} {
  puts "FAIL  no standard cells in $def_file"
  exit 1
}
set core_area [expr {$core_width * $core_height}]
puts [format "note  %d standard cells of %.0f um2 and %d macros of %.0f um2 in a core of %.0f um2" \
  $cell_count $cell_area $macro_count $macro_area $core_area]
check [expr {$macro_count == 10}] "$macro_count SRAM macros placed (10)"
puts [format "note  utilization after routing %.1f%% (52%% of synthesized cells at the floorplan, no limit after routing)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
check [expr {$slvt_pct <= 35.0}] [format "SLVT %.1f%% of cells, %d of %d (at most 35%%)" $slvt_pct $slvt_count $cell_count]

# Clock tree on the extracted wires, with the SRAMs' clock pins among the sinks
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef_file} message]} {
  puts "FAIL  cannot read $spef_file: $message"
  exit 1
}

# Threshold voltage flavors by count and by leakage at SS, which is what the idle ratio
# at SS pays for
set flavor_insts [dict create R {} L {} SL {}]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} { dict lappend flavor_insts $flavor $cell }
}
set flavor_count [tcl::mathop::+ {*}[lmap insts [dict values $flavor_insts] { llength $insts }]]
if {$flavor_count != $flavored_count} {
  puts "FAIL  $flavor_count cells of a known flavor for $flavored_count standard cells with ties"
  exit 1
}
set flavor_leakage [dict create]
dict for {flavor insts} $flavor_insts {
  set leakage 0.0
  if {[llength $insts]} {
    sta::with_output_to_variable report \
      [list report_power -corner ss -instances $insts -digits 9]
    set rows 0
    foreach line [split $report "\n"] {
      if {[regexp {^\s*([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+\S+$} $line -> internal switching leak total]} {
        set leakage [expr {$leakage + $leak}]
        incr rows
      }
    }
    if {$rows != [llength $insts]} {
      puts "FAIL  leakage of $flavor cells: $rows rows read for [llength $insts] cells"
      exit 1
    }
  }
  dict set flavor_leakage $flavor $leakage
}
set total_leakage [tcl::mathop::+ {*}[dict values $flavor_leakage]]
if {$total_leakage <= 0.0} {
  puts "FAIL  no leakage read at SS"
  exit 1
}
foreach {flavor name} {R RVT L LVT SL SLVT} {
  set count [llength [dict get $flavor_insts $flavor]]
  puts [format "note  %s: %d cells (%.1f%%), leakage at SS %.1f uW (%.1f%%)" $name $count \
    [expr {100.0 * $count / $flavored_count}] [expr {1e6 * [dict get $flavor_leakage $flavor]}] \
    [expr {100.0 * [dict get $flavor_leakage $flavor] / $total_leakage}]]
}

# Each corner's insertion delay and skew over every clock sink, the SRAMs included
foreach corner {ss tt ff} {
  foreach clock {core_clk hclk} {
    sta::with_output_to_variable report [list report_clock_latency -clocks $clock -scenes $corner -digits 1]
    if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $report -> latency_min latency_max] ||
        ![regexp -line {^\s*(-?[\d.]+) skew$} $report -> skew]} {
      puts "FAIL  unparsed clock latency of $clock at $corner:\n$report"
      exit 1
    }
    puts [format "note  %s at %s: insertion delay %.1f to %.1f ps, skew %.1f ps over all sinks" \
      $clock [string toupper $corner] $latency_min $latency_max $skew]
  }
}

# Skew over the registers alone is held to the tree's own bound of 30 ps. The SRAMs hang
# on leaf buffers of their own, later than the registers. A pin's arrival property is the
# latest over the corners, which is SS.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
foreach clock {core_clk hclk} {
  set register_arrivals {}
  set macro_arrivals {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
      set arrival [get_property $pin arrival_max_rise]
      if {[get_property $cell ref_name] in $macro_masters} {
        lappend macro_arrivals $arrival
      } else {
        lappend register_arrivals $arrival
      }
    }
  }
  if {[llength $register_arrivals] == 0} {
    puts "FAIL  no register clock pins on $clock"
    exit 1
  }
  set early [tcl::mathfunc::min {*}$register_arrivals]
  set late [tcl::mathfunc::max {*}$register_arrivals]
  check [expr {$late - $early <= 30.0}] [format "%s at SS: skew %.1f ps over %d registers, %.1f to %.1f ps (at most 30 ps)" \
    $clock [expr {$late - $early}] [llength $register_arrivals] $early $late]
  if {[llength $macro_arrivals]} {
    puts [format "note  %s at SS: %d SRAM clock pins at %.1f to %.1f ps" $clock [llength $macro_arrivals] \
      [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }
}

puts "targets: $failures failed"
exit [expr {$failures > 0}]
