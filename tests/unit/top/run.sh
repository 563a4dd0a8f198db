#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/top/unit}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
bench=$root/tests/unit/top
rtl=$root/rtl
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
mkdir -p "$build"

status=0

# BUILD AND RUN
# run NAME TOP FILES...: builds TOP from FILES in its own directory and runs it.
run() {
  name=$1
  top=$2
  shift 2
  dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       --top-module "$top" --Mdir "$dir/obj" -o sim "$@" > "$dir/build.log" 2>&1; then
    echo "BUILD FAILED" > "$dir/run.log"
    return 0
  fi
  "$dir/obj/sim" > "$dir/run.log" 2>&1 || true
}

passed() {
  grep -q '^PASS' "$build/$1/run.log" && ! grep -q '^ERROR' "$build/$1/run.log"
}

check() {
  if passed "$1"; then
    echo "PASS $1"
    grep -vE '^(PASS|-)' "$build/$1/run.log" | sed 's/^/  /'
  else
    echo "FAIL $1 (see $build/$1)"
    grep -E 'ERROR|FAIL|BUILD' "$build/$1/run.log" | head -10
    status=1
  fi
}

# mutate NAME FILE FROM TO: writes a copy of FILE with FROM replaced by TO.
mutate() {
  out=$build/mutants/$1.sv
  mkdir -p "$build/mutants"
  python3 - "$2" "$3" "$4" "$out" <<'EOF'
import sys
source, old, new, out = sys.argv[1:]
text = open(source).read()
if old not in text:
    sys.exit("mutation text not found in " + source)
open(out, "w").write(text.replace(old, new))
EOF
  echo "$out"
}

# expect_fail NAME: the bench must report a failure on the mutant.
expect_fail() {
  if grep -q '^BUILD FAILED' "$build/$1/run.log"; then
    echo "MISSED $1: the broken copy did not build"
    status=1
  elif passed "$1"; then
    echo "MISSED $1: the bench passed a broken design"
    status=1
  else
    echo "CAUGHT $1: $(grep -m1 'ERROR' "$build/$1/run.log")"
  fi
}

common="$cells $rtl/common/sdd_clock_gate.sv $rtl/common/sdd_sync2.sv $rtl/common/sdd_reset_sync.sv"
splitter="$common $rtl/top/sdd_skid_buffer.sv $rtl/top/sdd_stream_splitter.sv"
ahb="$common $rtl/top/sdd_ahb_front.sv $rtl/top/sdd_ahb_regs.sv"
bist=$common

run splitter tb_stream_splitter $splitter "$bench/tb_stream_splitter.sv"
check splitter
run ahb tb_ahb_regs $ahb "$bench/tb_ahb_regs.sv"
check ahb
run bist_tap tb_bist_tap $bist "$rtl/top/sdd_bist_controller.sv" "$rtl/top/sdd_tap.sv" \
    "$rtl/top/sdd_tck_crossing.sv" "$bench/tb_bist_tap.sv"
check bist_tap
run tck_crossing tb_tck_crossing $common "$rtl/top/sdd_tck_crossing.sv" "$bench/tb_tck_crossing.sv"
check tck_crossing
run top tb_top $cells $rtl/common/*.sv $rtl/top/*.sv "$bench/stub_lane.sv" "$bench/tb_top.sv"
check top
sram=$kit/sg13g2_sram/verilog
run top_lanes tb_top_lanes +define+FUNCTIONAL "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    $cells $rtl/common/*.sv $rtl/lane/*.sv $rtl/top/*.sv "$bench/tb_top_lanes.sv"
check top_lanes

# BROKEN COPIES
m=$(mutate release_always "$rtl/top/sdd_stream_splitter.sv" \
    "assign release_last     = !queue_full && ((lane3_pending == 2'd0) || lane3_waits_last);" \
    "assign release_last     = 1'b1;")
run mutant_release_always tb_stream_splitter $common "$rtl/top/sdd_skid_buffer.sv" "$m" "$bench/tb_stream_splitter.sv"
expect_fail mutant_release_always

m=$(mutate release_direct_only "$rtl/top/sdd_stream_splitter.sv" \
    "((lane3_pending == 2'd0) || lane3_waits_last)" "lane3_waits_last")
run mutant_release_direct_only tb_stream_splitter $common "$rtl/top/sdd_skid_buffer.sv" "$m" "$bench/tb_stream_splitter.sv"
expect_fail mutant_release_direct_only

m=$(mutate lane3_during_halt "$rtl/top/sdd_stream_splitter.sv" \
    "    end else if (!halt) begin
      lane3_band_streaming" "    end else begin
      lane3_band_streaming")
run mutant_lane3_during_halt tb_stream_splitter $common "$rtl/top/sdd_skid_buffer.sv" "$m" "$bench/tb_stream_splitter.sv"
expect_fail mutant_lane3_during_halt

m=$(mutate last_beat_in_abort "$rtl/top/sdd_stream_splitter.sv" \
    "band_last_beat <= band_last_accept && !abort_inspection;" "band_last_beat <= band_last_accept;")
run mutant_last_beat_in_abort tb_stream_splitter $common "$rtl/top/sdd_skid_buffer.sv" "$m" "$bench/tb_stream_splitter.sv"
expect_fail mutant_last_beat_in_abort

m=$(mutate ready_in_reset "$rtl/top/sdd_ahb_front.sv" \
    "assign hreadyout = !error_first && !(data_active && !core_ready);" \
    "assign hreadyout = !error_first;")
run mutant_ready_in_reset tb_ahb_regs $common "$m" "$rtl/top/sdd_ahb_regs.sv" \
    "$bench/tb_ahb_regs.sv"
expect_fail mutant_ready_in_reset

m=$(mutate clear_wins "$rtl/top/sdd_ahb_regs.sv" \
    "status <= (status & ~status_clear) | status_set;" \
    "status <= (status | status_set) & ~status_clear;")
run mutant_clear_wins tb_ahb_regs $common "$rtl/top/sdd_ahb_front.sv" "$m" \
    "$bench/tb_ahb_regs.sv"
expect_fail mutant_clear_wins

m=$(mutate short_drain "$rtl/top/sdd_bist_controller.sv" \
    "localparam logic [2:0] DRAIN_LAST   = 3'd4;" "localparam logic [2:0] DRAIN_LAST   = 3'd2;")
run mutant_short_drain tb_bist_tap $bist "$m" "$rtl/top/sdd_tap.sv" "$rtl/top/sdd_tck_crossing.sv" \
    "$bench/tb_bist_tap.sv"
expect_fail mutant_short_drain

m=$(mutate abort_withdraws "$rtl/top/sdd_record_scheduler.sv" \
    "      if (!m_rec_tvalid || m_rec_tready) begin" "      if (1'b1) begin")
run mutant_abort_withdraws tb_top $cells $rtl/common/*.sv $(ls $rtl/top/*.sv | grep -v sdd_record_scheduler) "$m" \
    "$bench/stub_lane.sv" "$bench/tb_top.sv"
expect_fail mutant_abort_withdraws

# The crossing has no trst_n, so the broken copy is the bench's hookup, as a top that wired it in.
m=$(mutate crossing_on_trst "$bench/tb_bist_tap.sv" \
    ".tck_rst_n (rst_tck_n)," ".tck_rst_n (rst_tck_n && trst_n),")
run mutant_crossing_on_trst tb_bist_tap $bist "$rtl/top/sdd_bist_controller.sv" "$rtl/top/sdd_tap.sv" \
    "$rtl/top/sdd_tck_crossing.sv" "$m"
expect_fail mutant_crossing_on_trst

exit $status
