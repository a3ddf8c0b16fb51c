# Clock arrival at the port registers, the reference of the hand-off's port budgets (ps)

# Clock pins of the clock's registers that the input ports' paths end at and the
# output ports' paths start from. Clock gates and macros are left out.
proc port_registers {clock inputs outputs} {
  set found {}
  if {[llength $inputs]} {
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend found [get_property $end endpoint]
    }
  }
  if {[llength $outputs]} {
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 100 -unique_paths_to_endpoint] {
      lappend found [get_property $end startpoint]
    }
  }

  set registers [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set registers [get_full_name [$pin instance]] $pin
  }
  set pins [dict create]
  foreach pin $found {
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $name]} {
      dict set pins $name [dict get $registers $name]
    }
  }
  return [dict values $pins]
}

# Mean early and late arrival of the clock's rising edge at the pins
proc clock_arrival {clock pins} {
  if {![llength $pins]} {
    error "port reference: no register of $clock on a port path"
  }
  set early 0.0
  set late 0.0
  foreach pin $pins {
    sta::with_output_to_variable text { report_arrival -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> pin_early pin_late]} {
      error "port reference: no rising $clock arrival at [get_full_name $pin]:\n$text"
    }
    set early [expr {$early + $pin_early}]
    set late [expr {$late + $pin_late}]
  }
  return [list [expr {$early / [llength $pins]}] [expr {$late / [llength $pins]}]]
}

# {clock {registers N early E late L}} for the ports of each clock, given as
# {clock {inputs outputs}}
proc port_reference {ports} {
  if {[llength [sta::corners]] != 1} {
    error "port reference: one corner a session, not [llength [sta::corners]]"
  }
  set reference [dict create]
  dict for {clock sides} $ports {
    set pins [port_registers $clock {*}$sides]
    lassign [clock_arrival $clock $pins] early late
    dict set reference $clock [dict create registers [llength $pins] early $early late $late]
  }
  return $reference
}

# The words of a set_input_delay or set_output_delay call, as
# {clock sides options delay objects reference_pin}
proc port_delay_words {words} {
  set clock ""
  set reference_pin ""
  set sides {}
  set options {}
  set values {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -clock { set clock [lindex $words [incr i]] }
      -reference_pin { set reference_pin [lindex $words [incr i]] }
      -min - -max { lappend sides [string range $word 1 end] }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend options $word
        } else {
          lappend values $word
        }
      }
    }
  }
  if {$clock eq "" || [llength $values] != 2} {
    error "port reference: a port delay needs a clock, one delay and its ports: $words"
  }
  if {[sta::is_object $clock]} {
    set clock [get_name $clock]
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  return [list $clock $sides $options {*}$values $reference_pin]
}

# {clock {inputs outputs}} of the calls, given as {command words ...}
proc ports_by_clock {delays} {
  set ports [dict create]
  foreach {command words} $delays {
    lassign [port_delay_words $words] clock sides options delay objects
    if {![dict exists $ports $clock]} {
      dict set ports $clock {{} {}}
    }
    set side [expr {$command eq "set_input_delay" ? 0 : 1}]
    set lists [dict get $ports $clock]
    lset lists $side [concat [lindex $lists $side] $objects]
    dict set ports $clock $lists
  }
  return $ports
}

# Runs the script with every set_input_delay and set_output_delay recorded, and
# returns the calls as {command words ...}. With drop, the calls go on without
# their -reference_pin.
proc record_port_delays {script {reference keep}} {
  set ::recorded_port_delays {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::recorded_$command
    if {$reference eq "drop"} {
      proc ::$command {args} "
        lappend ::recorded_port_delays $command \$args
        lassign \[port_delay_words \$args\] clock sides options delay objects
        recorded_$command -clock \$clock {*}\[lmap side \$sides { string cat - \$side }\] {*}\$options \$delay \$objects
      "
    } else {
      proc ::$command {args} "
        lappend ::recorded_port_delays $command \$args
        recorded_$command {*}\$args
      "
    }
  }
  try {
    uplevel 1 $script
  } finally {
    foreach command {set_input_delay set_output_delay} {
      rename ::$command {}
      rename ::recorded_$command ::$command
    }
  }
  return $::recorded_port_delays
}

# Sets each recorded delay again, moved by its reference. A second delay on the same
# clock would be kept beside the first, with the worse of the two holding, so the
# first goes.
proc move_port_delays {delays reference} {
  foreach {command words} $delays {
    lassign [port_delay_words $words] clock sides options delay objects
    foreach side $sides {
      un$command -clock $clock -$side $objects
    }
  }
  foreach {command words} $delays {
    lassign [port_delay_words $words] clock sides options delay objects
    foreach side $sides {
      $command -clock $clock -$side {*}$options \
        [expr {$delay + [reference_offset $reference $command $clock $side]}] $objects
    }
  }
}

# The reference that a delay counts from: an input launches at the top's register,
# late for setup and early for hold, and an output is captured there, early for
# setup and late for hold.
proc reference_offset {reference command clock side} {
  if {$command eq "set_input_delay"} {
    return [dict get $reference $clock [expr {$side eq "max" ? "late" : "early"}]]
  }
  return [expr {-[dict get $reference $clock [expr {$side eq "max" ? "early" : "late"}]]}]
}

# The record lines of the reference, as the hand-off SDC carries them
proc port_reference_lines {reference corner} {
  set lines {}
  dict for {clock figures} $reference {
    lappend lines [format "# port_reference %s %s registers %d early %.4f late %.4f" \
      $clock $corner [dict get $figures registers] [dict get $figures early] [dict get $figures late]]
  }
  return $lines
}

# The reference read back from those lines: {clock {registers N early E late L}}
proc read_port_reference {file corner} {
  set source [open $file]
  set text [read $source]
  close $source
  set reference [dict create]
  foreach line [split $text \n] {
    if {[regexp {^# port_reference (\S+) (\S+) registers (\d+) early (-?[0-9.]+) late (-?[0-9.]+)$} $line \
           -> clock line_corner registers early late]} {
      if {$line_corner ne $corner} {
        error "port reference: [file tail $file] is for $line_corner, not $corner"
      }
      dict set reference $clock [dict create registers $registers early $early late $late]
    }
  }
  return $reference
}
