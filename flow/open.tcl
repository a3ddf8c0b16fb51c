# Libraries, databases and constraints for every stage

source flow/platform.tcl
source flow/settings.tcl

set build $::env(BUILD_DIR)
set sdc_file constraints/func.sdc

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

proc open_stage {name} {
  global build sdc_file platform_dir
  read_db $build/$name.odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
}

proc save_stage {name} {
  global build tap_cell
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog -remove_cells [list $tap_cell] $build/$name.v
}
