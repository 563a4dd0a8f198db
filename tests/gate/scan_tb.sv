`timescale 1ns / 1ps

module scan_tb;

  localparam real SHIFT_HALF   = 20.0;
  localparam int  CHAINS       = 32;
  localparam int  RESET_CYCLES = 4;
  localparam int  MARGIN       = 64;
  localparam int  HISTORY      = 8192;
  localparam int  LONGEST      = 1024;
  localparam int  GATE_LIMIT   = 1024;
  localparam int  CAPTURES     = 5;

  // load kinds
  localparam int  EVEN = 0;
  localparam int  ONES = 1;
  localparam int  IDLE = 2;
  localparam int  OPENING = 3;
  localparam int  REVERSE = 4;

  // tally columns
  localparam int  CHANGED        = 0;
  localparam int  HELD           = 1;
  localparam int  OPEN           = 2;
  localparam int  CLOSED         = 3;
  localparam int  CAPTURE_MISSES = 4;
  localparam int  GATE_MISSES    = 5;
  localparam int  UNLOAD_MISSES  = 6;
  localparam int  UNKNOWN        = 7;
  localparam int  FLUSH_MISSES   = 8;
  localparam int  COLUMNS        = 9;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] s_range_tdata = '0;
  logic        s_range_tvalid = 1'b0;
  logic        s_range_tready;
  logic        s_range_tlast = 1'b0;
  logic        s_range_tuser = 1'b0;
  logic [31:0] s_model_tdata = '0;
  logic        s_model_tvalid = 1'b0;
  logic        s_model_tready;
  logic        s_model_tlast = 1'b0;
  logic        s_model_tuser = 1'b0;
  logic [63:0] m_rec_tdata;
  logic        m_rec_tvalid;
  logic        m_rec_tready = 1'b1;
  logic        m_rec_tlast;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = 3'd0;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;

  sdd_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_range_tdata  (s_range_tdata),
    .s_range_tvalid (s_range_tvalid),
    .s_range_tready (s_range_tready),
    .s_range_tlast  (s_range_tlast),
    .s_range_tuser  (s_range_tuser),
    .s_model_tdata  (s_model_tdata),
    .s_model_tvalid (s_model_tvalid),
    .s_model_tready (s_model_tready),
    .s_model_tlast  (s_model_tlast),
    .s_model_tuser  (s_model_tuser),
    .m_rec_tdata    (m_rec_tdata),
    .m_rec_tvalid   (m_rec_tvalid),
    .m_rec_tready   (m_rec_tready),
    .m_rec_tlast    (m_rec_tlast),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en)
  );

  // CLOCK
  // tck stays low and trst_n holds the TAP in reset, because its flops are not on the chains.
  always #(SHIFT_HALF) clk = ~clk;

  // TRACED CHAINS
  int traced_length [CHAINS];
  bit traced_inverted [CHAINS];

  // HISTORY
  // driven[c] is on scan_in at rising edge c, sampled[c] is scan_out after it.
  logic [31:0] driven [HISTORY];
  logic [31:0] sampled [HISTORY];
  int          cycle = 0;
  int          errors = 0;

  task fail(input string message);
    errors = errors + 1;
    $display("ERROR %0s", message);
  endtask

  // Inputs change and scan_out is sampled 1 ns after the falling edge, when every lockup
  // latch is open and settled.
  task shift_cycle(input logic [31:0] value);
    scan_en = 1'b1;
    scan_in = value;
    driven[cycle] = scan_in;
    @(posedge clk);
    @(negedge clk);
    #1;
    sampled[cycle] = scan_out;
    cycle = cycle + 1;
    if (cycle % 256 == 0) begin
      $display("cycle %0d", cycle);
      $fflush;
    end
  endtask

  // Each scan_in bit toggles in about one cycle of 16. The random run lengths still fix
  // every chain's length, and the lower activity cuts the simulation time.
  function automatic logic [31:0] even_step(input logic [31:0] value);
    return value ^ ($urandom & $urandom & $urandom & $urandom);
  endfunction

  task fill_macros();
    int address;
`include "sram_fill.vh"
  endtask

  // CAPTURED STATE
  // Position p of chain c holds one flop, named by the chain trace. Its D before the capture
  // edge and its Q after it are read straight from the flop.
  logic before_d [CHAINS][LONGEST+1];
  logic before_q [CHAINS][LONGEST+1];
  logic after_q  [CHAINS][LONGEST+1];
  bit   parity   [CHAINS][LONGEST+1];
  bit   gated    [CHAINS][LONGEST+1];
  bit   mapped   [CHAINS][LONGEST+1];
  bit   preset   [CHAINS][LONGEST+1];
  bit   preset_value [CHAINS][LONGEST+1];

  // CLOCK GATES
  // A gated flop names its clock gate, whose enable is GATE, or GATE | SCE on a scan gate.
  int    gate_index [CHAINS][LONGEST+1];
  logic  gate_enable [GATE_LIMIT];
  string gate_name [GATE_LIMIT];
  int    gate_count;

  // JUSTIFIED GATES
  // The open load gives the flops of many enable cones the values that raise those
  // enables whatever the other inputs are, so each gate named here must read open.
  bit    open_preset [CHAINS][LONGEST+1];
  bit    open_value [CHAINS][LONGEST+1];
  string justified_name [GATE_LIMIT];
  int    justified_count;
  bit    justified [GATE_LIMIT];
  int    justified_open;
  int    justified_found;

  // REVERSED GATES
  // The reverse load opens gates that the open load could not and closes those that it
  // opened. The bench holds m_rec_tready low at that capture, because the scheduler's
  // next gate opens only while the record port stalls.
  bit    reverse_preset [CHAINS][LONGEST+1];
  bit    reverse_value [CHAINS][LONGEST+1];
  string reversed_name [GATE_LIMIT];
  bit    reversed_state [GATE_LIMIT];
  int    reversed_count;
  bit    reversed [GATE_LIMIT];
  bit    reversed_expected [GATE_LIMIT];
  int    reversed_met;
  int    reversed_found;

  task load_map();
