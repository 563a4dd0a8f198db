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
# The kit's scan flops state their clock-to-output paths only under SCE high or as ifnone
# paths, and Icarus drops ifnone edge paths. With SCE low a scan flop then switches with
# no delay at all, and a flop deeper in the clock tree takes its new value. The work copy
# states those paths without a condition, as the kit's other flops do.
# gate_cell_models WORK
gate_cell_models() {
  local work=$1
  awk '
    /^module/ {
      scan = ($2 ~ /^sg13g2_sdf/)
      delete seen
    }
    scan && /^[ \t]*(if[ \t]*\(.*\)|ifnone)[ \t]*$/ {
      held = $0
      next
    }
    held != "" {
      if ($0 ~ /edge CLK =>/) {
        path = $0
        sub(/^[ \t]+/, "", path)
        if (!(path in seen))
          print "\t\t" path
        seen[path] = 1
      } else {
        print held
        print
      }
      held = ""
      next
    }
    { print }
  ' "$kit_cells" > "$work/sg13g2_stdcell.v"
  cell_models="$work/sg13g2_stdcell.v $kit_primitives"
}

# FLOP DELAYS
# Even so, every flop switches Q in the same time step as its clock, so a flop behind
# a clock gate or tree buffer takes the new value of a flop ahead of it. Each flop
# gets 0.1 ns from clock to Q by an SDF file per cell type, annotated one instance
# at a time because Icarus splits an SDF instance name at every dot, escaped or not.
# gate_flop_delays WORK BENCH TOP_NETLIST LANE_NETLIST
gate_flop_delays() {
  local work=$1 bench=$2 top_netlist=$3 lane_netlist=$4
  local cell lane outputs
  gate_cell_models "$work"

  awk '$1 ~ /^sg13g2_s?df/ {print $1}' "$top_netlist" "$lane_netlist" | sort -u > "$work/flop_cells.txt"
  [ -s "$work/flop_cells.txt" ] || gate_fail "no flip-flop found in the netlists"

  while read -r cell; do
    outputs=$(awk -v cell="$cell" '
      $1 == "module" { inside = ($2 == cell) }
      inside && /posedge CLK => \(Q :/ { print "Q" }
      inside && /posedge CLK => \(Q_N :/ { print "Q_N" }' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    [ -n "$outputs" ] || gate_fail "no clock-to-output path for $cell in the kit model"
    {
      echo "(DELAYFILE (SDFVERSION \"3.0\") (TIMESCALE 1ns)"
      echo " (CELL (CELLTYPE \"$cell\") (INSTANCE)"
      echo "  (DELAY (ABSOLUTE"
      for output in $outputs; do
        echo "   (IOPATH (posedge CLK) $output (0.1:0.1:0.1) (0.1:0.1:0.1))"
      done
      echo "))))"
    } > "$work/$cell.sdf"
  done < "$work/flop_cells.txt"

  {
    awk -v scope="$bench.dut" -v work="$work" \
      '$1 ~ /^sg13g2_s?df/ {printf "$sdf_annotate(\"%s/%s.sdf\", %s.%s );\n", work, $1, scope, $2}' \
      "$top_netlist"
    for lane in $(awk '$1 == "sdd_lane" {print $2}' "$top_netlist"); do
      awk -v scope="$bench.dut.$lane" -v work="$work" \
        '$1 ~ /^sg13g2_s?df/ {printf "$sdf_annotate(\"%s/%s.sdf\", %s.%s );\n", work, $1, scope, $2}' \
        "$lane_netlist"
    done
  } > "$work/flop_delays.vh"
  echo "$check: $(wc -l < "$work/flop_delays.vh") flops get a clock-to-output delay"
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
    while read -r cell; do
      echo "    \$sdf_annotate(\"$work/$cell.sdf\", flop_check.u_$cell);"
    done < "$work/flop_cells.txt"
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
  grep -v "^SDF INFO" "$check_dir/run.log" | grep -v "finish called" | head -n 8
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

# gate_run WORK SECONDS PASS_LINE
gate_run() {
  local work=$1 seconds=$2 pass_line=$3
  local status=0
  timeout "$seconds" vvp -n "$work/sim.vvp" > "$work/run.log" 2>&1 || status=$?
  grep -v "^SDF INFO" "$work/run.log" | tail -n 40 || true
  [ "$status" -eq 124 ] && gate_fail "simulation timed out after $seconds s"
  [ "$status" -ne 0 ] && gate_fail "simulation ended with status $status"
  grep -q "SDF ERROR\|SDF WARNING" "$work/run.log" && gate_fail "flop delays not annotated, see $work/run.log"
  [ "$(grep -v '\$finish called' "$work/run.log" | tail -n 1)" = "$pass_line" ] || gate_fail "no $pass_line"
  return 0
}
