# The ECO's checks on the good layout and on copies that break each: both must hold.

set ::clock_tree_built 1
source flow/corners.tcl
source eco/eco_procs.tcl

set eco $::env(ECO_DIR)
set missed 0

proc expect {name outcome script} {
  global missed
  set failed [catch {uplevel #0 $script} message]
  if {$outcome eq "fail" && $failed} {
    puts "eco case $name: fails as it must: $message"
  } elseif {$outcome eq "pass" && !$failed} {
    puts "eco case $name: passes"
  } else {
    puts "eco case $name: FAIL, expected to $outcome: $message"
    incr missed
  }
}

read_db $eco/6_final.odb
read_sdc $eco/6_final.sdc
source $platform_dir/setRC.tcl
read_spef $eco/6_final.spef
set block [ord::get_db_block]

expect "slack floor 0 ps" pass { check_slack 0.0 }
expect "slack floor 1000 ps" fail { check_slack 1000.0 }

set chains [read_chain_list $eco/scan_chains.txt]
expect "scan chains as listed" pass { if {[llength [check_chains $block $chains]]} { error [check_chains $block $chains] } }
lassign [dict get $chains 3] clock names
dict set chains 3 [list $clock [lreplace $names 10 11 [lindex $names 11] [lindex $names 10]]]
expect "scan chain 3 with two flops exchanged" fail { if {[llength [check_chains $block $chains]]} { error [check_chains $block $chains] } }

expect "routing as routed" pass { check_routing $build/drc_good.rpt }

# One new cell three sites to the east of its routed place
set record [record_placement $block]
expect "placement as placed" pass { check_unmoved $block $record "the case" }
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} { set moved $inst; break }
}
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 3 * [[$moved getMaster] getWidth]}] $y
expect "placement with [$moved getName] moved" fail { check_unmoved $block $record "the case" }
expect "routing with [$moved getName] moved" fail { check_routing $build/drc_moved.rpt }

if {$missed} {
  error "eco case: $missed checks did not do as expected"
}
