#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

check=check_scan
source tests/gate/gate_sim.sh

# A third argument corrupts the copied netlists to show that the check fails: swap exchanges
# the scan inputs of two top flops on chains 3 and 4, break ties the scan input of one lane
# flop on chain 7 low, gate stops the capture edge of the top's busiest clock gate while its
# enable reads high, open ties low the enable of the justified top gate with the most flops,
# close ties high the enable of the top gate with the most flops that the reverse load closes.
top_netlist=${1:-build/sdd_top/final.v}
lane_netlist=${2:-build/sdd_lane/final.v}
corruption=${3:-none}
case $corruption in
  none) work=$PWD/build/gate/scan ;;
  swap | break | gate | open | close) work=$PWD/build/gate/scan_$corruption ;;
  *) gate_fail "unknown corruption $corruption, expected swap, break, gate, open or close" ;;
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

    # The clock gate that drives the clock of a flop through the tree, or none.
    function clock_gate(module, instance,    net, steps, part, type) {
      net = pin_net[module, instance, "CLK"]
      for (steps = 0; steps < 1000; steps++) {
        if ((module, net) in alias) {
          net = alias[module, net]
          continue
        }
        if (!((module, net) in driver))
          return ""
        split(driver[module, net], part, SUBSEP)
        type = cell[module, part[1]]
        if (type ~ /^sg13g2_s?lgcp/)
          return part[1]
        if (type !~ /^sg13g2_(buf|inv|dlygate)/)
          return ""
        net = pin_net[module, part[1], "A"]
      }
      return ""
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
          element_gate[segment, listed] = clock_gate(module, instance)
          element_gated[segment, listed] = element_gate[segment, listed] != ""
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
          print "lane", chain, listed - k + 1, element["lane " chain, k], \
            (element_gated["lane " chain, k] ? element_gate["lane " chain, k] : "-") > elements_file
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
            print "top", chain, top_flops - (++position) + 1, element["top " chain, k], \
              (element_gated["top " chain, k] ? element_gate["top " chain, k] : "-") > elements_file
          }
        }

        # Positions count from scan_in. The map names each flop with its inversion to scan_out,
        # and a gated flop with its clock gate and that cell type.
        if (problem == "") {
          length_total = flops + lane_flops
          position = length_total
          for (k = 1; k <= listed; k++) {
            if (element["top " chain, k] != "LANE") {
              gate = element_gate["top " chain, k]
              printf "%d %d dut.\\%s %d %d %s %s\n", chain, position--, element["top " chain, k], \
                element_parity["top " chain, k], element_gated["top " chain, k], \
                (gate == "" ? "-" : "dut.\\" gate), (gate == "" ? "-" : cell[top, gate]) > map_file
              continue
            }
            segment = "lane " element_port["top " chain, k]
            for (j = 1; j <= lane_listed[element_port["top " chain, k]]; j++) {
              gate = element_gate[segment, j]
              printf "%d %d dut.%s.\\%s %d %d %s %s\n", chain, position--, element_lane["top " chain, k], \
                element[segment, j], (element_parity[segment, j] + element_parity["top " chain, k]) % 2, \
                element_gated[segment, j], \
                (gate == "" ? "-" : "dut." element_lane["top " chain, k] ".\\" gate), \
                (gate == "" ? "-" : cell[lane, gate]) > map_file
            }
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

# gate_stall NETLIST GATE
# Ties the enable of a clock gate high and feeds its clock input through an AND with its own
# scan enable. The gate's flops still shift, but they see no capture edge while the bench
# reads the gate as open.
gate_stall() {
  local netlist=$1
  awk -v gate="$2" '
    function bare(text) {
      gsub(/^[ \t]+|[ \t]+$/, "", text)
      sub(/^\\/, "", text)
      return text
    }
    function pin(name,    at) {
      at = index($0, "." name "(")
      if (at == 0)
        return ""
      at += length(name) + 2
      pin_at = at
      return substr($0, at, index(substr($0, at), ")") - 1)
    }
    $1 ~ /^sg13g2_/ { instance = bare($2) }
    instance == gate && $1 ~ /^sg13g2_slgcp/ && FNR != NR {
      print "wire shift_only_clock;"
      print " sg13g2_and2_1 shift_only_clock_and (.A(" clock "),"
      print "    .B(" scan_enable "),"
      print "    .X(shift_only_clock));"
    }
    instance == gate {
      if (FNR == NR) {
        if (pin("CLK") != "")
          clock = pin("CLK")
        if (pin("SCE") != "")
          scan_enable = pin("SCE")
      } else {
        if ((net = pin("GATE")) != "") {
          $0 = substr($0, 1, pin_at - 1) "1'"'"'b1" substr($0, pin_at + length(net))
          changed++
        }
        if ((net = pin("CLK")) != "") {
          $0 = substr($0, 1, pin_at - 1) "shift_only_clock" substr($0, pin_at + length(net))
          changed++
        }
      }
    }
    /;[ \t]*$/ { instance = "" }
    FNR != NR { print }
    END { if (clock == "" || scan_enable == "" || changed != 2) exit 1 }
  ' "$netlist" "$netlist" > "$netlist.corrupt" || gate_fail "could not stall clock gate $2 in $netlist"
  mv "$netlist.corrupt" "$netlist"
  echo "$check: clock gate $2 in $netlist has its enable tied high and its clock only in shift"
}

# gate_tie NETLIST GATE VALUE
# Ties the GATE input of a clock gate to 0 or 1, so that it stays closed or open at every
# capture and still passes the shift clock through SCE.
gate_tie() {
  local netlist=$1
  awk -v gate="$2" -v value="$3" '
    function bare(text) {
      gsub(/^[ \t]+|[ \t]+$/, "", text)
      sub(/^\\/, "", text)
      return text
    }
    $1 ~ /^sg13g2_/ { instance = bare($2) }
    instance == gate && (at = index($0, ".GATE(")) {
      at += 6
      net = substr($0, at, index(substr($0, at), ")") - 1)
      $0 = substr($0, 1, at - 1) "1'"'"'b" value substr($0, at + length(net))
      changed++
    }
    /;[ \t]*$/ { instance = "" }
    { print }
    END { if (changed != 1) exit 1 }
  ' "$netlist" > "$netlist.corrupt" || gate_fail "could not tie clock gate $2 in $netlist"
  mv "$netlist.corrupt" "$netlist"
  echo "$check: clock gate $2 in $netlist has its enable tied to $3"
}

pick() {
  awk -v side="$1" -v chain="$2" -v position="$3" \
    '$1 == side && $2 == chain && $3 == position {print $4}' "$work/elements.txt"
}

# The top's clock gate with the most chained flops, the first in trace order on a tie.
busiest_gate() {
  awk '$1 == "top" && $5 != "-" && ++count[$5] > most {most = count[$5]; gate = $5} END {print gate}' \
    "$work/elements.txt"
}

# The justified top gate with the most chained flops.
busiest_justified_gate() {
  awk '
    FNR == NR {
      if (sub(/^justified_name\[[0-9]+\] = "/, "")) {
        sub(/";$/, "")
        justified[$0] = 1
      }
      next
    }
    $1 == "top" && ($5 in justified) && ++count[$5] > most {most = count[$5]; gate = $5}
    END {print gate}
  ' "$work/capture_open.vh" "$work/elements.txt"
}

# The top gate with the most chained flops that the reverse load justifies closed.
busiest_reversed_gate() {
  awk '
    FNR == NR {
      if (match($0, /^reversed_name\[[0-9]+\] = "/)) {
        name = substr($0, RLENGTH + 1)
        sub(/";$/, "", name)
        number = $1
        gsub(/[^0-9]/, "", number)
        named[number] = name
      } else if (match($0, /^reversed_state\[[0-9]+\] = 0;/)) {
        number = $1
        gsub(/[^0-9]/, "", number)
        closed[named[number]] = 1
      }
      next
    }
    $1 == "top" && ($5 in closed) && ++count[$5] > most {most = count[$5]; gate = $5}
    END {print gate}
  ' "$work/capture_open.vh" "$work/elements.txt"
}

trace_status=0
scan_trace "$work/lane.v" "$work/top.v" || trace_status=$?
if [ "$corruption" = swap ] || [ "$corruption" = break ] || [ "$corruption" = gate ]; then
  [ "$trace_status" -eq 0 ] || gate_fail "the netlists do not trace before the corruption"
  case $corruption in
    swap) scan_rewire "$work/top.v" "$(pick top 3 20)" "$(pick top 4 20)" ;;
    break) scan_rewire "$work/lane.v" "$(pick lane 7 60)" "" ;;
    gate) gate_stall "$work/top.v" "$(busiest_gate)" ;;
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
  }

  # clock gate enables
  $5 == 1 {
    if (!($6 in gate_index)) {
      gate_index[$6] = gates++
      enable = $6 " .GATE"
      if ($7 ~ /^sg13g2_slgcp/)
        enable = enable " | " $6 " .SCE"
      printf "gate_enable[%d] = %s;\n", gate_index[$6], enable > work "/capture_gates.vh"
      name = $6
      sub(/^dut\./, "", name)
      gsub(/\\/, "", name)
      printf "gate_name[%d] = \"%s\";\n", gate_index[$6], name > work "/capture_map.vh"
    }
    printf "gate_index%s = %d;\n", at, gate_index[$6] > work "/capture_map.vh"
    gated_flops++
  }

  # engine idle state
  $3 ~ /^dut\.[A-Za-z_0-9]+\.\\(idle_cycles\[[0-2]\]|band_start|abort)\$/ {
    printf "preset%s = 1;\npreset_value%s = %d;\n", at, at, ($3 ~ /idle_cycles/) > work "/capture_map.vh"
    presets++
  }

  END {
    printf "gate_count = %d;\n", gates > work "/capture_map.vh"
    printf "%d %d %d\n", gated_flops, gates, presets > work "/capture_gate_count.txt"
  }' work="$work" "$work/capture_map.txt"
touch "$work/capture_gates.vh"
read -r gated_flops gate_count presets < "$work/capture_gate_count.txt"
echo "$check: $(wc -l < "$work/capture_map.txt") chained flops mapped for the captures," \
  "$gated_flops of them behind $gate_count clock gates"

# The idle load sets each lane's three idle count flops and clears its band_start and abort.
lanes=$(awk '$1 == "sdd_lane"' "$work/top.v" | wc -l)
[ "$presets" -eq $(( 5 * lanes )) ] ||
  gate_fail "found $presets of the $(( 5 * lanes )) engine idle flops of $lanes lanes on the chains"

# OPEN AND REVERSE LOADS
# The fourth load sets the flops that open as many clock gates as one load can, the fifth
# opens those that the fourth could not and closes those that it opened. The search reads
# the lane netlist too, so lane outputs are known. The bench holds these ports at the
# captures, and m_rec_tready low at the fifth.
command -v python3 > /dev/null || gate_fail "python3 is not installed"
python3 scripts/scan_open_load.py "$work/top.v" "$work/lane.v" \
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$work/capture_map.txt" "$work/capture_open.vh" \
  rst_n=1 test_mode=1 scan_en=0 m_rec_tready=1 s_range_tvalid=0 s_model_tvalid=0 hsel=0 hready=1 tck=0 \
  trst_n=0 reverse m_rec_tready=0 ||
  gate_fail "open load search failed"

# The open and close corruptions come after the search, which must see the intact enable.
if [ "$corruption" = open ] || [ "$corruption" = close ]; then
  [ "$trace_status" -eq 0 ] || gate_fail "the netlists do not trace before the corruption"
  if [ "$corruption" = open ]; then
    gate=$(busiest_justified_gate)
    value=0
  else
    gate=$(busiest_reversed_gate)
    value=1
  fi
  [ -n "$gate" ] || gate_fail "no gate for the $corruption corruption"
  gate_tie "$work/top.v" "$gate" "$value"
fi

# SIMULATION
sram_fill
gate_cell_models "$work" "$work/top.v" "$work/lane.v"
gate_build "$work" tests/gate/scan_tb.sv "$work/top.v" "$work/lane.v" "$sram_core" 1200
gate_run "$work" 7200 "SCAN CHECK PASS" 48
[ "$trace_status" -eq 0 ] || gate_fail "chain trace found problems, see $work/chains.txt"

echo "$check: pass in $(( $(date +%s) - start )) s ($top_netlist, $lane_netlist)"