`include "capture_map.vh"
`include "capture_open.vh"
    for (int g = 0; g < gate_count; g++)
      for (int n = 0; n < justified_count; n++)
        if (gate_name[g] == justified_name[n]) begin
          justified[g] = 1;
          justified_found++;
        end
    for (int g = 0; g < gate_count; g++)
      for (int n = 0; n < reversed_count; n++)
        if (gate_name[g] == reversed_name[n]) begin
          reversed[g] = 1;
          reversed_expected[g] = reversed_state[n];
          reversed_found++;
        end
  endtask

  task sample_before();
`include "capture_before.vh"
  endtask

  task sample_gates();
`include "capture_gates.vh"
  endtask

  task sample_after();
`include "capture_after.vh"
  endtask

  // LOAD PATTERNS
  // The first load is the length search's own pattern. Later loads are drawn as flop values,
  // so that inversions on the scan path cannot undo a bias. A load that sets about eight
  // flops in nine raises most valid and pending flags at once and so opens clock gates that
  // an even load leaves closed. Runs of equal values stay about as long as in the first
  // load, to keep the shift activity and the run time down.
  // The idle load is even but gives the preset flops their values, the lanes' engine idle
  // state. A random load seldom closes the engine clock gate, which needs the idle count at
  // 7 with band_start and abort low.
  // The open load is even but for the flops that open the justified gates. Most top gates
  // open for one slot, entry or lane only, and random loads leave them closed.
  // The reverse load is even but for the flops that the reverse search sets.
  int load_kind [CAPTURES];
  bit level [CHAINS];

  function automatic string load_name(input int kind);
    case (kind)
      ONES:    return "ones";
      IDLE:    return "idle";
      OPENING: return "open";
      REVERSE: return "reverse";
      default: return "even";
    endcase
  endfunction

  function automatic bit next_level(input int kind, input bit value);
    int draw;
    draw = $urandom % 32;
    if (kind == ONES)
      return value ? draw != 0 : draw < 8;
    return value ^ (draw < 2);
  endfunction

  // The bit on scan_in at cycle c sits at position (capture - c) at the capture edge.
  function automatic logic [31:0] load_step(input int kind, input int capture);
    logic [31:0] value;
    int          position;
    position = capture - cycle;
    for (int line = 0; line < CHAINS; line++) begin
      level[line] = next_level(kind, level[line]);
      value[line] = level[line];
      if (position >= 1 && position <= LONGEST && mapped[line][position]) begin
        if (kind == IDLE && preset[line][position])
          value[line] = preset_value[line][position];
        if (kind == OPENING && open_preset[line][position])
          value[line] = open_value[line][position];
        if (kind == REVERSE && reverse_preset[line][position])
          value[line] = reverse_value[line][position];
        value[line] = value[line] ^ parity[line][position];
      end
      value[line] = value[line] ^ traced_inverted[line];
    end
    return value;
  endfunction

  // The flops' D and Q and the gates' enables are read 2 ns before the capture edge, and Q
  // again 1 ns after it.
  task capture_cycle_run(input int kind);
    scan_en = 1'b0;
    m_rec_tready = kind != REVERSE;
    scan_in = even_step(scan_in);
    driven[cycle] = scan_in;
    #(SHIFT_HALF - 3.0);
    sample_before();
    sample_gates();
    @(posedge clk);
    #1;
    sample_after();
    m_rec_tready = 1'b1;
    @(negedge clk);
    #1;
    sampled[cycle] = scan_out;
    cycle = cycle + 1;
  endtask

  // LENGTH SEARCH
  // The shortest length at which scan_out repeats scan_in over cycles first to last.
  function automatic int measure(input int chain, input int first, input int last);
    int  length;
    int  c;
    bit  match;
    for (length = 1; length <= (last - first + 1) / 2; length++) begin
      match = 1;
      for (c = first + length - 1; c <= last && match; c++)
        if (sampled[c][chain] !== (driven[c - length + 1][chain] ^ traced_inverted[chain]))
          match = 0;
      if (match)
        return length;
    end
    return 0;
  endfunction

  // TALLIES
  // Chain and capture figures are kept apart and summed for the report.
  int   tally [CAPTURES][CHAINS][COLUMNS];
  int   shift_unknown [CHAINS];
  int   capture_at [CAPTURES];
  int   gates_open [CAPTURES];
  int   gates_closed [CAPTURES];
  int   gates_unknown [CAPTURES];
  int   decided_open [CAPTURES];
  int   decided_closed [CAPTURES];
  int   gate_open_captures [GATE_LIMIT];
  int   gate_closed_captures [GATE_LIMIT];
  int   gate_unknown_captures [GATE_LIMIT];
  int   gate_decided_open [GATE_LIMIT];
  int   gate_decided_closed [GATE_LIMIT];
  bit   flop_decided_open [CHAINS][LONGEST+1];
  bit   flop_decided_closed [CHAINS][LONGEST+1];
  int   length [CHAINS];
  int   chain;
  int   position;
  int   gate;
  int   c;
  logic captured;
  logic enable;
  logic expected;

  // JUDGEMENT
  // Position p counts from scan_in. Before capture k it holds driven[capture_at[k] - p], and
  // its captured value leaves at cycle capture_at[k] + length - p. The bits after those are
  // the next load and must leave unchanged until the next capture, which is the current cycle.
  task judge(input int k);
    int due;
    for (gate = 0; gate < gate_count; gate++) begin
      if (gate_enable[gate] === 1'b1) begin
        gates_open[k]++;
        gate_open_captures[gate]++;
      end else if (gate_enable[gate] === 1'b0) begin
        gates_closed[k]++;
        gate_closed_captures[gate]++;
      end else begin
        gates_unknown[k]++;
        gate_unknown_captures[gate]++;
      end
      if (load_kind[k] == OPENING && justified[gate]) begin
        if (gate_enable[gate] === 1'b1)
          justified_open++;
        else
          fail($sformatf("justified gate %0s reads %b at capture %0d", gate_name[gate], gate_enable[gate], k + 1));
      end
      if (load_kind[k] == REVERSE && reversed[gate]) begin
        if (gate_enable[gate] === reversed_expected[gate])
          reversed_met++;
        else
          fail($sformatf("reversed gate %0s reads %b at capture %0d, expected %b", gate_name[gate],
                         gate_enable[gate], k + 1, reversed_expected[gate]));
      end
    end

    for (chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0)
        continue;
      due = 0;
      for (position = 1; position <= length[chain]; position++) begin
        captured = sampled[capture_at[k] + length[chain] - position][chain];
        if (captured !== 1'b0 && captured !== 1'b1)
          tally[k][chain][UNKNOWN]++;
        else if (captured !== (driven[capture_at[k] - position][chain] ^ traced_inverted[chain]))
          tally[k][chain][CHANGED]++;

        // captured values against the flops themselves
        if (position > LONGEST || !mapped[chain][position]) begin
          tally[k][chain][UNLOAD_MISSES]++;
          continue;
        end
        if (after_q[chain][position] !== 1'b0 && after_q[chain][position] !== 1'b1)
          tally[k][chain][UNKNOWN]++;
        expected = after_q[chain][position] ^ parity[chain][position];
        if (captured !== expected)
          tally[k][chain][UNLOAD_MISSES]++;

        // flops due to change
        if (!gated[chain][position] || gate_enable[gate_index[chain][position]] !== 1'b0)
          due += before_d[chain][position] !== before_q[chain][position];

        // gated flops against their gate
        if (gated[chain][position]) begin
          gate = gate_index[chain][position];
          enable = gate_enable[gate];
          if (enable === 1'b1) begin
            tally[k][chain][OPEN]++;
            if (before_d[chain][position] !== before_q[chain][position]) begin
              decided_open[k]++;
              gate_decided_open[gate]++;
              flop_decided_open[chain][position] = 1;
            end
            if (after_q[chain][position] !== before_d[chain][position])
              tally[k][chain][GATE_MISSES]++;
          end else if (enable === 1'b0) begin
            tally[k][chain][CLOSED]++;
            if (before_d[chain][position] !== before_q[chain][position]) begin
              decided_closed[k]++;
              gate_decided_closed[gate]++;
              flop_decided_closed[chain][position] = 1;
            end
            if (after_q[chain][position] !== before_q[chain][position])
              tally[k][chain][GATE_MISSES]++;
          end else begin
            tally[k][chain][GATE_MISSES]++;
          end
        end

        if (after_q[chain][position] === before_d[chain][position])
          continue;
        if (gated[chain][position] && after_q[chain][position] === before_q[chain][position])
          tally[k][chain][HELD]++;
        else
          tally[k][chain][CAPTURE_MISSES]++;
      end
      for (c = capture_at[k] + length[chain]; c < cycle; c++)
        if (sampled[c][chain] !== (driven[c - length[chain] + 1][chain] ^ traced_inverted[chain]))
          tally[k][chain][FLUSH_MISSES]++;
      // A chain may capture no change when its flops sit behind closed gates or their D equal
      // their Q, as every lane flop does at the idle load on some chains.
      if (tally[k][chain][CHANGED] == 0 && due > 0)
        fail($sformatf("chain %0d captured no change at capture %0d", chain, k + 1));
    end
  endtask

  // SEQUENCE
  int  longest_traced;
  int  shift_cycles;
  int  unload_cycles;
  int  next_capture;
  int  k;
  int  column;
  int  row [COLUMNS];
  bit  chain_failed;
  int  shortest;
  int  longest;
  int  gated_flops;
  int  both_gates;
  int  open_gates;
  int  closed_gates;
  int  both_flops;
  int  open_flops;
  int  closed_flops;
  int  total_open;
  int  total_closed;
  string capture_list;

  initial begin
`include "scan_lengths.vh"
    load_map();
    if (gate_count > GATE_LIMIT) begin
      $display("SCAN CHECK FAIL: %0d clock gates do not fit the bench", gate_count);
      $finish;
    end
    if (justified_found != justified_count) begin
      $display("SCAN CHECK FAIL: %0d of %0d justified gates found on the chains", justified_found,
               justified_count);
      $finish;
    end
    if (reversed_found != reversed_count) begin
      $display("SCAN CHECK FAIL: %0d of %0d reversed gates found on the chains", reversed_found,
               reversed_count);
      $finish;
    end
    longest_traced = 0;
    for (chain = 0; chain < CHAINS; chain++)
      if (traced_length[chain] > longest_traced)
        longest_traced = traced_length[chain];
    shift_cycles = 2 * longest_traced + MARGIN;
    unload_cycles = longest_traced + MARGIN;
    if (longest_traced == 0 || shift_cycles + CAPTURES * (unload_cycles + 1) > HISTORY) begin
      $display("SCAN CHECK FAIL: traced chain lengths up to %0d do not fit the bench", longest_traced);
      $finish;
    end
    load_kind[0] = EVEN;
    load_kind[1] = ONES;
    load_kind[2] = IDLE;
    load_kind[3] = OPENING;
    load_kind[4] = REVERSE;

    // reset in shift mode
    repeat (RESET_CYCLES)
      @(negedge clk);
    #1;
    rst_n = 1'b1;

    // chain lengths and first load
    repeat (shift_cycles)
      shift_cycle(even_step(scan_in));
    for (chain = 0; chain < CHAINS; chain++) begin
      length[chain] = measure(chain, 0, shift_cycles - 1);
      for (c = longest_traced; c < shift_cycles; c++)
        if (sampled[c][chain] === 1'bx || sampled[c][chain] === 1'bz)
          shift_unknown[chain]++;
    end

    // captures
    // Each unload runs MARGIN cycles past the longest chain, so that the last bits compared
    // have passed every flop of their chain after the capture. It loads the next pattern.
    for (k = 0; k < CAPTURES; k++) begin
      fill_macros();
      capture_at[k] = cycle;
      capture_cycle_run(load_kind[k]);
      next_capture = cycle + unload_cycles;
      repeat (unload_cycles)
        if (k + 1 < CAPTURES)
          shift_cycle(load_step(load_kind[k + 1], next_capture));
        else
          shift_cycle(even_step(scan_in));
      judge(k);
      $display("capture %0d at cycle %0d judged", k + 1, capture_at[k]);
    end

    // REPORT
    // gate index, captures open, closed and unknown, gated flops decided open and closed
    for (gate = 0; gate < gate_count; gate++)
      $display("gate %0d %0s %0d %0d %0d %0d %0d", gate, gate_name[gate], gate_open_captures[gate],
               gate_closed_captures[gate], gate_unknown_captures[gate], gate_decided_open[gate],
               gate_decided_closed[gate]);

    // chains over all captures
    $display("%-6s %7s %7s %8s %6s %6s %6s %8s %6s %8s %8s %6s  %s", "chain", "length", "traced", "changed",
             "held", "open", "closed", "capture", "gate", "unload", "unknown", "flush", "result");
    shortest = length[0];
    longest = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      for (column = 0; column < COLUMNS; column++) begin
        row[column] = 0;
        for (k = 0; k < CAPTURES; k++)
          row[column] += tally[k][chain][column];
      end
      row[UNKNOWN] += shift_unknown[chain];
      chain_failed = length[chain] == 0 || length[chain] != traced_length[chain] || row[UNKNOWN] != 0
                     || row[CHANGED] == 0 || row[FLUSH_MISSES] != 0 || row[CAPTURE_MISSES] != 0
                     || row[UNLOAD_MISSES] != 0 || row[GATE_MISSES] != 0;
      $display("%-6d %7d %7d %8d %6d %6d %6d %8d %6d %8d %8d %6d  %s", chain, length[chain],
               traced_length[chain], row[CHANGED], row[HELD], row[OPEN], row[CLOSED], row[CAPTURE_MISSES],
               row[GATE_MISSES], row[UNLOAD_MISSES], row[UNKNOWN], row[FLUSH_MISSES],
               chain_failed ? "FAIL" : "pass");
      if (chain_failed)
        fail($sformatf("chain %0d", chain));
      if (length[chain] < shortest)
        shortest = length[chain];
      if (length[chain] > longest)
        longest = length[chain];
    end
    capture_list = $sformatf("%0d", capture_at[0]);
    for (k = 1; k < CAPTURES; k++)
      capture_list = $sformatf("%0s, %0d", capture_list, capture_at[k]);
    $display("lengths %0d to %0d, %0d cycles shifted, captures at cycles %0s", shortest, longest, cycle,
             capture_list);
    if (shortest == 0 || (longest - shortest) * 100 > 5 * shortest)
      fail($sformatf("chain lengths %0d to %0d differ by more than 5%%", shortest, longest));

    // captures over all chains
    $display("%-7s %6s %6s %8s %6s %6s %6s %8s %6s %8s %8s %6s  %s", "capture", "cycle", "load", "changed",
             "held", "open", "closed", "capture", "gate", "unload", "unknown", "flush",
             "gates open/closed/unknown, decided open/closed");
    for (k = 0; k < CAPTURES; k++) begin
      for (column = 0; column < COLUMNS; column++) begin
        row[column] = 0;
        for (chain = 0; chain < CHAINS; chain++)
          row[column] += tally[k][chain][column];
      end
      $display("%-7d %6d %6s %8d %6d %6d %6d %8d %6d %8d %8d %6d  %0d/%0d/%0d, %0d/%0d", k + 1, capture_at[k],
               load_name(load_kind[k]), row[CHANGED], row[HELD], row[OPEN], row[CLOSED], row[CAPTURE_MISSES],
               row[GATE_MISSES], row[UNLOAD_MISSES], row[UNKNOWN], row[FLUSH_MISSES], gates_open[k],
               gates_closed[k], gates_unknown[k], decided_open[k], decided_closed[k]);
      total_open += decided_open[k];
      total_closed += decided_closed[k];
    end

    // gates and gated flops over all captures
    for (gate = 0; gate < gate_count; gate++) begin
      if (gate_open_captures[gate] > 0 && gate_closed_captures[gate] > 0)
        both_gates++;
      else if (gate_open_captures[gate] > 0)
        open_gates++;
      else if (gate_closed_captures[gate] > 0)
        closed_gates++;
    end
    for (chain = 0; chain < CHAINS; chain++)
      for (position = 1; position <= LONGEST; position++) begin
        if (!mapped[chain][position] || !gated[chain][position])
          continue;
        gated_flops++;
        if (flop_decided_open[chain][position] && flop_decided_closed[chain][position])
          both_flops++;
        else if (flop_decided_open[chain][position])
          open_flops++;
        else if (flop_decided_closed[chain][position])
          closed_flops++;
      end
    $display("%0d clock gates over %0d captures: %0d seen open and closed, %0d only open, %0d only closed,",
             gate_count, CAPTURES, both_gates, open_gates, closed_gates,
             " %0d never known", gate_count - both_gates - open_gates - closed_gates);
    $display("%0d gated flops had D unlike Q %0d times behind an open gate and %0d times behind a closed one",
             gated_flops, total_open, total_closed);
    $display("%0d gated flops decided open and closed, %0d only open, %0d only closed, %0d never", both_flops,
             open_flops, closed_flops, gated_flops - both_flops - open_flops - closed_flops);
    $display("%0d of %0d justified gates read open at the open load", justified_open, justified_count);
    $display("%0d of %0d reversed gates read as justified at the reverse load", reversed_met, reversed_count);

    if (errors == 0)
      $display("SCAN CHECK PASS");
    else
      $display("SCAN CHECK FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(2.0 * SHIFT_HALF * (RESET_CYCLES + 2 * HISTORY));
    $display("SCAN CHECK FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
