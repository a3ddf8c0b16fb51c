# CI's checks of the stitched placement: constraints, macros and supplies

source flow/open.tcl
open_stage 3_3_scan_stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Unconstrained endpoints and inputs. The reset pins are asynchronous: only their
# set_max_delay bounds them, up to the first stage of each reset synchronizer.
set async_inputs {core_rst_n hresetn}
with_output_to_variable setup { check_setup -verbose }
set section ""
foreach line [split $setup \n] {
  if {[regexp {^Warning: There are [0-9]+ (.*)\.$} $line -> section]} continue
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  switch -glob -- $section {
    "input ports missing set_input_delay" {
      if {$name ni $async_inputs} { lappend failures "input without delay: $name" }
    }
    "unconstrained endpoints" {
      set allowed 0
      foreach sync $reset_sync_instances {
        if {[string match "$sync.stage_q\\\[0\\\]*" $name]} { set allowed 1 }
      }
      if {!$allowed} { lappend failures "unconstrained endpoint: $name" }
    }
    default {
      lappend failures "check_setup: $section: $name"
    }
  }
}

# Macros: placed and fixed inside the core, R0 or MY, on the manufacturing grid and
# clear of each other.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Supplies: every supply pin on its net, and each net in one piece. Cells are not on
# their rows before detailed placement, so the grid is checked as at the floorplan.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "ci check: [llength $failures] failures"
  exit 1
}
puts "ci check: constraints, macros and supplies pass"
