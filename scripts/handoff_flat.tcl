# Netlist, parasitics and one mode's constraints of the hand-off timed flat at one corner

# Every file sourced from here on is listed, to show that the read needs nothing from
# outside the project, the sign-off command's SDC helpers in particular.
set sourced {}
trace add execution source enter {apply {{call operation} { lappend ::sourced [lindex $call end] }}}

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
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set dir $::env(HANDOFF_VIEWS)
set sdc rpu_[expr {$mode eq "shift" ? "shift_" : ""}]$corner.sdc
set block_sdc constraints/$mode.sdc
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_verilog $dir/rpu.v
link_design rpu
read_spef $dir/rpu.spef

source constraints/port_reference.tcl
source scripts/sdc_calls.tcl

# The constraints are kept as the SDC gives them, for the checks against the block's
# own and of the reference. A read that stops (a helper's command that is not
# defined) ends the checks.
set commands_before [info commands ::*]
set namespaces_before [namespace children ::]
set warnings ""
set read_error ""
try {
  set calls [record_sdc_calls { sta::with_output_to_variable warnings { read_sdc $dir/$sdc } }]
} on error message {
  set read_error $message
}
puts $warnings

set outside {}
foreach file $sourced {
  if {![string match [pwd]/* [file normalize $file]]} { lappend outside $file }
}
set defined {}
foreach name [concat [info commands ::*] [namespace children ::]] {
  if {$name ni $commands_before && $name ni $namespaces_before} { lappend defined $name }
}
puts "note  files sourced so far: [join $sourced {, }]"
result [expr {![llength $outside] && ![llength $defined]}] \
  "$sdc read with [llength $outside] files sourced from outside the project and [llength $defined] commands or namespaces defined[listed outside $outside][listed defined $defined]"

if {$read_error ne ""} {
  result 0 "$sdc not read: [lindex [split $read_error \n] 0]"
  puts "handoff flat $sdc: $failures failed"
  exit 1
}
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing)} $warnings]
result [expr {$unmatched == 0}] "$sdc read with $unmatched constraints that match nothing"
set delays {}
foreach {command words} $calls {
  if {$command in {set_input_delay set_output_delay}} { lappend delays $command $words }
}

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

# Every port delay must count from the reference that the SDC records, and that must
# be the clock arrival at the port registers of these views. Every minimum budget is
# 0, so each minimum delay is the reference itself.
set stated [read_port_reference $dir/$sdc $corner]
set referenced {}
set off {}
set minimums 0
foreach {command words} $delays {
  lassign [port_delay_words $words] clock sides options delay objects reference_pin
  set names [lmap object $objects { get_full_name $object }]
  if {$reference_pin ne ""} {
    lappend referenced "[lindex $names 0] from [get_full_name $reference_pin]"
    continue
  }
  if {"min" ni $sides || ![dict exists $stated $clock]} continue
  incr minimums
  set expected [reference_offset $stated $command $clock min]
  if {abs($delay - $expected) > 0.001} {
    lappend off [format "%s %.4f, not %.4f" [lindex $names 0] $delay $expected]
  }
}
result [expr {[llength $delays] > 0 && ![llength $referenced]}] \
  "[expr {[llength $delays] / 2}] port delays, [llength $referenced] counted from a register[listed {by -reference_pin} $referenced]"
result [expr {$minimums > 0 && ![llength $off]}] \
  "$minimums minimum delays, [llength $off] off the recorded reference[listed {off} $off]"

# Clocks, port budgets and the rest against the block's own constraints of the mode,
# with the recorded reference taken off each port delay
try {
  set own [constraint_table [block_sdc_calls $block_sdc] {}]
  set handed [constraint_table $calls $stated]
  foreach {group label} {clock "clocks and uncertainties" delay "port delays" other "case values and exceptions"} {
    set differ [table_differences [dict get $handed $group] [dict get $own $group]]
    result [expr {[dict size [dict get $own $group]] > 0 && ![llength $differ]}] \
      "[dict size [dict get $handed $group]] $label in $sdc against [dict size [dict get $own $group]] in $block_sdc, [llength $differ] different[listed different $differ]"
  }
  set periods {}
  dict for {key value} [dict get $handed clock] {
    if {[lindex $key 1] eq "period"} { lappend periods "[lindex $key 0] $value ps" }
  }
  puts "note  $sdc clock periods: [join $periods {, }]"
} on error message {
  result 0 "$sdc not compared with $block_sdc: [lindex [split $message \n] 0]"
}

set measured [port_reference [ports_by_clock $delays]]
dict for {clock figures} $measured {
  if {![dict exists $stated $clock]} {
    result 0 "no port_reference of $clock in $sdc"
    continue
  }
  set record [dict get $stated $clock]
  set gap [expr {max(abs([dict get $figures early] - [dict get $record early]),
                     abs([dict get $figures late] - [dict get $record late]))}]
  set same [expr {[dict get $figures registers] == [dict get $record registers]}]
  result [expr {$gap <= 0.01 && $same}] [format \
    "%s reference %.2f to %.2f ps over %d port registers, measured %.2f to %.2f ps over %d" $clock \
    [dict get $record early] [dict get $record late] [dict get $record registers] \
    [dict get $figures early] [dict get $figures late] [dict get $figures registers]]
}

# the top's drivers, which the hand-off SDC leaves out
source scripts/handoff_drivers.sdc

# The signed-off block meets timing, so its own views must too.
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$kind eq "max" ? "setup" : "hold"}]
set worst [expr {[worst_slack -$kind]}]
result [expr {$worst >= 0}] [format "worst %s slack %.2f ps at %s" $check $worst $corner]

# worst port paths, for the record
foreach {side direction ports} [list input -from [all_inputs -no_clocks] output -to [all_outputs]] {
  set paths [find_timing_paths $direction $ports -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    result 0 "no $side path at $corner"
    continue
  }
  set path [lindex $paths 0]
  puts [format "note  worst %s slack on %s paths %.2f ps, %s to %s" $check $side [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "handoff flat $sdc: $failures failed"
exit [expr {$failures > 0}]
