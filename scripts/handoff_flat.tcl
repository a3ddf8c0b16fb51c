# Netlist, parasitics and constraints of the hand-off timed flat at one corner

source flow/platform.tcl

set failures 0
proc result {ok text} {
  global failures
  if {!$ok} { incr failures }
  puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
}

set corner $::env(HANDOFF_CORNER)
set dir $::env(HANDOFF_VIEWS)
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_verilog $dir/rpu.v
link_design rpu
read_spef $dir/rpu.spef
sta::with_output_to_variable warnings { read_sdc $dir/rpu.sdc }
puts $warnings
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing)} $warnings]
result [expr {$unmatched == 0}] "rpu.sdc read with $unmatched constraints that match nothing"

# Drivers without parasitics must have no loads (unused outputs of adders and SRAMs).
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp -line {^Found (\d+) unannotated drivers\.$} $annotation -> unannotated] ||
    ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation -> partial]} {
  puts $annotation
  result 0 "unparsed parasitic annotation"
} else {
  set loaded {}
  set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation] 1]
  foreach line [split [string trim $listing] \n] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
      set pin [get_ports -quiet [string trim $line]]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
      lappend loaded [string trim $line]
    }
  }
  result [expr {![llength $loaded]}] \
    "$unannotated drivers without parasitics in rpu.spef, [llength $loaded] of them with loads[expr {[llength $loaded] ? ": [lrange $loaded 0 4]" : ""}]"
  result [expr {$partial == 0}] "$partial drivers with part of their parasitics"
}

# The signed-off block meets timing, so its own views must too.
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set worst [expr {[worst_slack -$kind]}]
result [expr {$worst >= 0}] [format "worst %s slack %.2f ps at %s" [expr {$kind eq "max" ? "setup" : "hold"}] $worst $corner]

puts "handoff flat $corner: $failures failed"
exit [expr {$failures > 0}]
