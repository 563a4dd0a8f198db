#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

check=check_scan
source tests/gate/gate_sim.sh

# A third argument corrupts the copied netlists to show that the check fails: swap exchanges
# the scan inputs of two top flops on chains 3 and 4, break ties the scan input of one lane
# flop on chain 7 low.
top_netlist=${1:-build/sdd_top/final.v}
lane_netlist=${2:-build/sdd_lane/final.v}
corruption=${3:-none}
case $corruption in
  none) work=$PWD/build/gate/scan ;;
  swap | break) work=$PWD/build/gate/scan_$corruption ;;
  *) gate_fail "unknown corruption $corruption, expected swap or break" ;;
esac

gate_require "$top_netlist" "$lane_netlist" $cell_models $sram_wrappers "$sram_core"
gate_identify "$top_netlist" "$lane_netlist"
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# The netlists are copied first, so that a flow run beside this one cannot change them midway.
cp "$top_netlist" "$work/top.v"
cp "$lane_netlist" "$work/lane.v"

# CHAIN TRACE
# Each chain is followed backwards from scan_out through scan inputs, lockup latches,
# buffers and inverters, and through the lane instances, to a scan_in port.
# scan_trace LANE_NETLIST TOP_NETLIST
scan_trace() {
  awk -v work="$work" '
    function bare(text) {
      gsub(/^[ \t]+|[ \t]+$/, "", text)
      sub(/^\\/, "", text)
      return text
    }

    function connect(module, instance, pin, value,    count, element, k, width) {
      value = bare(value)
      if (value ~ /^\{/) {
        gsub(/[{}]/, "", value)
        count = split(value, element, ",")
        for (k = 1; k <= count; k++)
          bind(module, instance, pin "[" count - k "]", bare(element[k]))
      } else if ((cell[module, instance], pin) in port_width) {
        width = port_width[cell[module, instance], pin]
        for (k = 0; k < width; k++)
          bind(module, instance, pin "[" k "]", value "[" k "]")
      } else {
        bind(module, instance, pin, value)
      }
    }

    function bind(module, instance, pin, net,    base) {
      pin_net[module, instance, pin] = net
      base = pin
      sub(/\[.*$/, "", base)
      if (pin ~ /^(Q|Q_N|X|Y|GCLK|L_HI|L_LO)$/ || (cell[module, instance], base) in port_output)
        driver[module, net] = instance SUBSEP pin
    }

    function statement(text,    word, instance, pin, value, close_at, k, width) {
      if (match(text, /^[ \t]*module[ \t]+[A-Za-z_0-9]+/)) {
        module = text
        sub(/^[ \t]*module[ \t]+/, "", module)
        sub(/[^A-Za-z_0-9].*$/, "", module)
        modules[module] = 1
        order[++module_count] = module
        return
      }
      if (text ~ /^[ \t]*(input|output)[ \t]/) {
        width = 1
        if (text ~ /\[[0-9]+:0\]/) {
          width = text
          sub(/^[^\[]*\[/, "", width)
          sub(/:.*$/, "", width)
          width = width + 1
        }
        pin = text
        sub(/[ \t]*;[ \t]*$/, "", pin)
        sub(/^.*[ \t\]]/, "", pin)
        port_width[module, pin] = width
        if (text ~ /^[ \t]*output/)
          port_output[module, pin] = 1
        for (k = 0; k < width; k++)
          port[module, (width > 1 ? pin "[" k "]" : pin)] = 1
        return
      }
      if (text ~ /^[ \t]*assign[ \t]/) {
        sub(/^[ \t]*assign[ \t]+/, "", text)
        sub(/;[ \t]*$/, "", text)
        split(text, word, "=")
        alias[module, bare(word[1])] = bare(word[2])
        return
      }
      if (text !~ /^[ \t]*(sg13g2_|RM_|sdd_)/)
        return

      sub(/^[ \t]+/, "", text)
      word[1] = text
      sub(/[ \t].*$/, "", word[1])
      text = substr(text, length(word[1]) + 1)
      sub(/^[ \t]+/, "", text)
      if (substr(text, 1, 1) == "\\") {
        instance = substr(text, 2)
        sub(/[ \t].*$/, "", instance)
        text = substr(text, length(instance) + 2)
      } else {
        instance = text
        sub(/[ \t(].*$/, "", instance)
        text = substr(text, length(instance) + 1)
      }
      cell[module, instance] = word[1]
      instances[module, ++instance_count[module]] = instance
      sub(/^[ \t]*\(/, "", text)
      while (match(text, /^[ \t,]*\.[A-Za-z_0-9]+[ \t]*\(/)) {
        pin = substr(text, 1, RLENGTH - 1)
        sub(/^[ \t,]*\./, "", pin)
        sub(/[ \t]+$/, "", pin)
        text = substr(text, RLENGTH + 1)
        close_at = index(text, ")")
        value = substr(text, 1, close_at - 1)
        text = substr(text, close_at + 1)
        connect(module, instance, pin, value)
      }
    }

    # Whether the clock of a flop comes through a clock gate.
    function gated(module, instance,    net, steps, part, type) {
      net = pin_net[module, instance, "CLK"]
      for (steps = 0; steps < 1000; steps++) {
        if ((module, net) in alias) {
          net = alias[module, net]
          continue
        }
        if (!((module, net) in driver))
          return 0
        split(driver[module, net], part, SUBSEP)
        type = cell[module, part[1]]
        if (type ~ /^sg13g2_slgcp/)
          return 1
        if (type !~ /^sg13g2_(buf|inv|dlygate)/)
          return 0
        net = pin_net[module, part[1], "A"]
      }
      return 0
    }

    # Follows one segment of MODULE backwards from NET. Lane crossings use the lane results.
    function follow(module, net, segment,    steps, part, instance, pin, type, lane_port, k) {
      flops = 0
      lockups = 0
      inverted = 0
      problem = ""
      reached = ""
      listed = 0
      for (steps = 0; steps < 100000; steps++) {
        if (net ~ /^scan_in\[[0-9]+\]$/ && (module, net) in port) {
          reached = net
          sub(/^scan_in\[/, "", reached)
          sub(/\]$/, "", reached)
          return
        }
        if (net ~ /^[0-9]*'"'"'[bh]/) {
          problem = "tied to " net
          return
        }
        if ((module, net) in alias) {
          net = alias[module, net]
          continue
        }
        if (!((module, net) in driver)) {
          problem = "net " net " has no driver"
          return
        }
        split(driver[module, net], part, SUBSEP)
        instance = part[1]
        pin = part[2]
        type = cell[module, instance]
        if (type ~ /^sg13g2_sdf/) {
          flops++
          chained[module, instance] = 1
          if (pin == "Q_N")
            inverted = 1 - inverted
          element[segment, ++listed] = instance
          element_parity[segment, listed] = inverted
          element_gated[segment, listed] = gated(module, instance)
          net = pin_net[module, instance, "SCD"]
        } else if (type ~ /^sg13g2_dll/) {
          lockups++
          net = pin_net[module, instance, "D"]
        } else if (type ~ /^sg13g2_(buf|dlygate)/) {
          net = pin_net[module, instance, "A"]
        } else if (type ~ /^sg13g2_inv/) {
          inverted = 1 - inverted
          net = pin_net[module, instance, "A"]
        } else if (type == lane) {
          lane_port = pin
          sub(/^scan_out\[/, "", lane_port)
          sub(/\]$/, "", lane_port)
          if (pin !~ /^scan_out\[/ || lane_problem[lane_port] != "") {
            problem = "lane " instance " " pin " " lane_problem[lane_port]
            return
          }
          lane_flops += lane_length[lane_port]
          lockups += lane_lockups[lane_port]
          element[segment, ++listed] = "LANE"
          element_lane[segment, listed] = instance
          element_port[segment, listed] = lane_port
          element_parity[segment, listed] = inverted
          inverted = (inverted + lane_inverted[lane_port]) % 2
          net = pin_net[module, instance, "scan_in[" lane_reached[lane_port] "]"]
        } else {
          problem = "reaches " type " " instance " pin " pin
          return
        }
      }
      problem = "no scan_in within 100000 steps, the chain loops"
    }

    {
      text = text " " $0
      if ($0 !~ /;[ \t]*$/ && $0 !~ /^[ \t]*endmodule/)
        next
      statement(text)
      text = ""
    }

    END {
      lane = order[1]
      top = order[2]
      elements_file = work "/elements.txt"
      chains_file = work "/chains.txt"
      lengths_file = work "/scan_lengths.vh"
      map_file = work "/capture_map.txt"
      if (lane == "" || top == "") {
        print "scan trace: expected the lane and the top module" > "/dev/stderr"
        exit 1
      }

      # LANE SEGMENTS
      for (chain = 0; chain < 32; chain++) {
        follow(lane, "scan_out[" chain "]", "lane " chain)
        lane_length[chain] = flops
        lane_lockups[chain] = lockups
        lane_inverted[chain] = inverted
        lane_problem[chain] = problem
        lane_reached[chain] = reached
        lane_listed[chain] = listed
        for (k = 1; k <= listed; k++)
          print "lane", chain, listed - k + 1, element["lane " chain, k] > elements_file
      }

      # WHOLE CHAINS
      printf "%-6s %7s %5s %5s %8s %8s  %s\n", "chain", "length", "lane", "top", "lockups", "inverted", \
        "trace" > chains_file
      for (chain = 0; chain < 32; chain++) {
        lane_flops = 0
        follow(top, "scan_out[" chain "]", "top " chain)
        if (problem == "" && reached != chain)
          problem = "ends at scan_in[" reached "]"
        top_flops = 0
        for (k = 1; k <= listed; k++)
          if (element["top " chain, k] != "LANE")
            top_flops++
        position = 0
        for (k = 1; k <= listed; k++) {
          if (element["top " chain, k] != "LANE") {
            print "top", chain, top_flops - (++position) + 1, element["top " chain, k] > elements_file
          }
        }

        # Positions count from scan_in. The map names each flop with its inversion to scan_out.
        if (problem == "") {
          length_total = flops + lane_flops
          position = length_total
          for (k = 1; k <= listed; k++) {
            if (element["top " chain, k] != "LANE") {
              printf "%d %d dut.\\%s %d %d\n", chain, position--, element["top " chain, k], \
                element_parity["top " chain, k], element_gated["top " chain, k] > map_file
              continue
            }
            segment = "lane " element_port["top " chain, k]
            for (j = 1; j <= lane_listed[element_port["top " chain, k]]; j++)
              printf "%d %d dut.%s.\\%s %d %d\n", chain, position--, element_lane["top " chain, k], \
                element[segment, j], (element_parity[segment, j] + element_parity["top " chain, k]) % 2, \
                element_gated[segment, j] > map_file
          }
        }
        printf "%-6d %7d %5d %5d %8d %8d  %s\n", chain, flops + lane_flops, lane_flops, flops, lockups, \
          inverted, (problem == "" ? "ok" : problem) > chains_file
        printf "traced_length[%d] = %d;\n", chain, (problem == "" ? flops + lane_flops : 0) > lengths_file
        printf "traced_inverted[%d] = %d;\n", chain, inverted > lengths_file
        if (problem != "")
          problems++
      }

      # FLOPS OFF THE CHAINS
      for (side = 1; side <= 2; side++) {
        module = order[side]
        off = 0
        for (k = 1; k <= instance_count[module]; k++) {
          instance = instances[module, k]
          if (cell[module, instance] ~ /^sg13g2_sdf/ && !((module, instance) in chained))
            off++
        }
        printf "%s: scan flops off the chains: %d\n", module, off > chains_file
      }
      exit (problems > 0)
    }
  ' "$1" "$2"
}

# SRAM FILL
# The macros are not on the chains, so the bench gives them known contents before the
# capture. Otherwise every flop behind a macro output captures X.
sram_fill() {
  local lane
  for lane in $(awk '$1 == "sdd_lane" {print $2}' "$work/top.v"); do
    awk -v lane="$lane" '
      $1 ~ /^RM_IHPSG13_1P_512x(32|64)_/ {
        data = ($1 ~ /512x64/) ? "{$urandom, $urandom}" : "$urandom"
        core = "dut." lane "." $2 " .i_SRAM_1P_behavioral_bm_bist"
        printf "for (address = 0; address < 512; address++)\n  %s.memory[address] = %s;\n", core, data
        printf "%s.dr_r = %s;\n", core, data
      }' "$work/lane.v"
  done > "$work/sram_fill.vh"
  [ -s "$work/sram_fill.vh" ] || gate_fail "no SRAM macro found in $work/lane.v"
}

# CORRUPTION
# scan_rewire NETLIST INSTANCE_A INSTANCE_B
# Exchanges the SCD nets of two flops, or ties the first one low when the second is empty.
scan_rewire() {
  local netlist=$1
  awk -v first="$2" -v second="$3" '
    function bare(text) {
      gsub(/^[ \t]+|[ \t]+$/, "", text)
      sub(/^\\/, "", text)
      return text
    }
    $1 ~ /^sg13g2_/ { instance = bare($2) }
    instance != "" && index($0, ".SCD(") {
      at = index($0, ".SCD(") + 5
      net = substr($0, at, index(substr($0, at), ")") - 1)
      if (FNR == NR) {
        scd[instance] = net
      } else if (instance == first || instance == second) {
        if (second == "")
          replacement = "1'"'"'b0"
        else
          replacement = (instance == first) ? scd[second] : scd[first]
        $0 = substr($0, 1, at - 1) replacement substr($0, at + length(net))
        changed++
      }
    }
    FNR != NR { print }
    END { if (changed != (second == "" ? 1 : 2)) exit 1 }
  ' "$netlist" "$netlist" > "$netlist.corrupt" || gate_fail "could not rewire $2 $3 in $netlist"
  mv "$netlist.corrupt" "$netlist"
  echo "$check: rewired $2 ${3:-to 0} in $netlist"
}

pick() {
  awk -v side="$1" -v chain="$2" -v position="$3" \
    '$1 == side && $2 == chain && $3 == position {print $4}' "$work/elements.txt"
}

trace_status=0
scan_trace "$work/lane.v" "$work/top.v" || trace_status=$?
if [ "$corruption" != none ]; then
  [ "$trace_status" -eq 0 ] || gate_fail "the netlists do not trace before the corruption"
  case $corruption in
    swap) scan_rewire "$work/top.v" "$(pick top 3 20)" "$(pick top 4 20)" ;;
    break) scan_rewire "$work/lane.v" "$(pick lane 7 60)" "" ;;
  esac
  trace_status=0
  scan_trace "$work/lane.v" "$work/top.v" || trace_status=$?
fi
cat "$work/chains.txt"
[ -s "$work/scan_lengths.vh" ] || gate_fail "chain trace failed"

# CAPTURE MAP
[ -s "$work/capture_map.txt" ] || gate_fail "chain trace wrote no capture map"
awk '
  {
    at = "[" $1 "][" $2 "]"
    printf "mapped%s = 1;\nparity%s = %d;\ngated%s = %d;\n", at, at, $4, at, $5 > work "/capture_map.vh"
    printf "before_d%s = %s .D;\nbefore_q%s = %s .Q;\n", at, $3, at, $3 > work "/capture_before.vh"
    printf "after_q%s = %s .Q;\n", at, $3 > work "/capture_after.vh"
  }' work="$work" "$work/capture_map.txt"
echo "$check: $(wc -l < "$work/capture_map.txt") chained flops mapped for the capture"

# SIMULATION
sram_fill
gate_cell_models "$work" "$work/top.v" "$work/lane.v"
gate_build "$work" tests/gate/scan_tb.sv "$work/top.v" "$work/lane.v" "$sram_core" 1200
gate_run "$work" 7200 "SCAN CHECK PASS"
[ "$trace_status" -eq 0 ] || gate_fail "chain trace found problems, see $work/chains.txt"

echo "$check: pass in $(( $(date +%s) - start )) s ($top_netlist, $lane_netlist)"
