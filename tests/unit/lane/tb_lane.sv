`timescale 1ns/1ps
module tb_lane;
  import tb_lane_data::*;

  // SETTINGS
  int          test_mode = 0;
  int          lane_index = 1;
  int unsigned seed = 1;
  int          frames = 3;
  int          frame_bands_of [64];
  int          lead = 8;
  int          period = 1150;
  int          gaps = 0;
  int          backpressure = 0;
  int          hold_rows = 0;
  int          stall_limit = 0;
  int          lead_errors_expected = 0;
  int          inject_frame_errors = 0;
  int          abort_after_rows = 0;
  int          abort_at_cycle = 0;
  int          reset_at_cycle = 0;
  int          stub_band_cycles = 6300;
  bit          stub_check_model = 1;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n;
  logic        rng_valid;
  logic        rng_ready;
  logic [31:0] rng_data;
  logic        rng_sof;
  logic        rng_eol;
  logic        mdl_valid;
  logic        mdl_ready;
  logic [31:0] mdl_data;
  logic        mdl_sof;
  logic        mdl_eol;
  logic        cfg_edge_west;
  logic        cfg_edge_east;
  logic [7:0]  cfg_frame_bands;
  logic [14:0] cfg_tolerance;
  logic [15:0] cfg_det_threshold;
  logic        cfg_tile_clear;
  logic        cfg_abort;
  logic        run_valid;
  logic        run_ready;
  logic        run_eor;
  logic        run_band_end;
  logic        run_frame_end;
  logic [6:0]  run_start;
  logic [6:0]  run_end;
  logic [6:0]  run_count;
  logic [21:0] run_sum;
  logic        run_edge_west;
  logic        run_edge_east;
  logic        run_overflow;
  logic [8:0]  sts_tile_max;
  logic        sts_singular;
  logic        sts_lead_error;
  logic        sts_frame_error;
  logic        sts_idle;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [4:0]  bist_fail;
  logic [31:0] scan_out;

  always #4 clk = !clk;

  sdd_lane u_lane (
    .clk               (clk),
    .rst_n             (rst_n),
    .rng_valid         (rng_valid),
    .rng_ready         (rng_ready),
    .rng_data          (rng_data),
    .rng_sof           (rng_sof),
    .rng_eol           (rng_eol),
    .mdl_valid         (mdl_valid),
    .mdl_ready         (mdl_ready),
    .mdl_data          (mdl_data),
    .mdl_sof           (mdl_sof),
    .mdl_eol           (mdl_eol),
    .cfg_edge_west     (cfg_edge_west),
    .cfg_edge_east     (cfg_edge_east),
    .cfg_frame_bands   (cfg_frame_bands),
    .cfg_tolerance     (cfg_tolerance),
    .cfg_det_threshold (cfg_det_threshold),
    .cfg_tile_clear    (cfg_tile_clear),
    .cfg_abort         (cfg_abort),
    .run_valid         (run_valid),
    .run_ready         (run_ready),
    .run_eor           (run_eor),
    .run_band_end      (run_band_end),
    .run_frame_end     (run_frame_end),
    .run_start         (run_start),
    .run_end           (run_end),
    .run_count         (run_count),
    .run_sum           (run_sum),
    .run_edge_west     (run_edge_west),
    .run_edge_east     (run_edge_east),
    .run_overflow      (run_overflow),
    .sts_tile_max      (sts_tile_max),
    .sts_singular      (sts_singular),
    .sts_lead_error    (sts_lead_error),
    .sts_frame_error   (sts_frame_error),
    .sts_idle          (sts_idle),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail),
    .scan_in           (32'd0),
    .scan_out          (scan_out),
    .scan_en           (1'b0),
    .test_mode         (1'b0)
  );

  // BOOKKEEPING
  int errors = 0;
  int cycle = 0;
  int stalls = 0;
  int lead_pulses = 0;
  int frame_pulses = 0;
  int singular_pulses = 0;
  int frame_errors_expected = 0;
  int beats_accepted = 0;
  int runs_seen = 0;
  int overflow_runs_seen = 0;
  bit counting = 1'b0;
  bit ignore_runs = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // STREAM DRIVERS
  // Like the top, a beat moves only when the lane takes both streams.
  logic        range_has = 1'b0;
  logic        model_has = 1'b0;
  logic [31:0] range_word;
  logic [31:0] model_word;
  logic        range_sof_bit;
  logic        range_eol_bit;
  logic        model_sof_bit;
  logic        model_eol_bit;

  assign rng_valid = range_has && rng_ready && mdl_ready;
  assign mdl_valid = model_has && rng_ready && mdl_ready;
  assign rng_data  = range_word;
  assign rng_sof   = range_sof_bit;
  assign rng_eol   = range_eol_bit;
  assign mdl_data  = model_word;
  assign mdl_sof   = model_sof_bit;
  assign mdl_eol   = model_eol_bit;

  int first_beat;
  int last_beat;
  bit stop_traffic = 1'b0;

  task automatic wait_cycle(int target);
    while (cycle < target && !stop_traffic) @(posedge clk);
    #1;
  endtask

  task automatic send_range(logic [31:0] data, logic sof, logic eol);
    range_word    = data;
    range_sof_bit = sof;
    range_eol_bit = eol;
    range_has     = 1'b1;
    @(posedge clk);
    while (!rng_valid && !stop_traffic) @(posedge clk);
    #1;
    range_has = 1'b0;
  endtask

  task automatic send_model(logic [31:0] data, logic sof, logic eol);
    model_word    = data;
    model_sof_bit = sof;
    model_eol_bit = eol;
    model_has     = 1'b1;
    @(posedge clk);
    while (!mdl_valid && !stop_traffic) @(posedge clk);
    #1;
    model_has = 1'b0;
  endtask

  task automatic random_gap();
    if (gaps != 0 && $urandom % 4 == 0) begin
      repeat ($urandom % 3 + 1) @(posedge clk);
      #1;
    end
  endtask

  function automatic int line_frame(int line);
    int f;
    f = 0;
    while (line >= 8 * frame_bands_of[f]) begin
      line -= 8 * frame_bands_of[f];
      f++;
    end
    return f;
  endfunction

  function automatic int line_row(int line);
    int f;
    f = 0;
    while (line >= 8 * frame_bands_of[f]) begin
      line -= 8 * frame_bands_of[f];
      f++;
    end
    return line;
  endfunction

  function automatic int total_lines();
    int lines;
    lines = 0;
    for (int f = 0; f < frames; f++) lines += 8 * frame_bands_of[f];
    return lines;
  endfunction

  task automatic drive_model(int start);
    for (int line = 0; line < total_lines() + lead && !stop_traffic; line++) begin
      int f;
      int r;
      f = line_frame(line);
      r = line_row(line);
      wait_cycle(start + line * period);
      for (int n = first_beat; n <= last_beat && !stop_traffic; n++) begin
        send_model({model_height(seed, f, r, 2 * n + 1), model_height(seed, f, r, 2 * n)}, r == 0 && n == first_beat, n == last_beat);
        if (n != last_beat) random_gap();
      end
    end
  endtask

  // Band configuration changes in mid-band, so only the value at the band's first beat may count.
  task automatic drive_range(int start);
    for (int line = 0; line < total_lines() && !stop_traffic; line++) begin
      int f;
      int r;
      logic sof;
      logic eol_missing;
      f = line_frame(line);
      r = line_row(line);
      sof = r == 0;
      eol_missing = 1'b0;
      wait_cycle(start + (line + lead) * period);
      if (r % 8 == 0) begin
        cfg_tolerance     = band_tolerance(seed, f, r / 8);
        cfg_det_threshold = band_threshold(seed, f, r / 8);
        cfg_frame_bands   = (r == 0) ? 8'(frame_bands_of[f]) : 8'd1;
        expect_band(f, r / 8, r / 8 == frame_bands_of[f] - 1);
      end
      if (inject_frame_errors != 0) begin
        if (f == 0 && r == 3) sof = 1'b1;
        if (f == 1 && r == 0) sof = 1'b0;
        if (f == 1 && r == 5) eol_missing = 1'b1;
      end
      for (int n = first_beat; n <= last_beat && !stop_traffic; n++) begin
        send_range({range_height(seed, f, r, 2 * n + 1), range_height(seed, f, r, 2 * n)},
                   sof && n == first_beat, n == last_beat && !eol_missing);
        if (n == first_beat) begin
          cfg_tolerance     = 15'h7FFF;
          cfg_det_threshold = 16'hFFFF;
          cfg_frame_bands   = 8'd1;
        end
        if (n == last_beat && r % 8 == 7 && u_lane.u_engine.state != u_lane.u_engine.STUB_IDLE) begin
          fail("a band's last beat was taken while the previous band's tiles ran");
        end
        if (n != last_beat) random_gap();
      end
    end
  endtask

  // EXPECTED RUNS
  // Runs are found whole first, then the row's runs beyond the 16th are folded into the 16th.
  typedef logic [48:0] run_beat_t;

  run_beat_t expected [200000];
  int        expected_write = 0;
  int        expected_read = 0;
  int        expected_rows = 0;

  function automatic run_beat_t make_beat(bit eor, bit band_end, bit frame_end, int first, int last, int count, int sum, bit overflow);
    return {eor, band_end, frame_end, 7'(first), 7'(last), 7'(count), 22'(sum), first == 0 && !eor, last == 119 && !eor, overflow};
  endfunction

  logic [15:0] entries [120];

  task automatic expect_row(bit band_end, bit frame_end);
    int starts [120];
    int ends [120];
    int runs;
    runs = 0;
    for (int c = 0; c < 120; c++) begin
      if (entries[c][15] && (c == 0 || !entries[c - 1][15])) starts[runs] = c;
      if (entries[c][15] && (c == 119 || !entries[c + 1][15])) begin
        ends[runs] = c;
        runs++;
      end
    end
    for (int i = 0; i < runs && i < 16; i++) begin
      int last;
      int count;
      int sum;
      last = (i == 15) ? ends[runs - 1] : ends[i];
      count = 0;
      sum = 0;
      for (int c = starts[i]; c <= last; c++) begin
        if (entries[c][15]) begin
          count++;
          sum += entries[c][14:0];
        end
      end
      expected[expected_write++] = make_beat(0, 0, 0, starts[i], last, count, sum, i == 15 && runs > 16);
    end
    expected[expected_write++] = make_beat(1, band_end, frame_end, 0, 0, 0, 0, 0);
    expected_rows++;
  endtask

  task automatic expect_band(int f, int band, bit frame_last);
    for (int y = 0; y < 8; y++) begin
      for (int c = 0; c < 120; c++) entries[c] = residual_entry(range_height(seed, f, 8 * band + y, 120 * lane_index + c));
      expect_row(y == 7, y == 7 && frame_last);
    end
  endtask

  // MONITORS
  always @(posedge clk) begin
    if (rst_n === 1'b1 && run_valid && run_ready && !ignore_runs) begin
      runs_seen++;
      if (run_overflow) overflow_runs_seen++;
      if (expected_read >= expected_write) begin
        fail("run beat with none expected");
      end else begin
        if ({run_eor, run_band_end, run_frame_end, run_start, run_end, run_count, run_sum, run_edge_west, run_edge_east, run_overflow} !== expected[expected_read]) begin
          fail($sformatf("run beat %0d: eor %0d band %0d frame %0d %0d..%0d count %0d sum %0d edges %0d%0d overflow %0d, expected %h",
                         expected_read, run_eor, run_band_end, run_frame_end, run_start, run_end, run_count, run_sum,
                         run_edge_west, run_edge_east, run_overflow, expected[expected_read]));
        end
        expected_read++;
      end
    end
    if (counting && (range_has || model_has) && !(rng_ready && mdl_ready)) stalls++;
    if (rst_n === 1'b1 && sts_lead_error) lead_pulses++;
    if (rst_n === 1'b1 && sts_frame_error) frame_pulses++;
    if (rst_n === 1'b1 && sts_singular) singular_pulses++;
    if (rng_valid || mdl_valid) beats_accepted++;
    if (rst_n === 1'b0 && (rng_ready !== 1'b0 || mdl_ready !== 1'b0)) fail("ready high in reset");
  end

  // HELD ROWS
  // run_ready stays low until a row's first beat has been offered for
  // hold_rows cycles, and the row must then follow in consecutive cycles up to
  // its row end, so the lane has extracted the whole row without run_ready.
  bit row_taking = 1'b0;
  int row_waited = 0;
  int held_rows_seen = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && hold_rows != 0) begin
      if (row_taking) begin
        if (!run_valid) begin
          fail($sformatf("gap in held row %0d", held_rows_seen));
          row_taking = 1'b0;
          row_waited = 0;
        end else if (run_eor) begin
          row_taking = 1'b0;
          row_waited = 0;
          held_rows_seen++;
        end
      end else if (run_valid) begin
        row_waited++;
        if (row_waited >= hold_rows) row_taking = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    #1;
    if (hold_rows != 0) run_ready = row_taking;
    else run_ready = (backpressure != 0) ? ($urandom % 3 != 0) : 1'b1;
  end

  // longest tile: a clear in the same cycle as a tile leaves that tile's count
  logic [8:0] tile_max_expected = 9'd0;
  logic       clear_pulse = 1'b0;
  logic       clear_with_tile = 1'b0;
  int         clears_with_tile = 0;

  assign cfg_tile_clear = clear_pulse || (clear_with_tile && u_lane.tile_done);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_max_expected <= 9'd0;
    end else begin
      if (sts_tile_max !== tile_max_expected) fail($sformatf("sts_tile_max %0d, expected %0d", sts_tile_max, tile_max_expected));
      if (cfg_tile_clear) begin
        tile_max_expected <= u_lane.tile_done ? u_lane.tile_cycles : 9'd0;
        if (u_lane.tile_done) clears_with_tile++;
      end else if (u_lane.tile_done && u_lane.tile_cycles > tile_max_expected) begin
        tile_max_expected <= u_lane.tile_cycles;
      end
    end
  end

  // TRAFFIC
  task automatic start_traffic_settings();
    first_beat = (lane_index == 0) ? 0 : 60 * lane_index - 2;
    last_beat  = (lane_index == 3) ? 239 : 60 * lane_index + 61;
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((expected_read < expected_write || !sts_idle || u_lane.u_engine.state != u_lane.u_engine.STUB_IDLE) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #1;
    if (waited >= limit) fail($sformatf("not drained: %0d of %0d run beats, idle %0d", expected_read, expected_write, sts_idle));
  endtask

  task automatic run_traffic(int start_delay);
    int start;
    start = cycle + start_delay;
    fork
      drive_model(start);
      drive_range(start);
    join
  endtask

  task automatic interrupt_traffic();
    int start;
    start = cycle + 10;
    fork
      drive_model(start);
      drive_range(start);
      begin
        if (abort_after_rows != 0) begin
          while (runs_seen < abort_after_rows) @(posedge clk);
        end else if (abort_at_cycle != 0) begin
          wait_cycle(start + abort_at_cycle);
        end else begin
          wait_cycle(start + reset_at_cycle);
        end
        stop_traffic = 1'b1;
      end
    join
    #1;
    stop_traffic = 1'b0;
    range_has = 1'b0;
    model_has = 1'b0;
    ignore_runs = 1'b1;
    if (reset_at_cycle != 0) begin
      rst_n = 1'b0;
      repeat (5) @(posedge clk);
      #1;
      check_known("in reset");
      rst_n = 1'b1;
      check_known("after reset");
      send_stray_beats();
    end else begin
      cfg_abort = 1'b1;
      @(posedge clk);
      #1;
      cfg_abort = 1'b0;
    end
    repeat (3) @(posedge clk);
    #1;
    expected_read = expected_write;
    ignore_runs = 1'b0;
    repeat (20) @(posedge clk);
    #1;
    if (sts_idle !== 1'b1) fail("lane not idle after the interruption");
    if (run_valid !== 1'b0) fail("runs pending after the interruption");
    if (rng_ready !== 1'b1 || mdl_ready !== 1'b1) fail("lane not ready after the interruption");
  endtask

  task automatic check_known(string when);
    logic [55:0] outputs;
    outputs = {rng_ready, mdl_ready, run_valid, sts_tile_max, sts_singular, sts_lead_error, sts_frame_error, sts_idle, bist_fail, scan_out};
    // Icarus misreads $isunknown of a concatenation, so the check goes through a reduction.
    if ((^outputs) === 1'bx) begin
      fail($sformatf("unknown control output %s: ready %b%b run_valid %b tile_max %b pulses %b%b%b idle %b bist_fail %b scan_out %h", when, rng_ready, mdl_ready, run_valid, sts_tile_max, sts_singular, sts_lead_error, sts_frame_error, sts_idle, bist_fail, scan_out));
    end
  endtask

  // Beats before the first sof must be dropped.
  task automatic send_stray_beats();
    fork
      for (int n = 0; n < 23; n++) send_range(32'hFFFF_FFFF, 1'b0, n == 22);
      for (int n = 0; n < 17; n++) send_model(32'h1234_5678, 1'b0, 1'b0);
    join
  endtask

  // BIST
  task automatic bist_step(bit men, bit wen, bit ren, int addr, bit data, bit check, bit expect_bit);
    bist_men    = men;
    bist_wen    = wen;
    bist_ren    = ren;
    bist_addr   = 9'(addr);
    bist_data   = data;
    bist_check  = check;
    bist_expect = expect_bit;
    @(posedge clk);
    #1;
    bist_men   = 1'b0;
    bist_wen   = 1'b0;
    bist_ren   = 1'b0;
    bist_check = 1'b0;
  endtask

  task automatic bist_pass(bit write_value, bit read_value, bit do_read, bit do_write);
    for (int a = 0; a < 512; a++) begin
      if (do_read) bist_step(1, 0, 1, a, 0, 1, read_value);
      if (do_write) bist_step(1, 1, 0, a, write_value, 0, 0);
    end
    repeat (4) @(posedge clk);
    #1;
  endtask

  task automatic run_bist();
    bist_en = 1'b1;
    @(posedge clk);
    #1;
    bist_pass(0, 0, 0, 1);
    bist_pass(1, 0, 1, 1);
    bist_pass(0, 1, 1, 0);
    if (bist_fail !== 5'b00000) fail($sformatf("bist_fail %b on good macros", bist_fail));

    // one flipped bit in model macro 2
    u_lane.u_model_sram2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[17][5] = 1'b0;
    bist_step(1, 0, 1, 17, 0, 1, 1);
    for (int k = 1; k <= 4; k++) begin
      if (k < 4 && bist_fail !== 5'b00000) fail($sformatf("bist_fail early, %0d cycles after the step", k));
      if (k == 4 && bist_fail !== 5'b00100) fail($sformatf("bist_fail %b four cycles after the step, expected 00100", bist_fail));
      @(posedge clk);
      #1;
    end

    // one flipped bit in the range macro, found in a full read pass
    u_lane.u_range_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][63] = 1'b0;
    bist_pass(0, 1, 1, 0);
    if (bist_fail !== 5'b10100) fail($sformatf("bist_fail %b, expected 10100", bist_fail));

    bist_clear = 1'b1;
    @(posedge clk);
    #1;
    bist_clear = 1'b0;
    if (bist_fail !== 5'b00000) fail("bist_clear left fail bits");

    // a failing compare and a clear in the same cycle leave the bit set
    bist_step(1, 0, 1, 300, 0, 1, 1);
    repeat (2) @(posedge clk);
    #1;
    bist_clear = 1'b1;
    @(posedge clk);
    #1;
    bist_clear = 1'b0;
    if (bist_fail !== 5'b10000) fail($sformatf("bist_fail %b after a clear with a failing compare, expected 10000", bist_fail));
    bist_clear = 1'b1;
    @(posedge clk);
    #1;
    bist_clear = 1'b0;
    bist_en = 1'b0;
  endtask

  // MAIN
  initial begin
    if ($test$plusargs("test=interrupt")) test_mode = 1;
    if ($test$plusargs("test=bist")) test_mode = 2;
    void'($value$plusargs("stall_limit=%d", stall_limit));
    void'($value$plusargs("lane=%d", lane_index));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("period=%d", period));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("backpressure=%d", backpressure));
    void'($value$plusargs("hold_rows=%d", hold_rows));
    void'($value$plusargs("band_cycles=%d", stub_band_cycles));
    void'($value$plusargs("frame_errors=%d", inject_frame_errors));
    void'($value$plusargs("abort_after_runs=%d", abort_after_rows));
    void'($value$plusargs("abort_at=%d", abort_at_cycle));
    void'($value$plusargs("reset_at=%d", reset_at_cycle));
    void'($urandom(seed));
    for (int f = 0; f < 64; f++) frame_bands_of[f] = 2 + (f % 2);
    if (lead < 4 || lead > 12) begin
      stub_check_model = 1'b0;
    end

    cfg_edge_west     = lane_index == 0;
    cfg_edge_east     = lane_index == 3;
    cfg_frame_bands   = 8'd2;
    cfg_tolerance     = '0;
    cfg_det_threshold = '0;
    cfg_abort         = 1'b0;
    bist_en           = 1'b0;
    bist_men          = 1'b0;
    bist_wen          = 1'b0;
    bist_ren          = 1'b0;
    bist_addr         = '0;
    bist_data         = 1'b0;
    bist_check        = 1'b0;
    bist_expect       = 1'b0;
    bist_clear        = 1'b0;
    run_ready         = 1'b1;
    start_traffic_settings();

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    check_known("in reset");
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    check_known("after reset");

    case (test_mode)
      0: begin
        send_stray_beats();
        counting = 1'b1;
        fork
          run_traffic(10);
          begin
            wait_cycle(cycle + 20000);
            clear_pulse = 1'b1;
            @(posedge clk);
            #1;
            clear_pulse = 1'b0;
            clear_with_tile = 1'b1;
          end
        join
        counting = 1'b0;
        drain(40000);
        if (stalls > stall_limit) fail($sformatf("%0d stall cycles, limit %0d", stalls, stall_limit));
        if (clears_with_tile == 0) fail("no clear met a tile end");
        lead_errors_expected = (lead < 4 || lead > 12) ? total_lines() : 0;
        frame_errors_expected = inject_frame_errors != 0 ? 3 : 0;
      end
      1: begin
        interrupt_traffic();
        seed = seed + 1000;
        send_stray_beats();
        lead_pulses  = 0;
        frame_pulses = 0;
        run_traffic(10);
        drain(40000);
      end
      2: begin
        run_bist();
        seed = seed + 1000;
        frames = 1;
        run_traffic(10);
        drain(40000);
      end
      default: fail("unknown test");
    endcase

    if (lead_pulses != lead_errors_expected) fail($sformatf("%0d lead error pulses, expected %0d", lead_pulses, lead_errors_expected));
    if (frame_pulses != frame_errors_expected) fail($sformatf("%0d frame error pulses, expected %0d", frame_pulses, frame_errors_expected));
    if (test_mode != 1 && singular_pulses != u_lane.u_engine.singular_count) fail("singular pulses lost");
    if (u_lane.u_engine.errors != 0) fail($sformatf("%0d engine stub errors", u_lane.u_engine.errors));
    if (stub_check_model && u_lane.u_engine.model_checks == 0) fail("no ring reads checked");
    if (u_lane.u_engine.range_checks == 0) fail("no range reads checked");
    if (expected_write == 0) fail("no runs expected");
    if (hold_rows != 0 && held_rows_seen != expected_rows) fail($sformatf("%0d held rows taken, expected %0d", held_rows_seen, expected_rows));

    $display("RESULT test %0d lane %0d: %0d bands, %0d ring checks, %0d range checks, %0d run beats (%0d overflow), %0d stall cycles, %0d lead and %0d frame pulses, tile max %0d",
             test_mode, lane_index, u_lane.u_engine.bands_done, u_lane.u_engine.model_checks, u_lane.u_engine.range_checks,
             expected_read, overflow_runs_seen, stalls, lead_pulses, frame_pulses, sts_tile_max);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
