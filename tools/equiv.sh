#!/bin/bash
# Proves a layout netlist equal to the RTL with eqcheck.
# usage: tools/equiv.sh NETLIST SYNTH_HINTS WORK_DIR
# DESIGN_TOP, RTL_FILES, SYNTH_PARAMETERS, EQUIV_THREADS and EQUIV_BUDGET_S come from make.
set -euo pipefail

netlist=$1
hints=$2
work=$3

libs=$(echo 'source flow/platform.tcl; puts [join [concat $slow_libs $macro_libs] "\n"]' | tclsh)
parameters=()
set -- $SYNTH_PARAMETERS
while [ $# -ge 2 ]; do
  parameters+=(-G "$1=$2")
  shift 2
done

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
work=$(realpath "$work")
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN_TOP" "${lib_args[@]}" "${parameters[@]}" --remove-port scan_out \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $RTL_FILES

# Scan outputs are taken off the netlist too: the port becomes an inner wire.
sed -E -e 's/^(\s*)output (\[[0-9]+:[0-9]+\] )?scan_out;/\1wire \2scan_out;/' \
  -e '/^module /,/\);/ { s/\bscan_out,\s*//; s/,\s*scan_out\b//; }' "$netlist" > "$work/net/$DESIGN_TOP.v"

cp -r "$hints" "$work/st"

# Where the reference holds x (reads past an array's end, x assignments), any value
# of the netlist may stand for it.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/ref/findings.txt"; then
  golden_x=dont_care
fi

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$DESIGN_TOP|g" -e "s|@LIBS@|$lib_list|" -e "s|@THREADS@|$EQUIV_THREADS|" \
  -e "s|@BUDGET@|$EQUIV_BUDGET_S|" -e "s|@GOLDEN_X@|$golden_x|" tools/eqcheck.yaml.in > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
