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

# reference
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN_TOP" "${lib_args[@]}" "${parameters[@]}" --remove-port scan_out \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $RTL_FILES

# The job keeps golden_x: free, so an x of the reference has to match every value.
# Unknowns that the RTL leaves are refused here with their place. "x Const" goes on
# to the proof, because the reference also writes it into mux arms that an enable
# leaves out (a case with an empty default).
if [ ! -s "$work/ref/findings.txt" ]; then
  echo "equivalence: FAIL, the reference wrote no findings"
  exit 1
fi
unknowns=$(grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/ref/findings.txt" | grep -v '^x Const ' || true)
if [ -n "$unknowns" ]; then
  echo "equivalence: FAIL, the reference holds unknowns ($(echo "$unknowns" | wc -l) findings):"
  echo "$unknowns"
  grep -E '^warning .* x ' "$work/ref/findings.txt" || true
  exit 1
fi

# Scan outputs are taken off the netlist too: the port becomes an inner wire.
sed -E -e 's/^(\s*)output (\[[0-9]+:[0-9]+\] )?scan_out;/\1wire \2scan_out;/' \
  -e '/^module /,/\);/ { s/\bscan_out,\s*//; s/,\s*scan_out\b//; }' "$netlist" > "$work/net/$DESIGN_TOP.v"

cp -r "$hints" "$work/st"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$DESIGN_TOP|g" -e "s|@LIBS@|$lib_list|" -e "s|@THREADS@|$EQUIV_THREADS|" \
  -e "s|@BUDGET@|$EQUIV_BUDGET_S|" tools/eqcheck.yaml.in > "$work/job.yaml"

# proof
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ ! -s report.json ]; then
  echo "equivalence: FAIL, exit $status and no report"
  exit 1
fi

# A point counts as proved only under an EQUIVALENT verdict with exit 0, because the
# certificate covers the whole job or nothing.
python3 - "$status" report.json <<'EOF'
import json
import sys

status = int(sys.argv[1])
with open(sys.argv[2]) as handle:
    report = json.load(handle)
points = report["designs"][0]["compare_points"]["collected"]
different = report["comparison"]["differences_found"]
verdict = report["verdict"]
relaxed = [item for item in report["assumes"] if "dont_care" in item]
passed = status == 0 and report["exit_code"] == 0 and verdict == "EQUIVALENT" and not relaxed
proved = report["comparison"]["compare_points_compared"] if passed else 0
undecided = points - proved - different
result = "pass" if passed and proved == points and points > 0 else "FAIL"
if points == 0:
    # A job stopped before it collected its compare points has counted nothing.
    print(f"equivalence: FAIL, no compare points collected, {report['resources']['wall_s']:.0f} s ({verdict}, exit {status})")
else:
    print(f"equivalence: {result}, {proved} of {points} compare points proved, {undecided} undecided, "
          f"{different} different, {report['resources']['wall_s']:.0f} s ({verdict}, exit {status})")
for item in relaxed:
    print(f"equivalence: FAIL, the job took {item}")
if result == "FAIL":
    if report["why"]:
        print(f"equivalence: {report['why']}")
    sys.exit(1)
EOF
