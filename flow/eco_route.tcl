# Metal-only fix, second step: the touched nets routed in a scratch design read from
# the edited DEF, in which every other net is held. The router moves neighbours and
# clock trunks on its own and keeps no wire type, so each held net becomes a special
# net with its wires as special shapes, which the router only avoids.

source flow/platform.tcl
source flow/settings.tcl
set build $::env(BUILD_DIR)
source $::env(ECO_HOOKS)
foreach lef [concat $tech_lef $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build/eco/edited.def
set block [ord::get_db_block]

set touched [dict create]
set in [open $build/eco/touched.txt]
foreach name [split [string trim [read $in]] \n] {
  dict set touched $name 1
}
close $in

# held nets as special shapes
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as $boxes special shapes, [dict size $touched] nets to route"

# Every touched net routes on the fix's layers alone, so that no mask above them
# changes. A net that kept its wires must have had none above them.
set eco_layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "M2-M4"}]
set_routing_layers -signal $eco_layers -clock $eco_layers
global_route -congestion_report_file $build/reports/congestion_eco.rpt
detailed_route -output_drc $build/reports/drc_eco.rpt -verbose 1
set faults [eco_wiring_faults]
puts "eco route: $faults faults in the wiring"
write_def $build/eco/routed_scratch.def
