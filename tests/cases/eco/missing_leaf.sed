# The first register leaf of the edit list names a register that the database lacks.
0,/^leaf {[^}]*} register {[^}]*}/s/^\(leaf {[^}]*} register {[^}]*\)}/\1_missing}/
