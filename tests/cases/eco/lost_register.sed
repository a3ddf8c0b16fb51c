# The patched netlist loses a register of 1.0 by name.
s/\\u_solve\.u_seq\.word\[13\]\$_SDFF_PP0_ /\\u_solve.u_seq.word_lost[13]$_SDFF_PP0_ /
