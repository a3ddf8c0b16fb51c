# Port arcs of the hand-off timing model against the block's own timing, at one corner

source flow/platform.tcl

set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)
set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]

# ports of each interface, as the block names them and as the small top brings them out
set ports {
  depth depth_tvalid     left_depth_tvalid
  depth {depth_tdata[0]} left_depth_tdata0
  depth depth_tready     left_depth_tready
  texel tex_rvalid       left_tex_rvalid
  texel {tex_rdata[0]}   left_tex_rdata0
  texel tex_arvalid      left_tex_arvalid
  texel {tex_araddr[5]}  left_tex_araddr5
  pose  pose_valid       left_pose_valid
  pose  {pose_data[0]}   left_pose_data0
  pose  pose_ready       left_pose_ready
  pixel pix_tready       left_pix_tready
  pixel pix_tvalid       left_pix_tvalid
  pixel {pix_tdata[0]}   left_pix_tdata0
  ahb   hsel             left_hsel
  ahb   {hwdata[0]}      left_hwdata0
  ahb   hreadyout        left_hreadyout
  ahb   {hrdata[0]}      left_hrdata0
}

# Both sides take the top's drivers, so the arcs are compared at the slew the top gives.
if {$side eq "block"} {
  source flow/handoff_open.tcl
  open_final_layout constraints/handoff.sdc
  source scripts/handoff_drivers.sdc
} else {
  foreach cells [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
    read_liberty $cells
  }
  read_liberty $::env(HANDOFF_LIB)
  read_verilog scripts/handoff_top.v
  link_design rpu_pair
  read_sdc scripts/handoff_top.sdc
  foreach {interface block_port top_port} $ports {
    set clock [expr {$interface eq "ahb" ? "hclk" : "core_clk"}]
    if {[get_property [get_ports $top_port] direction] eq "input"} {
      set_input_delay -clock $clock 0 [get_ports $top_port]
    } else {
      set_output_delay -clock $clock 0 [get_ports $top_port]
    }
  }
}

# Times of the first path of a report (ps): launch edge, arrival at the start port,
# data arrival, capture edge, capture clock at the end and the library check.
proc worst_path {port args} {
  sta::with_output_to_variable text { report_checks {*}$args -format full_clock_expanded -digits 3 -no_line_splits }
  set times [dict create]
  set stage launch
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
      if {$stage eq "capture"} break
      dict set times arrival $time
      set stage capture
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      dict set times ${stage}_edge $time
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:library|clock gating) (setup|hold) time} $line -> delay time kind]} {
      dict set times check [expr {$kind eq "setup" ? -$delay : $delay}]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+) \((\S+)\)} $line -> delay time pin cell]} {
      if {$stage eq "launch" && $pin eq $port && $cell eq "in"} { dict set times start $time }
      if {$stage eq "capture"} { dict set times clock $time }
    } elseif {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
      dict set times endpoint $endpoint
    } elseif {[regexp {^Startpoint: (\S+)} $line -> startpoint]} {
      dict set times startpoint $startpoint
    }
  }
  foreach key {launch_edge arrival startpoint endpoint} {
    if {![dict exists $times $key]} { error "no $key in report_checks $args:\n$text" }
  }
  return $times
}

# An input's setup and hold arcs are its data delay against the capture clock's
# latency and the library check, without uncertainty or pessimism removal. An output's
# arcs are its arrival from the clock edge at the port.
set output [open $out w]
foreach {interface block_port top_port} $ports {
  set port [expr {$side eq "block" ? $block_port : $top_port}]
  if {[get_property [get_ports $port] direction] eq "input"} {
    foreach {delay arc sign} {max setup 1 min hold -1} {
      set path [worst_path $port -from [get_ports $port] -path_delay $delay]
      foreach key {start capture_edge clock check} {
        if {![dict exists $path $key]} { error "no $key in the $delay path from $port" }
      }
      set data [expr {[dict get $path arrival] - [dict get $path start]}]
      set latency [expr {[dict get $path clock] - [dict get $path capture_edge]}]
      set value [expr {$sign * ($data - $latency) + [dict get $path check]}]
      puts $output [format "%s %s %s %.2f %s" $interface $block_port $arc $value [dict get $path endpoint]]
    }
  } else {
    foreach {delay arc} {max clock_to_output_max min clock_to_output_min} {
      set path [worst_path $port -to [get_ports $port] -path_delay $delay]
      set value [expr {[dict get $path arrival] - [dict get $path launch_edge]}]
      puts $output [format "%s %s %s %.2f %s" $interface $block_port $arc $value [dict get $path startpoint]]
    }
  }
}

# insertion delay at the clock port: the registers' earliest and latest arrival, or
# the model's own clock tree path
foreach clock {core_clk hclk} {
  set flag [expr {$side eq "block" ? "" : "-include_internal_latency"}]
  sta::with_output_to_variable text { report_clock_latency -clock $clock {*}$flag -digits 2 }
  if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency} $text -> early late]} {
    error "unparsed clock latency of $clock:\n$text"
  }
  puts $output [format "clock %s insertion_min %.2f -" $clock $early]
  puts $output [format "clock %s insertion_max %.2f -" $clock $late]
}
close $output
if {$side eq "block"} {
  puts [read [open $out]]
  puts "handoff compare: block at $corner written"
  exit 0
}

# Model against block. The clock rows are shown only, since the model gives the tree
# without the block's derates.
set tolerance $::env(HANDOFF_TOLERANCE_PS)
set source [open $::env(HANDOFF_BLOCK_FIGURES)]
foreach line [split [string trim [read $source]] \n] {
  lassign $line interface port arc value
  set block_value($port,$arc) $value
}
close $source
set failures 0
puts [format "%-6s %-15s %-20s %9s %9s %7s" interface port arc model block diff]
set source [open $out]
foreach line [split [string trim [read $source]] \n] {
  lassign $line interface port arc value
  if {![info exists block_value($port,$arc)]} {
    puts "FAIL  no block figure for $port $arc"
    incr failures
    continue
  }
  set difference [expr {$value - $block_value($port,$arc)}]
  set mark ""
  if {$interface ne "clock" && abs($difference) > $tolerance} {
    set mark "  FAIL"
    incr failures
  }
  puts [format "%-6s %-15s %-20s %9.2f %9.2f %7.2f%s" $interface $port $arc $value $block_value($port,$arc) $difference $mark]
}
close $source
puts "handoff compare $corner: $failures failed (port arcs within $tolerance ps)"
exit [expr {$failures > 0}]
