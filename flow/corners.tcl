# Both corners for the stages after placement: SS for setup, FF for hold

source flow/platform.tcl
source flow/settings.tcl
source flow/units.tcl

set build $::env(BUILD_DIR)
set sdc_file constraints/func.sdc
file mkdir $build/reports

# The SRAM has only its typical view, which serves both corners.
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}

proc open_stage {name} {
  global build sdc_file platform_dir
  read_db $build/$name.odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {name} {
  global build tap_cell
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog -remove_cells [list $tap_cell] $build/$name.v
}

# worst setup at SS and worst hold at FF, a line each for the run records
proc report_corners {label} {
  foreach {corner kind name} {slow -max setup fast -min hold} {
    puts [format "%s: %s at %s, worst %.1f ps, total %.1f ps" $label $name $corner \
      [worst_slack $kind -scene $corner] [total_negative_slack $kind -scene $corner]]
  }
}
