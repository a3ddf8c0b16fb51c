# Abstract of the hand-off: two copies placed at a small top, one mirrored

source flow/platform.tcl
source flow/settings.tcl

set failures 0
proc result {ok text} {
  global failures
  if {!$ok} { incr failures }
  puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
}

# the first few items of a list after its label, or nothing for an empty list
proc listed {label items} {
  if {![llength $items]} { return "" }
  return "; $label: [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? " and [expr {[llength $items] - 5}] more" : ""}]"
}

set lef $::env(HANDOFF_LEF)
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $lef
read_verilog scripts/handoff_top.v
link_design rpu_pair

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster rpu]

# size against the frozen outline
lassign $die_box die_x0 die_y0 die_x1 die_y1
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
result [expr {abs($width - ($die_x1 - $die_x0)) < 0.001 && abs($height - ($die_y1 - $die_y0)) < 0.001}] \
  [format "LEF size %.3f x %.3f um, outline %.3f x %.3f um" $width $height [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

# ports of the hand-off netlist, bus bits expanded
set source [open $::env(HANDOFF_NETLIST)]
set header ""
while {[gets $source line] >= 0 && ![regexp {^\s*(wire|endmodule)\M} $line]} {
  append header $line\n
}
close $source
set ports {}
foreach {match range name} [regexp -all -inline {(?:input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $header] {
  if {$range eq ""} {
    lappend ports $name
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit $low} {$bit <= $high} {incr bit} { lappend ports "$name\[$bit\]" }
  }
}

# signal pins on the edge, on the pin layers; supplies on the top supply layer
set signal_pins {}
set off_edge {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        dict set supply_layers $name $layer 1
        continue
      }
      set on_edge [expr {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == [$master getWidth] || [$box yMax] == [$master getHeight]}]
      if {!$on_edge || $layer ni [list $pin_layer_horizontal $pin_layer_vertical]} { lappend off_edge "$name ($layer)" }
    }
  }
  if {$type ni {POWER GROUND}} { lappend signal_pins $name }
}
set missing [lmap port $ports { if {$port in $signal_pins} continue; set port }]
set extra [lmap pin $signal_pins { if {$pin in $ports} continue; set pin }]
result [expr {[llength $ports] > 0 && ![llength $missing] && ![llength $extra]}] \
  "[llength $signal_pins] signal pins, [llength $ports] netlist ports[listed {not in the LEF} $missing][listed {not in the netlist} $extra]"
result [expr {![llength $off_edge]}] "signal pins on the edge, on $pin_layer_horizontal or $pin_layer_vertical[listed elsewhere $off_edge]"
foreach supply {VDD VSS} {
  set layers [expr {[dict exists $supply_layers $supply] ? [dict keys [dict get $supply_layers $supply]] : {}}]
  result [expr {$layers eq $power_pin_layer}] "$supply pins on [join $layers {, }] (expected $power_pin_layer)"
}

# A top of two copies with a 20 um channel, on the platform's tracks
set gap 20.0
set margin 10.0
set top_width [expr {2 * $width + $gap + 2 * $margin}]
set top_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $top_width $top_height] -core_area [list 0 0 $top_width $top_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

place_macro -macro_name u_left -location [list $margin $margin] -orientation R0
place_macro -macro_name u_right -location [list [expr {$margin + $width + $gap}] $margin] -orientation MY

set placement_ok [expr {![catch {check_placement -verbose} message]}]
result $placement_ok "check_placement [expr {$placement_ok ? "clean" : "failed: $message"}]"

# Every signal pin of both copies must land on a routing track of its layer.
set off_track {}
set checked 0
foreach name {u_left u_right} {
  set inst [$block findInst $name]
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  set location [$inst getLocation]
  $transform setOffset [odb::Point [lindex $location 0] [lindex $location 1]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "VERTICAL"} {
          set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
          set tracks [$grid getGridX]
        } else {
          set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
          set tracks [$grid getGridY]
        }
        incr checked
        if {$centre ni $tracks} { lappend off_track "$name/[$mterm getName]" }
      }
    }
  }
}
result [expr {$checked > 0 && ![llength $off_track]}] \
  "$checked pin shapes of both copies, [llength $off_track] off their tracks[listed off $off_track]"
foreach name {u_left u_right} {
  set inst [$block findInst $name]
  puts [format "note  %s %s at %.3f %.3f um" $name [$inst getOrient] \
    [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]
}

puts "handoff lef: $failures failed"
exit [expr {$failures > 0}]
