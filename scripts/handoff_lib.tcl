# Timing model of the hand-off at its own corner: two copies at a small top

source flow/platform.tcl

set failures 0
proc result {ok text} {
  global failures
  if {!$ok} { incr failures }
  puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
}

# the first few items of a list after its label, or nothing for an empty list
proc listed {label items} {
  if {![llength $items]} { return "" }
  return "; $label: [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? " and [expr {[llength $items] - 5}] more" : ""}]"
}

set corner $::env(HANDOFF_CORNER)
set lib $::env(HANDOFF_LIB)
set figures $::env(HANDOFF_FIGURES)
read_lef $tech_lef
read_lef $::env(HANDOFF_LEF)
# the corner's cells for the top's drivers
foreach cells [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $cells
}
read_liberty $lib
read_verilog scripts/handoff_top.v
link_design rpu_pair
read_sdc scripts/handoff_top.sdc

# The model's pins must be the abstract's.
set lib_cells [get_lib_cells -quiet */rpu]
result [expr {[llength $lib_cells] == 1}] "one rpu cell in [file tail $lib]"
set lib_pins [lsort [lmap pin [get_lib_pins -quiet */rpu/*] { get_name $pin }]]
set lef_pins {}
foreach mterm [[[ord::get_db] findMaster rpu] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
}
set lef_pins [lsort $lef_pins]
result [expr {[llength $lib_pins] > 0 && $lib_pins eq $lef_pins}] \
  "[llength $lib_pins] model pins, [llength $lef_pins] abstract pins, [expr {$lib_pins eq $lef_pins ? "the same" : "not the same"}]"

# Insertion delay of each clock, as the top balances to it
proc insertion {clock} {
  sta::with_output_to_variable text { report_clock_latency -clock $clock -include_internal_latency -digits 2 }
  if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency} $text -> early late]} {
    error "unparsed clock latency of $clock:\n$text"
  }
  return [list $early $late]
}
set output [open $figures w]
foreach clock {core_clk hclk} {
  lassign [insertion $clock] early late
  set period [get_property [get_clocks $clock] period]
  result [expr {$early > 0 && $early <= $late && $late < $period}] \
    [format "%s insertion %.2f to %.2f ps at %s (above 0, below the %g ps period)" $clock $early $late $corner $period]
  puts $output "insertion_max $clock $late"
}

# Budgets of the block's own constraints, counted from the reference that the hand-off
# SDC of this corner records, since the top's neighbours are clocked from a tree
# balanced to it
source constraints/port_reference.tcl
set reference [read_port_reference $::env(HANDOFF_SDC) $corner]
foreach clock {core_clk hclk} {
  if {![dict exists $reference $clock]} {
    error "no port_reference of $clock in [file tail $::env(HANDOFF_SDC)]"
  }
}
set budgets {
  depth 376 {depth_tvalid depth_tdata0} depth_tready
  pose  424 {pose_valid pose_data0} pose_ready
  texel 470 {tex_rvalid tex_rdata0} {tex_arvalid tex_araddr5}
  pixel 330 pix_tready {pix_tvalid pix_tdata0}
  ahb  1250 {hsel hwdata0} {hreadyout hrdata0}
}
foreach {interface budget inputs outputs} $budgets {
  set clock [expr {$interface eq "ahb" ? "hclk" : "core_clk"}]
  foreach side {left right} {
    foreach {command ports} [list set_input_delay $inputs set_output_delay $outputs] {
      foreach port $ports {
        foreach {delay value} [list max $budget min 0] {
          $command -clock $clock -$delay [expr {$value + [reference_offset $reference $command $clock $delay]}] \
            [get_ports ${side}_$port]
        }
      }
    }
  }
}

# Every listed port of both copies must be timed, setup and hold.
proc slack {args} {
  sta::with_output_to_variable text { report_checks {*}$args -format end -digits 2 }
  foreach line [split $text \n] {
    if {[regexp {^\S+(?:\s+\(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((?:MET|VIOLATED)\)$} $line -> required arrival slack]} {
      return [list $arrival $slack]
    }
  }
  return ""
}
set untimed {}
foreach {interface budget inputs outputs} $budgets {
  foreach side {left right} {
    foreach port [concat $inputs $outputs] {
      set direction [expr {$port in $inputs ? "-from" : "-to"}]
      foreach delay {max min} {
        lassign [slack $direction [get_ports ${side}_$port] -path_delay $delay] arrival value
        if {$value eq ""} {
          lappend untimed "${side}_$port $delay"
          continue
        }
        if {$side eq "left"} { puts [format "note  %-18s %s slack %8.2f ps at %s" $port $delay $value $corner] }
        if {$side eq "left" && $port in $outputs && $delay eq "max"} {
          puts $output "clock_to_output $port $arrival"
        }
      }
    }
  }
}
result [expr {![llength $untimed]}] "listed ports of both copies timed at $corner[listed untimed $untimed]"
close $output

# The fast model must be faster than the slow one: with both corners in one session,
# the fast view took the slow clock-to-output.
if {[info exists ::env(HANDOFF_SLOW_FIGURES)] && $::env(HANDOFF_SLOW_FIGURES) ne ""} {
  foreach {file name} [list $::env(HANDOFF_SLOW_FIGURES) slow $figures $corner] {
    set source [open $file]
    foreach line [split [string trim [read $source]] \n] {
      lassign $line kind item value
      set figure($name,$kind,$item) $value
    }
    close $source
  }
  set slower {}
  foreach key [array names figure slow,*] {
    set other [string map [list slow, $corner,] $key]
    if {![info exists figure($other)] || $figure($other) >= $figure($key)} {
      lappend slower "[lindex [split $key ,] 2] [expr {[info exists figure($other)] ? $figure($other) : "missing"}]/$figure($key)"
    }
  }
  result [expr {[array size figure] > 0 && ![llength $slower]}] \
    "$corner clock-to-output and insertion below the slow model's[listed {not below (fast/slow)} $slower]"
}

puts "handoff lib $corner: $failures failed"
exit [expr {$failures > 0}]
