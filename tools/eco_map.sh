#!/bin/sh
# Maps the logic of a metal-only fix onto the spare cells' masters alone, timed by
# the patch's constraints.
# Arguments: the patch's Verilog, its SDC, the mapped netlist to write, the allowed
# masters, then the Liberty files.
set -e
patch=$1 sdc=$2 out=$3 allowed=$4
shift 4
dont_use=""
for lib in "$@"; do
  for cell in $( { case $lib in *.gz) zcat "$lib" ;; *) cat "$lib" ;; esac; } \
      | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p'); do
    case " $allowed " in *" $cell "*) ;; *) dont_use="$dont_use --dont-use $cell" ;; esac
  done
done
libs=""
for lib in "$@"; do libs="$libs --lib $lib"; done
exec gatesyn --top eco_patch $libs $dont_use --sdc "$sdc" --effort 4 --same-polarity --threads 1 -o "$out" "$patch"
