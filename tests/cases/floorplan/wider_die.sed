# The placed layout with its die one site (0.054 um) wider than the frozen box
s/^DIEAREA ( 0 0 ) ( 212976 142560 ) ;$/DIEAREA ( 0 0 ) ( 213030 142560 ) ;/
