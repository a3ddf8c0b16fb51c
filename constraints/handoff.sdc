# Functional mode for the hand-off timing models (ps, fF)

# The top drives the ports with its own cells, and the model writer would add the
# driving cell of common.sdc into every arc, the clock ports included. OpenSTA can't
# unset a driving cell, so set_driving_cell does nothing while func.sdc is read.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
source constraints/func.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
