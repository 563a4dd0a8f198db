#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/laneio}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$build"
rm -f "$build/tb_lane.vvp"

iverilog -g2012 -DFUNCTIONAL -s tb_lane -o "$build/tb_lane.vvp" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$root/rtl/common/sdd_clock_gate.sv" \
  "$root/rtl/lane/sdd_sram_512x32.sv" \
  "$root/rtl/lane/sdd_sram_512x64.sv" \
  "$root/rtl/lane/sdd_input_receiver.sv" \
  "$root/rtl/lane/sdd_ring_writer.sv" \
  "$root/rtl/lane/sdd_band_writer.sv" \
  "$root/rtl/lane/sdd_range_port.sv" \
  "$root/rtl/lane/sdd_row_streamer.sv" \
  "$root/rtl/lane/sdd_bist_collar.sv" \
  "$root/rtl/lane/sdd_lane.sv" \
  "$root/tests/unit/lane/tb_lane_data.sv" \
  "$root/tests/unit/lane/tile_engine_stub.sv" \
  "$root/tests/unit/lane/tb_lane.sv" \
  2>&1 | grep -v -e "sorry: ifnone" -e "sorry: constant selects" || true
test -f "$build/tb_lane.vvp"

status=0
run_case() {
  name=$1
  shift
  log=$build/$name.log
  vvp -n "$build/tb_lane.vvp" "$@" > "$log" 2>&1 || true
  if grep -q '^PASS' "$log" && ! grep -qiE 'error|sorry' "$log"; then
    echo "PASS $name: $(grep '^RESULT' "$log" | cut -d: -f2-)"
  else
    echo "FAIL $name (see $log)"
    grep -iE 'error|fail|sorry' "$log" | head -20
    status=1
  fi
}

# full-rate bursts at the rated line period, one case per strap setting
run_case traffic_west   +test=traffic +lane=0 +seed=11
run_case traffic_middle +test=traffic +lane=1 +seed=12
run_case traffic_east   +test=traffic +lane=3 +seed=13

# lines every 300 cycles with gaps and run backpressure, so the buffer and the last beat stall
run_case fast_middle +test=traffic +lane=2 +seed=21 +period=300 +gaps=1 +backpressure=1 +frames=2 +stall_limit=1000000
run_case fast_east   +test=traffic +lane=3 +seed=22 +period=300 +gaps=1 +backpressure=1 +frames=2 +stall_limit=1000000

# every row held back until the lane has had time to extract it whole, at the rated and at a fast line period
run_case held_rows +test=traffic +lane=1 +seed=61 +hold_rows=200
run_case held_fast +test=traffic +lane=3 +seed=62 +hold_rows=200 +period=300 +gaps=1 +frames=2 +stall_limit=1000000

# lead limits and frame errors
run_case lead_4      +test=traffic +lane=1 +seed=31 +lead=4 +frames=2
run_case lead_12     +test=traffic +lane=0 +seed=32 +lead=12 +frames=2
run_case lead_3      +test=traffic +lane=1 +seed=33 +lead=3 +frames=2
run_case lead_13     +test=traffic +lane=3 +seed=34 +lead=13 +frames=2
run_case frame_error +test=traffic +lane=2 +seed=35 +frame_errors=1 +frames=2

# abort and reset in mid-traffic, then a clean restart
run_case abort_lines  +test=interrupt +lane=1 +seed=41 +abort_at=5000
run_case abort_runs   +test=interrupt +lane=0 +seed=42 +abort_after_runs=30 +backpressure=1
run_case reset_middle +test=interrupt +lane=3 +seed=43 +reset_at=15000

# BIST steps, fail bits and their timing, then traffic again
run_case bist +test=bist +lane=2 +seed=51

exit $status
