# SDC calls recorded and compared by what they constrain (ps)

set sdc_recorded_commands {
  create_clock set_clock_uncertainty set_clock_latency set_case_analysis set_disable_timing
  set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
}

# Runs the script with every recorded command logged as {command words ...} and run
proc record_sdc_calls {script} {
  set ::sdc_calls {}
  set wrapped {}
  foreach command $::sdc_recorded_commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::logged_$command
    proc ::$command {args} "
      lappend ::sdc_calls $command \$args
      logged_$command {*}\$args
    "
    lappend wrapped $command
  }
  try {
    uplevel 1 $script
  } finally {
    foreach command $wrapped {
      rename ::$command {}
      rename ::logged_$command ::$command
    }
  }
  return $::sdc_calls
}

# The calls of an SDC file of the block, recorded without being run, in an interpreter
# of their own. Queries go to this session's design. Files from outside the project
# (the sign-off command's SDC helpers) are not read, and at_mean_arrival gives the clock
# alone, as the helper does before the clock tree, so each port delay is its budget.
proc block_sdc_calls {file} {
  set child [interp create]
  set ::sdc_calls {}
  try {
    foreach command $::sdc_recorded_commands {
      $child alias $command block_sdc_call $command
    }
    foreach command {set_driving_cell set_load set_timing_derate set_propagated_clock} {
      $child alias $command block_sdc_ignored
    }
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
      $child alias $command $command
    }
    $child alias source block_sdc_source $child
    $child eval { proc at_mean_arrival {clock} { list -clock $clock } }
    $child eval [list source $file]
  } finally {
    interp delete $child
  }
  return $::sdc_calls
}

proc block_sdc_call {command args} {
  lappend ::sdc_calls $command $args
  return
}

proc block_sdc_ignored {args} {}

proc block_sdc_source {child file} {
  if {![string match [pwd]/* [file normalize $file]]} return
  set source [open $file]
  set text [read $source]
  close $source
  $child eval $text
}

# Names of objects, or the words themselves where they are names already
proc sdc_object_names {objects} {
  set names {}
  foreach object $objects {
    if {[sta::is_object $object]} {
      lappend names [expr {[sta::object_type $object] eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    } else {
      lappend names $object
    }
  }
  return [lsort $names]
}

# The calls as {clock {key value} delay {key value} other {key value}}. A port delay
# has the reference's offset taken off, from the reference given as read_port_reference
# returns it, or none for an empty one.
proc constraint_table {calls reference} {
  set table [dict create clock {} delay {} other {}]
  foreach {command words} $calls {
    switch -- $command {
      create_clock {
        set name ""
        set period ""
        set waveform ""
        set sources {}
        for {set i 0} {$i < [llength $words]} {incr i} {
          switch -- [lindex $words $i] {
            -name { set name [lindex $words [incr i]] }
            -period { set period [lindex $words [incr i]] }
            -waveform { set waveform [lindex $words [incr i]] }
            -add {}
            default { lappend sources {*}[lindex $words $i] }
          }
        }
        set sources [sdc_object_names $sources]
        if {$name eq ""} { set name [lindex $sources 0] }
        if {$waveform eq ""} { set waveform [list 0 [expr {$period / 2.0}]] }
        dict set table clock "$name period" $period
        dict set table clock "$name rise" [lindex $waveform 0]
        dict set table clock "$name fall" [lindex $waveform 1]
        dict set table clock "$name source" [join $sources ,]
      }
      set_input_delay - set_output_delay {
        lassign [port_delay_words $words] clock sides options delay objects
        set options [lsearch -all -inline -not -exact $options -add_delay]
        foreach side $sides {
          set value $delay
          if {[dict size $reference]} {
            if {![dict exists $reference $clock]} { error "no port_reference of $clock" }
            set value [expr {$delay - [reference_offset $reference $command $clock $side]}]
          }
          foreach port [sdc_object_names $objects] {
            dict set table delay [string trim "$command $port $clock $side $options"] $value
          }
        }
      }
      default {
        # Options that take an argument keep it as a set of names. What is left is the
        # value and the objects, one entry for each.
        set key $command
        set value ""
        set objects {}
        for {set i 0} {$i < [llength $words]} {incr i} {
          set word [lindex $words $i]
          if {[regexp {^-(from|to|through|rise_from|fall_from|rise_to|fall_to|rise_through|fall_through|group|name|comment)$} $word]} {
            append key " $word [join [sdc_object_names [lindex $words [incr i]]] ,]"
          } elseif {[string match -* $word] && ![string is double -strict $word]} {
            append key " $word"
          } elseif {$value eq "" && [string is double -strict $word]} {
            set value $word
          } else {
            lappend objects {*}$word
          }
        }
        set group [expr {$command in {set_clock_uncertainty set_clock_latency} ? "clock" : "other"}]
        if {![llength $objects]} {
          dict set table $group $key $value
        }
        foreach name [sdc_object_names $objects] {
          dict set table $group "$key $name" $value
        }
      }
    }
  }
  return $table
}

# What differs between two tables of one group: missing, extra or other values
proc table_differences {table expected} {
  set differ {}
  dict for {key value} $expected {
    if {![dict exists $table $key]} {
      lappend differ "$key missing"
      continue
    }
    set other [dict get $table $key]
    if {[string is double -strict $value] && [string is double -strict $other]} {
      if {abs($value - $other) > 0.001} { lappend differ [format "%s %.4f, not %.4f" $key $other $value] }
    } elseif {$value ne $other} {
      lappend differ "$key $other, not $value"
    }
  }
  dict for {key value} $table {
    if {![dict exists $expected $key]} { lappend differ "$key extra" }
  }
  return $differ
}
