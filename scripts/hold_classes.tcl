# Hold buffers of a layout by the class of the tightest hold path through each

set ::clock_tree_built 1
source flow/corners.tcl

set sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : $sdc_file}]
set report $::env(HOLD_REPORT)

# design, from a database or from a DEF with the kit's views
if {[info exists ::env(HOLD_DB)]} {
  set source $::env(HOLD_DB)
  read_db $source
} else {
  set source $::env(HOLD_DEF)
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_def $source
}
read_sdc $sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)]} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(HOLD_SPEF) }
}

set block [ord::get_db_block]
set buffers [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[regexp {^hold[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $buffers]} {
  error "no hold buffers in $source"
}

# Buffers already there at the tree stage, from its DEF
set tree_buffers [dict create]
if {[info exists ::env(HOLD_EARLIER)]} {
  set file [open $::env(HOLD_EARLIER)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*- (hold[0-9]+) } $line -> name]} { dict set tree_buffers $name 1 }
  }
  close $file
  if {![dict size $tree_buffers]} {
    error "no hold buffers in $::env(HOLD_EARLIER)"
  }
}

proc is_sram {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  return ""
}

# Kind of a path's start: a register or SRAM output, or an input port.
proc start_kind {pin} {
  if {[get_property $pin is_port]} {
    return [expr {[get_property $pin direction] eq "input" ? "port" : ""}]
  }
  set inst [get_property $pin instance]
  if {[is_sram $inst] || [get_property $inst is_sequential]} {
    return register
  }
  return ""
}

# Kind of a path's end, by the pin that checks it.
proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    return [expr {[get_property $pin direction] eq "output" ? "port" : ""}]
  }
  set inst [get_property $pin instance]
  set name [get_property [get_property $pin liberty_port] name]
  if {[is_sram $inst]} {
    return sram
  }
  set cell [get_property $inst ref_name]
  if {[string match SDFH* $cell] && $name in {D SI}} {
    return [dict get {SI scan D data} $name]
  }
  # reset synchronizers stay plain flops
  if {[string match DFFHQN* $cell] && $name eq "D"} {
    return data
  }
  if {[string match ICG* $cell] && $name eq "ENA"} {
    return gate
  }
  return ""
}

# classes in report order
set classes {sram_input scan_in port unit_internal unit_crossing}
set failures {}
set endpoints [dict create]

foreach name $buffers {
  set output [get_pins $name/Y]
  set paths [find_timing_paths -path_delay min -through $output -scenes fast]
  if {![llength $paths]} {
    lappend failures "$name: no hold path runs through it"
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set from [start_kind $start]
  set to [end_kind $end]
  if {$from eq "" || $to eq ""} {
    lappend failures "$name: unknown path kind, $start_name ([expr {$from eq "" ? "?" : $from}]) -> $end_name ([expr {$to eq "" ? "?" : $to}])"
    continue
  }

  if {$to eq "sram"} {
    set class sram_input
  } elseif {$to eq "scan"} {
    set class scan_in
  } elseif {$from eq "port" || $to eq "port"} {
    set class port
  } elseif {[unit_of [get_full_name [get_property $start instance]]] eq [unit_of [get_full_name [get_property $end instance]]]} {
    set class unit_internal
  } else {
    set class unit_crossing
  }
  set launch [get_full_name [get_property $path startpoint_clock]]
  set capture [get_full_name [get_property $path endpoint_clock]]
  set key [list $class "$launch -> $capture"]

  # Clock arrival of capture after launch, and whether both share a leaf net; ports
  # have neither.
  set skew ""
  set same_leaf 0
  set capture_pin [get_property $path endpoint_clock_pin]
  if {$from eq "register" && $capture_pin ne ""} {
    set launch_pin [clock_pin_of [get_property $start instance]]
    set skew [expr {[get_property $capture_pin arrival_min_rise] - [get_property $launch_pin arrival_min_rise]}]
    set same_leaf [expr {[get_full_name [get_property $launch_pin net]] eq [get_full_name [get_property $capture_pin net]]}]
  }

  # Slack of the path with its own hold buffers taken out, wires aside
  set bare [get_property $path slack]
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$previous ne "" && [regexp {^hold[0-9]+/Y$} [get_full_name $pin]]} {
      set bare [expr {$bare - ([get_property $point arrival] - [get_property $previous arrival])}]
    }
    set previous $point
  }

  if {![info exists count($key)]} {
    set count($key) 0
    set at_tree($key) 0
    set on_leaf($key) 0
    set skews($key) {}
    set bares($key) {}
    set worst($key) ""
  }
  incr count($key)
  if {[dict exists $tree_buffers $name]} { incr at_tree($key) }
  if {![dict exists $endpoints $key $end_name]} {
    incr on_leaf($key) $same_leaf
    if {$skew ne ""} { lappend skews($key) $skew }
    lappend bares($key) $bare
  }
  set slack [get_property $path slack]
  if {$worst($key) eq "" || $slack < $worst($key)} { set worst($key) $slack }
  dict set endpoints $key $end_name 1
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  error "[llength $failures] of [llength $buffers] hold buffers could not be classified"
}

# table
set out [open $report w]
puts $out "Hold buffers of $source by the tightest hold path through each, at FF ([llength $buffers] buffers)"
puts $out ""
set format "%-14s %-22s %8s %6s %6s %10s %10s %8s %8s %8s"
puts $out [format $format class clocks buffers tree route endpoints same_leaf skew_ps bare_ps slack_ps]
set total 0
foreach class $classes {
  foreach key [lsort [array names count]] {
    if {[lindex $key 0] ne $class} continue
    set mean_skew [expr {[llength $skews($key)] ? [format %.1f [expr {[tcl::mathop::+ {*}$skews($key)] / [llength $skews($key)]}]] : "-"}]
    set mean_bare [format %.1f [expr {[tcl::mathop::+ {*}$bares($key)] / [llength $bares($key)]}]]
    if {[dict size $tree_buffers]} {
      set tree $at_tree($key)
      set route [expr {$count($key) - $at_tree($key)}]
    } else {
      lassign {- -} tree route
    }
    puts $out [format $format $class [lindex $key 1] $count($key) $tree $route [dict size [dict get $endpoints $key]] \
      $on_leaf($key) $mean_skew $mean_bare [format %.1f $worst($key)]]
    incr total $count($key)
  }
}
puts $out [format $format total "" $total "" "" "" "" "" "" ""]
puts $out ""
puts $out "tree       buffers already there after the clock tree stage"
puts $out "route      buffers added at global route"
puts $out "endpoints  distinct ends of the paths through the buffers"
puts $out "same_leaf  ends whose launching register hangs on the same clock leaf net"
puts $out "skew_ps    mean early clock arrival at the capturing register less that at the launching one"
puts $out "bare_ps    mean slack of the paths with their own hold buffers taken out"
puts $out "slack_ps   worst slack of the paths"
close $out
puts [read [open $report]]
if {$total != [llength $buffers]} {
  error "table holds $total of [llength $buffers] hold buffers"
}
