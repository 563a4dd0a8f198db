kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
kit_cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
kit_primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
cell_models="$kit_cells $kit_primitives"
sram_wrappers="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
sram_core=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

gate_fail() {
  echo "$check: $*" >&2
  exit 1
}

gate_require() {
  local tool file
  for tool in iverilog vvp timeout awk git md5sum; do
    command -v "$tool" > /dev/null || gate_fail "$tool is not installed"
  done
  for file in "$@"; do
    [ -s "$file" ] || gate_fail "missing or empty file $file"
  done
}

# RUN RECORD
# gate_identify TOP_NETLIST LANE_NETLIST
gate_identify() {
  local commit state file
  commit=$(git rev-parse --short=12 HEAD 2> /dev/null) || gate_fail "not inside a git checkout"
  state=clean
  git diff --quiet HEAD 2> /dev/null || state="with local changes"
  echo "$check: commit $commit ($state)"
  for file in "$@"; do
    echo "$check: netlist $file, md5 $(md5sum < "$file" | cut -c1-32), $(stat -c %y "$file" | cut -c1-19)"
  done
}

# CELL MODELS
# The kit's cells switch in the same time step as their inputs, so a flop behind a clock
# gate or tree buffer would take the new value of a flop ahead of it. The work copy of the
# models gives every flop 0.1 ns from clock to output. The kit's scan flops state those
# paths only under SCE high or as ifnone paths, and Icarus drops ifnone edge paths, so
# with SCE low they would still switch at once. The copy states them without a condition,
# as the kit's other flops do.
# gate_cell_models WORK TOP_NETLIST LANE_NETLIST
gate_cell_models() {
  local work=$1 top_netlist=$2 lane_netlist=$3
  awk '$1 ~ /^sg13g2_s?df/ {print $1}' "$top_netlist" "$lane_netlist" | sort -u > "$work/flop_cells.txt"
  [ -s "$work/flop_cells.txt" ] || gate_fail "no flip-flop found in the netlists"

  awk '
    /^module/ {
      flop = ($2 ~ /^sg13g2_s?df/)
      delete seen
    }
    flop && /^[ \t]*(if[ \t]*\(.*\)|ifnone)[ \t]*$/ {
      held = $0
      next
    }
    flop && /edge CLK => \(Q(_N)? :/ {
      sub(/= *\([0-9.]+, *[0-9.]+\)/, "= (0.1, 0.1)")
      path = $0
      sub(/^[ \t]+/, "", path)
      if (!(path in seen))
        print "\t\t" path
      seen[path] = 1
      held = ""
      next
    }
    held != "" {
      print held
      held = ""
    }
    { print }
  ' "$kit_cells" > "$work/sg13g2_stdcell.v"
  cell_models="$work/sg13g2_stdcell.v $kit_primitives"
  gate_flop_check "$work"
}

# Every flop type of the netlists must move Q 0.1 ns after its clock with SCE low and high.
# gate_flop_check WORK
gate_flop_check() {
  local work=$1
  local check_dir=$work/flop_check
  local cell ports
  mkdir -p "$check_dir"
  {
    echo '`timescale 1ns / 1ps'
    echo 'module flop_check;'
    echo '  reg clk = 1'"'"'b0, data = 1'"'"'b0, scan_enable = 1'"'"'b0;'
    echo '  integer errors = 0;'
    while read -r cell; do
      ports=$(awk -v cell="$cell" '$1 == "module" && $2 == cell {sub(/^[^(]*\(/, ""); sub(/\).*$/, ""); print; exit}' \
        "$kit_cells" | tr -d ' ')
      echo "  wire q_$cell;"
      echo "  integer moves_$cell = 0;"
      printf '  %s u_%s (' "$cell" "$cell"
      echo "$ports" | tr ',' '\n' | awk -v cell="$cell" '
        $0 == "Q"               { pins = pins sep ".Q(q_" cell ")" }
        $0 ~ /^(D|SCD)$/        { pins = pins sep "." $0 "(data)" }
        $0 == "SCE"             { pins = pins sep ".SCE(scan_enable)" }
        $0 == "CLK"             { pins = pins sep ".CLK(clk)" }
        $0 ~ /^(RESET_B|SET_B)$/ { pins = pins sep "." $0 "(1'"'"'b1)" }
        { sep = ", " }
        END { printf "%s);\n", pins }'
      echo "  always @(q_$cell) begin"
      echo "    moves_$cell = moves_$cell + 1;"
      echo "    if (\$realtime > 0.0 && ((\$realtime - 2.0) - 4.0 * \$floor((\$realtime - 2.0) / 4.0) < 0.099"
      echo "        || (\$realtime - 2.0) - 4.0 * \$floor((\$realtime - 2.0) / 4.0) > 0.101)) begin"
      echo "      errors = errors + 1;"
      echo "      \$display(\"$cell Q moves at %0.3f ns with SCE %b\", \$realtime, scan_enable);"
      echo "    end"
      echo "  end"
    done < "$work/flop_cells.txt"
    echo '  initial begin'
    echo '    #1 data = 1'"'"'b1;'
    echo '    #1 clk = 1'"'"'b1;'
    echo '    #2 clk = 1'"'"'b0; data = 1'"'"'b0; scan_enable = 1'"'"'b1;'
    echo '    #2 clk = 1'"'"'b1;'
    echo '    #2 clk = 1'"'"'b0;'
    while read -r cell; do
      echo "    if (moves_$cell != 2) begin"
      echo "      errors = errors + 1;"
      echo "      \$display(\"$cell Q moves %0d times, expected 2\", moves_$cell);"
      echo "    end"
    done < "$work/flop_cells.txt"
    echo '    #2 if (errors == 0) $display("FLOP CHECK PASS"); else $display("FLOP CHECK FAIL");'
    echo '    $finish;'
    echo '  end'
    echo 'endmodule'
  } > "$check_dir/flop_check.v"
  iverilog -g2012 -gspecify -o "$check_dir/flop_check.vvp" "$check_dir/flop_check.v" $cell_models \
    > "$check_dir/build.log" 2>&1 || gate_fail "flop delay check does not build, see $check_dir/build.log"
  vvp -n "$check_dir/flop_check.vvp" > "$check_dir/run.log" 2>&1 || true
  grep -v "finish called" "$check_dir/run.log" | head -n 8
  grep -q "^FLOP CHECK PASS" "$check_dir/run.log" || gate_fail "a flop type does not take its clock-to-output delay"
  echo "$check: every flop type switches 0.1 ns after its clock with SCE low and high"
}

# BUILD AND RUN
# gate_build WORK BENCH_FILE TOP_NETLIST LANE_NETLIST SRAM_CORE SECONDS
gate_build() {
  local work=$1 bench_file=$2 top_netlist=$3 lane_netlist=$4 core=$5 seconds=$6
  local status=0
  timeout "$seconds" iverilog -g2012 -gspecify -DFUNCTIONAL -I "$work" -o "$work/sim.vvp" \
    "$bench_file" "$top_netlist" "$lane_netlist" $cell_models $sram_wrappers "$core" \
    > "$work/build.log" 2>&1 || status=$?
  # The kit's cells give one "sorry" and one timing-check warning per path that Icarus skips.
  grep -v "sorry: ifnone with an edge-sensitive path\|warning: Timing checks are not supported" \
    "$work/build.log" > "$work/build_filtered.log" || true
  if [ "$status" -ne 0 ] || [ -s "$work/build_filtered.log" ]; then
    head -n 20 "$work/build_filtered.log" >&2
    [ "$status" -eq 124 ] && gate_fail "build timed out after $seconds s"
    gate_fail "build failed or warned, see $work/build.log"
  fi
}

# gate_run WORK SECONDS PASS_LINE [LINES]
gate_run() {
  local work=$1 seconds=$2 pass_line=$3 lines=${4:-40}
  local status=0
  timeout "$seconds" vvp -n "$work/sim.vvp" > "$work/run.log" 2>&1 || status=$?
  tail -n "$lines" "$work/run.log" || true
  [ "$status" -eq 124 ] && gate_fail "simulation timed out after $seconds s"
  [ "$status" -ne 0 ] && gate_fail "simulation ended with status $status"
  [ "$(grep -v '\$finish called' "$work/run.log" | tail -n 1)" = "$pass_line" ] || gate_fail "no $pass_line"
  return 0
}
