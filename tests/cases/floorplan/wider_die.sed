# The placed layout with its die one site (0.054 um) wider than the frozen box
s/^DIEAREA ( 0 0 ) ( 227664 151200 ) ;$/DIEAREA ( 0 0 ) ( 227718 151200 ) ;/
