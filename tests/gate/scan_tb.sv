`timescale 1ns / 1ps

module scan_tb;

  localparam real SHIFT_HALF   = 20.0;
  localparam int  CHAINS       = 32;
  localparam int  RESET_CYCLES = 4;
  localparam int  MARGIN       = 64;
  localparam int  HISTORY      = 4096;
  localparam int  LONGEST      = 1024;
  localparam int  GATE_LIMIT   = 1024;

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
  // Each scan_in bit toggles in about one cycle of 16. The random run lengths still fix
  // every chain's length, and the lower activity cuts the simulation time.
  task clock_cycle(input logic enable);
    scan_en = enable;
    scan_in = scan_in ^ ($urandom & $urandom & $urandom & $urandom);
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

  // CLOCK GATES
  // A gated flop names its clock gate, whose enable is GATE, or GATE | SCE on a scan gate.
  int   gate_index [CHAINS][LONGEST+1];
  logic gate_enable [GATE_LIMIT];
  int   gate_count;

  task load_map();
`include "capture_map.vh"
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

  // The flops' D and Q and the gates' enables are read 2 ns before the capture edge, and Q
  // again 1 ns after it.
  task capture_cycle_run();
    scan_en = 1'b0;
    scan_in = scan_in ^ ($urandom & $urandom & $urandom & $urandom);
    driven[cycle] = scan_in;
    #(SHIFT_HALF - 3.0);
    sample_before();
    sample_gates();
    @(posedge clk);
    #1;
    sample_after();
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

  // SEQUENCE
  int longest_traced;
  int shift_cycles;
  int unload_cycles;
  int capture_cycle;
  int length [CHAINS];
  int changed [CHAINS];
  int unknown [CHAINS];
  int flush_misses [CHAINS];
  int capture_misses [CHAINS];
  int unload_misses [CHAINS];
  int held [CHAINS];
  int open_flops [CHAINS];
  int closed_flops [CHAINS];
  int gate_misses [CHAINS];
  int telling_open;
  int telling_closed;
  int gates_open;
  int gates_closed;
  logic enable;
  logic expected;
  bit chain_failed [CHAINS];
  int shortest;
  int longest;
  int chain;
  int position;
  int c;
  logic captured;

  initial begin
