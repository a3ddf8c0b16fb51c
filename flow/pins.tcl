# Pins: each interface on the edge that its neighbour in the chip faces

source flow/open.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]
set quarter_height [expr {$height / 4}]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Clock and reset enter on the south edge, west of the homography buffer row.
set hbuf_west $width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_hbuf.* [$inst getName]]} {
    set hbuf_west [expr {min($hbuf_west, double([[$inst getBBox] xMin]) / $dbu)}]
  }
}
set_io_pin_constraint -pin_names [ports {core_clk core_rst_n}] -region bottom:0-[expr {$hbuf_west - $macro_halo}]

# AHB-Lite on the west edge, north half
set_io_pin_constraint -pin_names [ports {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hrdata* hresp}] \
  -region left:$half_height-$height

# pose on the west edge, south half; scan below it
set_io_pin_constraint -pin_names [ports {pose_*}] -region left:$quarter_height-$half_height
set_io_pin_constraint -pin_names [ports {scan_*}] -region left:0-$quarter_height

# depth on the north edge, west half; texel reads on its east half
set_io_pin_constraint -pin_names [ports {depth_*}] -region top:0-$half_width
set_io_pin_constraint -pin_names [ports {tex_*}] -region top:$half_width-$width

# pixels on the east edge
set_io_pin_constraint -pin_names [ports {pix_*}] -region right:*

# No pin stands over a macro: its wire would have to go round the macro to the
# channel, and its port buffer would land far from the pin.
set exclude {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x_span [format "%.3f-%.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  set y_span [format "%.3f-%.3f" [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  if {[$box yMax] == [[$block getCoreArea] yMax]} { lappend exclude -exclude top:$x_span }
  if {[$box yMin] == [[$block getCoreArea] yMin]} { lappend exclude -exclude bottom:$x_span }
  if {[$box xMax] == [[$block getCoreArea] xMax]} { lappend exclude -exclude right:$y_span }
}

# The pins stand where release 2.0 placed them by these rules (constraints/pins.tcl,
# generated from that layout), so that either speed grade fits the 2.0 top. Without
# the file, place_pins places them again by the rules.
set pin_file constraints/pins.tcl
if {[file exists $pin_file]} {
  source $pin_file
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
  }
  if {[llength $unplaced]} {
    error "pins not in $pin_file: [llength $unplaced], first [lindex $unplaced 0]"
  }
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$exclude
}

save_stage 2_2_pins
