# The final layout at the session's one corner, with its parasitics and built tree

proc open_final_layout {sdc} {
  global slow_libs fast_libs macro_libs platform_dir
  set libs [expr {$::env(HANDOFF_CORNER) eq "slow" ? $slow_libs : $fast_libs}]
  foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
  }
  read_db $::env(HANDOFF_DB)
  source $platform_dir/setRC.tcl
  read_spef $::env(HANDOFF_SPEF)

  # The tree is built, so clocks propagate, and the hand-off constraints take the
  # port budgets' reference from it.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
