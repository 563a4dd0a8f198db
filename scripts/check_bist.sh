#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

check=check_bist
source tests/gate/gate_sim.sh

# A third argument plants the stuck cell of a fault case (tests/cases/bist_fault) in one
# macro. The check must then fail, with exactly that macro reported.
top_netlist=${1:-build/sdd_top/final.v}
lane_netlist=${2:-build/sdd_lane/final.v}
fault_case=${3:-}
work=$PWD/build/gate/bist${fault_case:+_fault}

gate_require "$top_netlist" "$lane_netlist" $cell_models $sram_wrappers "$sram_core" $fault_case
gate_identify "$top_netlist" "$lane_netlist"
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# The netlists are copied first, so that a flow run beside this one cannot change them midway.
cp "$top_netlist" "$work/top.v"
cp "$lane_netlist" "$work/lane.v"

# PLANTED FAULT
# The cell is forced at every falling clk edge, so a write of the other value never
# reaches the next read.
if [ -z "$fault_case" ]; then
  {
    echo "localparam logic [19:0] PLANTED_FAIL = 20'h0;"
    echo 'localparam string PLANTED_MACRO = "none";'
  } > "$work/bist_fault.vh"
else
  awk '
    NF == 2 { field[$1] = $2 }
    END {
      if (!("lane" in field && "macro" in field && "address" in field && "bit" in field && "value" in field) \
          || field["lane"] !~ /^[0-3]$/ || field["macro"] !~ /^[0-4]$/ || field["value"] !~ /^[01]$/ \
          || field["address"] !~ /^[0-9]+$/ || field["address"] > 511 || field["bit"] !~ /^[0-9]+$/ \
          || field["bit"] > (field["macro"] == 4 ? 63 : 31))
        exit 1
      name = field["macro"] == 4 ? "range" : "model" field["macro"]
      macro = field["macro"] == 4 ? "u_range_sram" : "u_model_sram" field["macro"]
      printf "localparam logic [19:0] PLANTED_FAIL = 20%sh%05x;\n", "'"'"'", 2 ^ (5 * field["lane"] + field["macro"])
      printf "localparam string PLANTED_MACRO = \"lane %d %s\";\n", field["lane"], name
      printf "always @(negedge clk)\n"
      printf "  dut.u_lane%d.\\%s.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[%d][%d] = 1%sb%d;\n", \
        field["lane"], macro, field["address"], field["bit"], "'"'"'", field["value"]
    }' "$fault_case" > "$work/bist_fault.vh" || gate_fail "cannot read the fault case $fault_case"
  echo "$check: planted fault from $fault_case"
  cat "$work/bist_fault.vh"
fi

gate_cell_models "$work" "$work/top.v" "$work/lane.v"
gate_build "$work" tests/gate/bist_tb.sv "$work/top.v" "$work/lane.v" "$sram_core" 1200
gate_run "$work" 3600 "BIST CHECK PASS"

echo "$check: pass in $(( $(date +%s) - start )) s ($top_netlist, $lane_netlist)"
