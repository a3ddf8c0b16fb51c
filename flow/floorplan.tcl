# Floorplan: frozen outline, macros, taps and unit regions

source flow/open.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $::env(DESIGN_TOP)
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports
report_units $build/reports/units_synth.rpt

# synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synthesized area: cells %.1f um2, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]

# Outline from the frozen boxes, with the utilization it gives this synthesis
lassign $core_box x0 y0 x1 y1
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]
puts [format "core: %.3f x %.3f um, %.1f um2, utilization %.1f%%" $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t -die_area $die_box -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl

# Macro rows. In a pair the west macro is mirrored (MY) and the east one is R0, so both
# pin edges face the channel between them. Pairs abut on their pinless edges, and each
# row is flush with the east edge and with its own north or south edge.
set macro_master_obj [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$macro_master_obj getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_obj getHeight]) / $dbu}]
set pair_width [expr {2 * $macro_width + $channel_width}]

proc place_pairs {pairs x_start y} {
  global macro_width channel_width pair_width block
  set x $x_start
  foreach pair $pairs {
    lassign $pair west east
    place_macro -macro_name $west.u_macro -location [list $x $y] -orientation MY -exact
    place_macro -macro_name $east.u_macro -location [list [expr {$x + $macro_width + $channel_width}] $y] -orientation R0 -exact
    foreach name [list $west $east] {
      [$block findInst $name.u_macro] setPlacementStatus FIRM
    }
    set x [expr {$x + $pair_width}]
  }
}

set hbuf_row_x [expr {$x1 - [llength $hbuf_pairs] * $pair_width}]
set cache_row_x [expr {$x1 - [llength $cache_pairs] * $pair_width}]
if {$hbuf_row_x < $x0 || $cache_row_x < $x0} {
  error "macro rows are wider than the core"
}
place_pairs $hbuf_pairs $hbuf_row_x $y0
place_pairs $cache_pairs $cache_row_x [expr {$y1 - $macro_height}]

set placed 0
foreach inst $macros {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] was not placed by the pair lists"
  }
  incr placed
}
puts "macros placed: $placed"

