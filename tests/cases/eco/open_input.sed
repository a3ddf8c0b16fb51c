# The first copied cell of the edit list loses the net of its first input.
0,/^cell /s/^\(cell {[^}]*} [A-Za-z0-9_]* {[A-Z0-9]* \){[^}]*}/\1{-}/
