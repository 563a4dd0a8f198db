#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

check=check_x
top_netlist=${1:-build/sdd_top/final.v}
lane_netlist=${2:-build/sdd_lane/final.v}
work=$PWD/build/gate/x_check

source tests/gate/gate_sim.sh
gate_require "$top_netlist" "$lane_netlist" $cell_models $sram_wrappers "$sram_core"
gate_identify "$top_netlist" "$lane_netlist"
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# The netlists are copied first, so that a flow run beside this one cannot change them midway.
cp "$top_netlist" "$work/top.v"
cp "$lane_netlist" "$work/lane.v"

gate_cell_models "$work" "$work/top.v" "$work/lane.v"
gate_build "$work" tests/gate/x_check_tb.v "$work/top.v" "$work/lane.v" "$sram_core" 1200
gate_run "$work" 1200 "X CHECK PASS"

echo "$check: pass in $(( $(date +%s) - start )) s ($top_netlist, $lane_netlist)"
