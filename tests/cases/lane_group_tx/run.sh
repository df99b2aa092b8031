#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the lane-group transmit unit test
# ----------------------------------------------------------------------------
set -e

: "${FLOW_HOME:?FLOW_HOME must name the flow folder that holds the ASAP7 cell models}"
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/lane_group_tx}
mkdir -p "$build"
cd "$root"

# The cell models carry specify blocks, which the simulator skips.
verilator --binary --timing -j 4 -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module tb_lane_group_tx -f tests/cases/lane_group_tx/files.f \
  --Mdir "$build" -o sim

"$build/sim" +verilator+seed+"${SEED:-1}" | tee "$build/sim.log"
grep -q "^PASS tb_lane_group_tx" "$build/sim.log"
