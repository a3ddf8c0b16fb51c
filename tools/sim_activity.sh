#!/bin/bash
# Builds a simulation program that writes switching activity (SAIF) from a C++ loop.
# usage: tools/sim_activity.sh TOP BUILD_DIR INCLUDE_DIR FILE...
# The program is BUILD_DIR/VTOP; SIM_THREADS comes from make.
set -euo pipefail

top=$1
build=$2
include=$3
shift 3

rm -rf "$build"
poppy verilate --cc --exe --build --timing --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j "${SIM_THREADS:-4}" --build-jobs "${SIM_THREADS:-4}" \
  --top-module "$top" --Mdir "$build" -I"$include" "$@"
