# Hand-off views of the final layout at one corner

source flow/platform.tcl
source flow/settings.tcl

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

# One corner a session: with both loaded, the fast model gets the slow clock-to-output.
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
source $platform_dir/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# The tree is built, so clocks propagate and the port budgets count from its mean
# arrival, as at sign-off. Ideal clocks would leave the insertion delay out of the model.
set ::clock_tree_built 1
read_sdc constraints/handoff.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN_TOP)_$corner $out/$::env(DESIGN_TOP)_$corner.lib

if {$corner eq "slow"} {
  write_verilog -remove_cells [list $tap_cell] $out/$::env(DESIGN_TOP).v
  write_sdc $out/$::env(DESIGN_TOP).sdc
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_TOP).lef
}
