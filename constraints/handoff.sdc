# Hand-off constraints of one mode at one corner a session (ps, fF)

# HANDOFF_MODE picks the block's constraints: func (the default) or shift
set handoff_mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]

# The top drives the ports with its own cells, and the model writer would add the
# driving cell of common.sdc into every arc, the clock ports included. OpenSTA can't
# unset a driving cell, so set_driving_cell does nothing while the mode's SDC is read.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}

# The port budgets count from the mean clock arrival at the port registers, measured
# at the session's corner and written as numbers, the early mean for minimum delays
# and the late one for maximum delays. The block's own SDC counts them from the one
# register nearest the mean over every register, which moves when registers are added
# anywhere, and needs the sign-off command's SDC helpers to find it.
source constraints/port_reference.tcl
set ::handoff_delays [record_port_delays [list source constraints/$handoff_mode.sdc] drop]

rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

# The tree is built, so the reference is taken on propagated clocks.
set_propagated_clock [all_clocks]
set ::port_reference [port_reference [ports_by_clock $::handoff_delays]]
move_port_delays $::handoff_delays $::port_reference
