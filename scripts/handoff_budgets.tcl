# Slack left on each interface's port paths, with the hand-off constraints and the top's drivers

source flow/platform.tcl

set corner $::env(HANDOFF_CORNER)
source flow/handoff_open.tcl
open_final_layout constraints/handoff.sdc
source scripts/handoff_drivers.sdc
foreach line [port_reference_lines $::port_reference $corner] {
  puts [string range $line 2 end]
}

set interfaces {
  depth {depth_tvalid depth_tdata[*] depth_tlast depth_tuser} depth_tready
  texel {tex_arready tex_rvalid tex_rdata[*] tex_rresp[*] tex_rlast} {tex_arvalid tex_araddr[*] tex_arlen[*] tex_arsize[*] tex_arburst[*] tex_rready}
  pose  {pose_valid pose_data[*] pose_last pose_user} pose_ready
  pixel pix_tready {pix_tvalid pix_tdata[*] pix_tlast pix_tuser}
  ahb   {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready} {hreadyout hrdata[*] hresp}
}

# worst slack and its port among the paths from or to the given ports, in ps
proc worst {direction ports delay} {
  sta::with_output_to_variable text {
    report_checks $direction [get_ports $ports] -path_delay $delay -format full -digits 2
  }
  if {![regexp -line {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "no path $direction $ports at $delay"
  }
  regexp -line {^Startpoint: (\S+)} $text -> start
  regexp -line {^Endpoint: (\S+)} $text -> end
  return [list $slack [expr {$direction eq "-from" ? $start : $end}]]
}

puts [format "%-6s %-6s %-6s %9s  %s" interface side check slack_ps port]
foreach {interface inputs outputs} $interfaces {
  foreach {side direction ports} [list in -from $inputs out -to $outputs] {
    foreach {delay check} {max setup min hold} {
      lassign [worst $direction $ports $delay] slack port
      puts [format "%-6s %-6s %-6s %9s  %s" $interface $side $check $slack $port]
    }
  }
}
puts "handoff budgets: $corner"
