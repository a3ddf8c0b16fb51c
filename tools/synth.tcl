# Synthesis of the block at the slow corner, run as: gatesyn tools/synth.tcl
# Settings come from the environment (tools/tools.mk).

source flow/platform.tcl

set top $::env(DESIGN_TOP)
set out $::env(BUILD_DIR)
file mkdir $out/reports

set_thread_count $::env(SYNTH_THREADS)
read_lef [concat $tech_lef $cell_lefs $macro_lefs]
read_liberty -dont_use $synth_dont_use_cells [concat $slow_libs $macro_libs]

# Registers stay as written, with their polarity, so that sign-off can compare them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised flat, then each cell is named after the module that holds it, for
# per-unit counts and placement regions.
set_keep_hierarchy -all -across

set parameters {}
foreach {name value} $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $name=$value }
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

synthesize -effort high -stages $out/1_synth_stages

report_results > $out/reports/synth_results.rpt
report_cell_usage > $out/reports/synth_cells.rpt
report_checks -path_count 20 > $out/reports/synth_paths.rpt
write_register_record $out/reports/synth_registers.tsv
write_netlist -flat -paths $out/1_synth.v
write_hints $out/1_synth_hints
