# Scan swap: every flop becomes a mux-scan flop but the reset synchronizers' own stages

source flow/open.tcl
open_stage 2_3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH has no Q, only QN, as DFFHQN; the sizes match one to one.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt]} continue
  set reset_stage 0
  foreach sync $reset_sync_instances {
    if {[string match $sync.* $name]} { set reset_stage 1 }
  }
  if {$reset_stage} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
global_connect

puts "scan swap: $swapped flops to SDFH, [llength $kept] kept: [join $kept {, }]"
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]] && [lsearch -exact $kept [$inst getName]] < 0} {
    error "flop [$inst getName] was not swapped"
  }
}

save_stage 2_4_scan_swap
