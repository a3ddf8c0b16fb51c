# Hand-off views of the final layout at one corner: timing model, and at the slow
# corner also the netlist, constraints and abstract. One corner a session, so that
# the fast model gets the fast clock-to-output.

source flow/platform.tcl
source flow/settings.tcl

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl

# The integrating level drives the ports with its own cells, so the model counts none.
set_drive 0 [all_inputs]

read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name $::env(DESIGN_TOP)_$corner $out/$::env(DESIGN_TOP)_$corner.lib

if {$corner eq "slow"} {
  write_verilog -remove_cells [list $tap_cell] $out/$::env(DESIGN_TOP).v
  write_sdc $out/$::env(DESIGN_TOP).sdc
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_TOP).lef
}
