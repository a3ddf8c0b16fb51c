# ASAP7 views used by synthesis and layout

if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM

# Threshold voltages by speed grade. rpu takes RVT and LVT. rpu_fast also takes SLVT,
# which synthesis never maps to: only setup repair swaps a cell to it, by slack, and
# the recovery after routing swaps back what the slack allows.
if {![info exists ::env(GRADE)]} {
  error "platform.tcl: GRADE is not set (rpu or rpu_fast)"
}
set grade $::env(GRADE)
set vt_flavors [dict get {rpu {RVT LVT} rpu_fast {RVT LVT SLVT}} $grade]

# slow corner, RVT first so that flops and clock buffers come from it
set slow_libs {}
foreach vt $vt_flavors {
  foreach group {INVBUF_*_SS_nldm_220122 SIMPLE_*_SS_nldm_211120 AO_*_SS_nldm_211120 OA_*_SS_nldm_211120 SEQ_*_SS_nldm_220123} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_[string map [list * $vt] $group].lib*]
  }
}
set macro_libs [list $lib_dir/fakeram_256x64.lib]

# fast corner, for hold and the fast timing model
set fast_libs {}
foreach vt $vt_flavors {
  foreach group {INVBUF_*_FF_nldm_220122 SIMPLE_*_FF_nldm_211120 AO_*_FF_nldm_211120 OA_*_FF_nldm_211120 SEQ_*_FF_nldm_220123} {
    lappend fast_libs {*}[glob $lib_dir/asap7sc7p5t_[string map [list * $vt] $group].lib*]
  }
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef]

# Cells barred from synthesis and repair. Flops map to DFFHQN, whose scan twin SDFH
# replaces them after the floorplan. The 0.5 and 0.67 drives (xp5, xp67, the HB delay
# cells among them) route clean and take about a tenth off the logic's area. With the
# 0.33 drives synthesis judged the clock out of reach and built for area alone, so
# those stay barred.
set dont_use_cells {
  *x1p*_ASAP7* *xp33*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*
}
set synth_dont_use_cells [concat $dont_use_cells *_ASAP7_75t_SL]