# Taps; the halo keeps rows off the macros' edges.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Unit regions, each of its synthesized area at one density. The space below the north
# macro row, less the south row, holds the solve engine in the west, the footprint
# stage along the top of the south row (beside the homography buffer's channels and
# in the pocket west of them), and the warp lane above it to the east edge. Its
# density follows from that space. Configuration and accumulator take the north-west
# band at the same density. Cache and homography buffer logic, resets and glue stay
# free for the channels and the rest of that band.
foreach unit $region_units {
  set unit_area($unit) 0.0
  set unit_insts($unit) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} continue
  set region [region_of [unit_of [$inst getName]]]
  if {$region eq ""} continue
  set unit_area($region) [expr {$unit_area($region) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lappend unit_insts($region) $inst
}

set band_height [expr {$macro_height + $macro_halo}]
set lower_top [expr {$y1 - $band_height}]
set hbuf_west [expr {$hbuf_row_x - $macro_halo}]
set hbuf_top [expr {$y0 + $band_height}]
set lower_area [expr {($x1 - $x0) * ($lower_top - $y0) - ($x1 - $hbuf_west) * ($hbuf_top - $y0)}]

set lower_cells 0.0
foreach unit {u_solve.u_pipe0 u_solve.u_regfile u_solve.u_pipe1 u_solve u_foot u_warp} {
  set lower_cells [expr {$lower_cells + $unit_area($unit)}]
  set need($unit) 0.0
}
set density [expr {$lower_cells / $lower_area}]
foreach unit [array names need] {
  set need($unit) [expr {$unit_area($unit) / $density}]
}
puts [format "unit regions: %.1f%% density of synthesized area (target %.0f%%)" [expr {100 * $density}] [expr {100 * $region_density}]]
if {$density > $region_density + 0.05} {
  puts "warning: unit regions are denser than the target"
}

# Solve engine, from the west edge. Its pipes and file sit in one band across it, the
# file between the pipes, and the rest of the engine above and below the band.
set solve_need [expr {$need(u_solve.u_pipe0) + $need(u_solve.u_regfile) + $need(u_solve.u_pipe1) + $need(u_solve)}]
set solve_east [expr {$x0 + $solve_need / ($lower_top - $y0)}]
set band_floor $y0
if {$solve_east > $hbuf_west} {
  set solve_east [expr {$hbuf_west + ($solve_need - ($hbuf_west - $x0) * ($lower_top - $y0)) / ($lower_top - $hbuf_top)}]
  set band_floor $hbuf_top
}
set solve_width [expr {$solve_east - $x0}]
set trio_height [expr {($need(u_solve.u_pipe0) + $need(u_solve.u_regfile) + $need(u_solve.u_pipe1)) / $solve_width}]
set trio_bottom [expr {$band_floor + ($lower_top - $band_floor - $trio_height) / 2}]
set trio_top [expr {$trio_bottom + $trio_height}]
set cut $x0
foreach unit {u_solve.u_pipe0 u_solve.u_regfile u_solve.u_pipe1} {
  set next [expr {$cut + $need($unit) / $trio_height}]
  set region_boxes($unit) [list [list $cut $trio_bottom $next $trio_top]]
  set cut $next
}
set region_boxes(u_solve) [list [list $x0 $trio_top $solve_east $lower_top]]
lappend region_boxes(u_solve) [list $x0 $y0 [expr {min($solve_east, $hbuf_west)}] $trio_bottom]
if {$solve_east > $hbuf_west} {
  lappend region_boxes(u_solve) [list $hbuf_west $hbuf_top $solve_east $trio_bottom]
}

# Footprint stage: the pocket west of the south row, then a strip along its top.
set pocket_width [expr {max(0.0, $hbuf_west - $solve_east)}]
set pocket_area [expr {$pocket_width * ($hbuf_top - $y0)}]
if {$pocket_area >= $need(u_foot)} {
  set foot_floor [expr {$hbuf_top - $need(u_foot) / $pocket_width}]
  set region_boxes(u_foot) [list [list $solve_east $foot_floor $hbuf_west $hbuf_top]]
  set foot_top $hbuf_top
  set warp_boxes [list [list $solve_east $y0 $hbuf_west $foot_floor]]
} else {
  set foot_top [expr {$hbuf_top + ($need(u_foot) - $pocket_area) / ($x1 - $solve_east)}]
  set region_boxes(u_foot) [list [list $solve_east $hbuf_top $x1 $foot_top]]
  if {$pocket_width > 0} {
    lappend region_boxes(u_foot) [list $solve_east $y0 $hbuf_west $hbuf_top]
  }
  set warp_boxes {}
}

# Warp lane: the rest, up to the east edge and the pixel port.
set region_boxes(u_warp) [concat [list [list $solve_east $foot_top $x1 $lower_top]] $warp_boxes]

set band_bottom [expr {$y1 - $band_height}]
set cut $x0
foreach unit {u_cfg u_acc} {
  set next [expr {$cut + $unit_area($unit) / $density / $band_height}]
  set region_boxes($unit) [list [list $cut $band_bottom $next $y1]]
  set cut $next
}
if {$cut > $cache_row_x - $macro_halo} {
  error "configuration and accumulator regions run into the cache macro row"
}

# The boxes also go to a file: placement lifts the regions once the units have taken them.
set region_file [open $build/regions.txt w]
foreach unit $region_units {
  puts $region_file [list $unit $region_boxes($unit)]
}
close $region_file

foreach unit $region_units {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  foreach box $region_boxes($unit) {
    lassign [lmap value $box { expr {round($value * $dbu)} }] bx0 by0 bx1 by1
    odb::dbBox_create $region $bx0 $by0 $bx1 $by1
  }
  set group [odb::dbGroup_create $region $unit]
  foreach inst $unit_insts($unit) {
    $group addInst $inst
  }
  puts [format "region %-18s %6d cells %8.1f um2 in %s" $unit [llength $unit_insts($unit)] $unit_area($unit) \
    [join [lmap box $region_boxes($unit) { format "(%.1f %.1f %.1f %.1f)" {*}$box }] " "]]
}

save_stage 2_1_floorplan
