# Hand-off views of the final layout at one corner

source flow/platform.tcl
source flow/settings.tcl

set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set out $::env(HANDOFF_DIR)
file mkdir $out

# One corner a session: with both loaded, the fast model gets the slow clock-to-output.
# Ideal clocks would leave the insertion delay out of the model. The shift mode gets a
# session of its own as well, since a session can't drop the functional constraints.
source flow/handoff_open.tcl
open_final_layout constraints/handoff.sdc

if {$mode eq "func"} {
  write_timing_model -library_name $::env(DESIGN_TOP)_$corner $out/$::env(DESIGN_TOP)_$corner.lib
}

# The constraints hold this corner's reference, so each corner has its own SDC. The
# reference goes at the top as a record that the reads check.
set sdc $out/$::env(DESIGN_TOP)_[expr {$mode eq "shift" ? "shift_" : ""}]$corner.sdc
write_sdc $sdc
set source [open $sdc]
set text [read $source]
close $source
set target [open $sdc w]
puts $target [join [port_reference_lines $::port_reference $corner] \n]
puts -nonewline $target $text
close $target
foreach line [port_reference_lines $::port_reference $corner] {
  puts "handoff $mode: [string range $line 2 end]"
}

# Taps and fillers carry no logic, and fillers have no timing view.
if {$mode eq "func" && $corner eq "slow"} {
  set physical_cells [list $tap_cell]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match FILLER* [$master getName]]} { lappend physical_cells [$master getName] }
    }
  }
  write_verilog -remove_cells $physical_cells $out/$::env(DESIGN_TOP).v
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_TOP).lef
}