`include "scan_lengths.vh"
    load_map();
    if (gate_count > GATE_LIMIT) begin
      $display("SCAN CHECK FAIL: %0d clock gates do not fit the bench", gate_count);
      $finish;
    end
    longest_traced = 0;
    for (chain = 0; chain < CHAINS; chain++)
      if (traced_length[chain] > longest_traced)
        longest_traced = traced_length[chain];
    shift_cycles = 2 * longest_traced + MARGIN;
    unload_cycles = longest_traced + MARGIN;
    if (longest_traced == 0 || shift_cycles + unload_cycles + 1 > HISTORY) begin
      $display("SCAN CHECK FAIL: traced chain lengths up to %0d do not fit the bench", longest_traced);
      $finish;
    end

    // reset in shift mode
    repeat (RESET_CYCLES)
      @(negedge clk);
    #1;
    rst_n = 1'b1;

    // chain lengths
    repeat (shift_cycles)
      clock_cycle(1'b1);
    for (chain = 0; chain < CHAINS; chain++) begin
      length[chain] = measure(chain, 0, shift_cycles - 1);
      for (c = longest_traced; c < shift_cycles; c++)
        if (sampled[c][chain] === 1'bx || sampled[c][chain] === 1'bz)
          unknown[chain]++;
    end

    // capture and unload
    // The unload runs MARGIN cycles past the longest chain, so that the last bits compared
    // have passed every flop of their chain after the capture.
    fill_macros();
    capture_cycle = cycle;
    capture_cycle_run();
    repeat (unload_cycles)
      clock_cycle(1'b1);

    // Position p counts from scan_in. Before the capture it holds driven[capture_cycle - p],
    // and its captured value leaves at cycle capture_cycle + length - p.
    for (chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0)
        continue;
      for (position = 1; position <= length[chain]; position++) begin
        captured = sampled[capture_cycle + length[chain] - position][chain];
        if (captured !== 1'b0 && captured !== 1'b1)
          unknown[chain]++;
        else if (captured !== (driven[capture_cycle - position][chain] ^ traced_inverted[chain]))
          changed[chain]++;

        // captured values against the flops themselves
        if (position > LONGEST || !mapped[chain][position]) begin
          unload_misses[chain]++;
          continue;
        end
        if (after_q[chain][position] !== 1'b0 && after_q[chain][position] !== 1'b1)
          unknown[chain]++;
        expected = after_q[chain][position] ^ parity[chain][position];
        if (captured !== expected)
          unload_misses[chain]++;

        // gated flops against their gate
        if (gated[chain][position]) begin
          enable = gate_enable[gate_index[chain][position]];
          if (enable === 1'b1) begin
            open_flops[chain]++;
            if (before_d[chain][position] !== before_q[chain][position])
              telling_open++;
            if (after_q[chain][position] !== before_d[chain][position])
              gate_misses[chain]++;
          end else if (enable === 1'b0) begin
            closed_flops[chain]++;
            if (before_d[chain][position] !== before_q[chain][position])
              telling_closed++;
            if (after_q[chain][position] !== before_q[chain][position])
              gate_misses[chain]++;
          end else begin
            gate_misses[chain]++;
          end
        end

        if (after_q[chain][position] === before_d[chain][position])
          continue;
        if (gated[chain][position] && after_q[chain][position] === before_q[chain][position])
          held[chain]++;
        else
          capture_misses[chain]++;
      end
      for (c = capture_cycle + length[chain]; c < cycle; c++)
        if (sampled[c][chain] !== (driven[c - length[chain] + 1][chain] ^ traced_inverted[chain]))
          flush_misses[chain]++;
    end

    // REPORT
    $display("%-6s %7s %7s %8s %6s %6s %6s %8s %6s %8s %8s %6s  %s", "chain", "length", "traced", "changed",
             "held", "open", "closed", "capture", "gate", "unload", "unknown", "flush", "result");
    shortest = length[0];
    longest = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      chain_failed[chain] = length[chain] == 0 || length[chain] != traced_length[chain] || unknown[chain] != 0
                            || changed[chain] == 0 || flush_misses[chain] != 0 || capture_misses[chain] != 0
                            || unload_misses[chain] != 0 || gate_misses[chain] != 0;
      $display("%-6d %7d %7d %8d %6d %6d %6d %8d %6d %8d %8d %6d  %s", chain, length[chain],
               traced_length[chain], changed[chain], held[chain], open_flops[chain], closed_flops[chain],
               capture_misses[chain], gate_misses[chain], unload_misses[chain], unknown[chain],
               flush_misses[chain], chain_failed[chain] ? "FAIL" : "pass");
      if (chain_failed[chain])
        fail($sformatf("chain %0d", chain));
      if (length[chain] < shortest)
        shortest = length[chain];
      if (length[chain] > longest)
        longest = length[chain];
    end
    $display("lengths %0d to %0d, %0d cycles shifted, capture at cycle %0d", shortest, longest, cycle,
             capture_cycle);
    if (shortest == 0 || (longest - shortest) * 100 > 5 * shortest)
      fail($sformatf("chain lengths %0d to %0d differ by more than 5%%", shortest, longest));
    for (c = 0; c < gate_count; c++) begin
      if (gate_enable[c] === 1'b1)
        gates_open++;
      else if (gate_enable[c] === 1'b0)
        gates_closed++;
    end
    $display("%0d clock gates at the capture: %0d open, %0d closed, %0d unknown", gate_count, gates_open,
             gates_closed, gate_count - gates_open - gates_closed);
    $display("gated flops whose D differed from Q: %0d behind open gates, %0d behind closed gates",
             telling_open, telling_closed);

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
