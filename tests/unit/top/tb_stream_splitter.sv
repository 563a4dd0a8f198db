// Unit bench for the stream splitter: routing, lane skew, stall rules, frame checks and abort.
`timescale 1ns / 1ps

module tb_stream_splitter;

  localparam int LANE_FIRST [4] = '{0, 58, 118, 178};
  localparam int LANE_LAST  [4] = '{61, 121, 181, 239};

  logic clk = 1'b0;
  // Resets start high and fall after time 0, so every asynchronous reset sees an edge.
  logic rst_n = 1'b1;
  initial #1 rst_n = 1'b0;
  always #4.3475 clk = !clk;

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
  logic [3:0]       rng_valid;
  logic [3:0]       rng_ready = '0;
  logic [3:0][31:0] rng_data;
  logic [3:0]       rng_sof;
  logic [3:0]       rng_eol;
  logic [3:0]       mdl_valid;
  logic [3:0]       mdl_ready = '0;
  logic [3:0][31:0] mdl_data;
  logic [3:0]  mdl_sof;
  logic [3:0]  mdl_eol;
  logic        run_valid = 1'b0;
  logic        run_ready = 1'b0;
  logic        run_eor = 1'b0;
  logic        run_band_end = 1'b0;
  logic        queue_full = 1'b0;
  logic        halt = 1'b0;
  logic        abort_inspection = 1'b0;
  logic [7:0]  shadow_frame_bands = 8'd2;
  logic [14:0] shadow_tolerance = 15'd5;
  logic [15:0] shadow_det_threshold = 16'd1;
  logic [7:0]  cfg_frame_bands;
  logic [14:0] cfg_tolerance;
  logic [15:0] cfg_det_threshold;
  logic        band_last_beat;
  logic        frame_error;
  logic        band_in_flight;
  logic        band_sent = 1'b0;

  sdd_stream_splitter dut (
    .clk, .rst_n, .test_enable (1'b0),
    .s_range_tdata, .s_range_tvalid, .s_range_tready, .s_range_tlast, .s_range_tuser,
    .s_model_tdata, .s_model_tvalid, .s_model_tready, .s_model_tlast, .s_model_tuser,
    .rng_valid, .rng_ready, .rng_data, .rng_sof, .rng_eol,
    .mdl_valid, .mdl_ready, .mdl_data, .mdl_sof, .mdl_eol,
    .lane3_run_valid (run_valid), .lane3_run_ready (run_ready),
    .lane3_run_eor (run_eor), .lane3_run_band_end (run_band_end),
    .queue_full, .band_sent, .halt, .abort_inspection,
    .shadow_frame_bands, .shadow_tolerance, .shadow_det_threshold,
    .cfg_frame_bands, .cfg_tolerance, .cfg_det_threshold,
    .band_last_beat, .frame_error, .band_in_flight
  );

  // CONTROLS AND COUNTS
  int errors = 0;
  int cycle = 0;
  int tile_cycles = 6300;
  int tile_skew = 0;          // extra tile time per lane index
  int gap_percent = 0;
  int drop_percent = 0;
  int stall_cycles = 0;
  int frame_errors = 0;
  int bands_accepted = 0;
  int last_beats_held = 0;
  bit counting_stalls = 0;
  bit scoreboard_on = 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // SOURCES
  typedef struct {
    logic [31:0] data;
    logic        last;
    logic        user;
    int          earliest;
  } beat_t;

  beat_t range_queue[$];
  beat_t model_queue[$];

  function automatic logic [31:0] beat_data(input int stream, input int frame, input int line, input int beat);
    logic [31:0] value;
    value = {stream[0], frame[6:0], line[11:0], beat[7:0], 4'hA};
    return value;
  endfunction

  function automatic int data_line(input logic [31:0] data);
    return int'(data[23:12]);
  endfunction

  function automatic int data_beat(input logic [31:0] data);
    return int'(data[11:4]);
  endfunction

  task automatic queue_line(input int stream, input int frame, input int line, input int start_cycle,
                            input bit user_ok, input bit last_ok, input bit extra_user);
    beat_t b;
    for (int n = 0; n < 240; n++) begin
      b.data     = beat_data(stream, frame, line, n);
      b.last     = (n == 239) ? last_ok : 1'b0;
      b.user     = ((line == 0) && (n == 0) && user_ok) || (extra_user && (n == 17));
      b.earliest = start_cycle;
      if (stream == 0) range_queue.push_back(b);
      else             model_queue.push_back(b);
    end
  endtask

  logic range_fire;
  logic model_fire;
  assign range_fire = s_range_tvalid && s_range_tready;
  assign model_fire = s_model_tvalid && s_model_tready;

  // A source holds its beat until it transfers, then may leave a gap.
  always @(posedge clk) begin
    if (range_fire) void'(range_queue.pop_front());
    if (model_fire) void'(model_queue.pop_front());
    if (!rst_n) begin
      s_range_tvalid <= 1'b0;
      s_model_tvalid <= 1'b0;
    end else if (!s_range_tvalid || range_fire) begin
      if (range_queue.size() > 0 && cycle + 1 >= range_queue[0].earliest && $urandom_range(99) >= gap_percent) begin
        s_range_tvalid <= 1'b1;
        s_range_tdata  <= range_queue[0].data;
        s_range_tlast  <= range_queue[0].last;
        s_range_tuser  <= range_queue[0].user;
      end else begin
        s_range_tvalid <= 1'b0;
      end
    end
    if (rst_n && (!s_model_tvalid || model_fire)) begin
      if (model_queue.size() > 0 && cycle + 1 >= model_queue[0].earliest && $urandom_range(99) >= gap_percent) begin
        s_model_tvalid <= 1'b1;
        s_model_tdata  <= model_queue[0].data;
        s_model_tlast  <= model_queue[0].last;
        s_model_tuser  <= model_queue[0].user;
      end else begin
        s_model_tvalid <= 1'b0;
      end
    end
  end

  // EXPECTED LANE BEATS
  typedef struct {
    logic [31:0] data;
    logic        sof;
    logic        eol;
    int          index;
  } lane_beat_t;

  lane_beat_t range_expect[4][$];
  lane_beat_t model_expect[4][$];
  int         beat_index[2] = '{0, 0};
  bit         range_synced = 0;
  bit         model_synced = 0;

  task automatic expect_beat(input int stream, input logic [31:0] data);
    lane_beat_t e;
    int beat;
    beat = data_beat(data);
    for (int k = 0; k < 4; k++) begin
      if (beat >= LANE_FIRST[k] && beat <= LANE_LAST[k]) begin
        e.data  = data;
        e.sof   = (data_line(data) == 0) && (beat == LANE_FIRST[k]);
        e.eol   = beat == LANE_LAST[k];
        e.index = beat_index[stream];
        if (stream == 0) range_expect[k].push_back(e);
        else             model_expect[k].push_back(e);
      end
    end
    beat_index[stream]++;
  endtask

  task automatic clear_expectations();
    for (int k = 0; k < 4; k++) begin
      range_expect[k].delete();
      model_expect[k].delete();
    end
  endtask

  // A lane may take beat n only once every lane has taken the beats before n.
  function automatic bit lanes_behind(ref lane_beat_t expect_queue[4][$], input int index);
    for (int j = 0; j < 4; j++) begin
      if (expect_queue[j].size() > 0 && expect_queue[j][0].index < index) return 1;
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    if (rst_n && !abort_inspection) begin
      if (range_fire) begin
        if (s_range_tuser) range_synced = 1;
        if (range_synced && scoreboard_on) expect_beat(0, s_range_tdata);
      end
      if (model_fire) begin
        if (s_model_tuser) model_synced = 1;
        if (model_synced && scoreboard_on) expect_beat(1, s_model_tdata);
      end
    end
  end

  // BAND LAST BEAT
  // band_last_beat follows the acceptance by two cycles, the first in the port bank. An abort in
  // either cycle drops it.
  bit expected_last;
  bit expected_last_bank = 0;
  bit expected_last_before = 0;
  always @(posedge clk) begin
    if (rst_n) begin
      expected_last = range_fire && range_synced && (data_beat(s_range_tdata) == 239) &&
                      (data_line(s_range_tdata) % 8 == 7);
      if (scoreboard_on && (band_last_beat != expected_last_before)) begin
        fail($sformatf("band_last_beat %0b, expected %0b", band_last_beat, expected_last_before));
      end
      expected_last_before = expected_last_bank && !abort_inspection;
      expected_last_bank   = expected_last && !abort_inspection;
    end else begin
      expected_last_before = 0;
      expected_last_bank   = 0;
    end
  end

  // LANES
  int  tiles_left[4] = '{0, 0, 0, 0};
  int  tiles_done[4] = '{0, 0, 0, 0};
  bit  next_is_last[4] = '{0, 0, 0, 0};
  int  stream_jobs = 0;
  int  stream_rows = 0;

  // Like the lanes, the model takes the abort one cycle late.
  logic abort_late = 1'b0;
  always @(posedge clk) abort_late <= abort_inspection;

  always @(posedge clk) begin
    if (!rst_n || abort_late) begin
      for (int k = 0; k < 4; k++) begin
        tiles_left[k]   = 0;
        tiles_done[k]   = 0;
        next_is_last[k] = 0;
      end
      stream_jobs  = 0;
      stream_rows  = 0;
      run_valid   <= 1'b0;
      run_eor     <= 1'b0;
      rng_ready   <= '0;
      mdl_ready   <= '0;
      run_ready   <= 1'b0;
    end else begin
      if (range_fire && range_synced && !abort_inspection && (data_beat(s_range_tdata) == 239) &&
          (data_line(s_range_tdata) % 8 == 7)) begin
        for (int k = 0; k < 4; k++) begin
          if (tiles_done[k] < bands_accepted) begin
            fail($sformatf("band %0d last beat taken before lane %0d finished band %0d", bands_accepted, k, tiles_done[k]));
          end
        end
        bands_accepted++;
      end

      for (int k = 0; k < 4; k++) begin
        if (tiles_left[k] > 0) begin
          tiles_left[k]--;
          if (tiles_left[k] == 0) begin
            tiles_done[k]++;
            if (k == 3) stream_jobs++;
          end
        end
      end

      for (int k = 0; k < 4; k++) begin
        if (rng_valid[k] && rng_ready[k]) begin
          if (range_expect[k].size() == 0) begin
            fail($sformatf("lane %0d range beat %h not expected", k, rng_data[k]));
          end else begin
            lane_beat_t e;
            e = range_expect[k][0];
            if (lanes_behind(range_expect, e.index)) fail($sformatf("lane %0d range beat %h ahead of another lane", k, rng_data[k]));
            void'(range_expect[k].pop_front());
            if (e.data != rng_data[k] || e.sof != rng_sof[k] || e.eol != rng_eol[k]) begin
              fail($sformatf("lane %0d range got %h sof %0b eol %0b, expected %h sof %0b eol %0b",
                             k, rng_data[k], rng_sof[k], rng_eol[k], e.data, e.sof, e.eol));
            end
          end
          next_is_last[k] = (data_beat(rng_data[k]) == LANE_LAST[k] - 1) && (data_line(rng_data[k]) % 8 == 7);
          if ((data_beat(rng_data[k]) == LANE_LAST[k]) && (data_line(rng_data[k]) % 8 == 7)) begin
            tiles_left[k] = tile_cycles + k * tile_skew;
          end
        end
        if (mdl_valid[k] && mdl_ready[k]) begin
          if (model_expect[k].size() == 0) begin
            fail($sformatf("lane %0d model beat %h not expected", k, mdl_data[k]));
          end else begin
            lane_beat_t e;
            e = model_expect[k][0];
            if (lanes_behind(model_expect, e.index)) fail($sformatf("lane %0d model beat %h ahead of another lane", k, mdl_data[k]));
            void'(model_expect[k].pop_front());
            if (e.data != mdl_data[k] || e.sof != mdl_sof[k] || e.eol != mdl_eol[k]) begin
              fail($sformatf("lane %0d model got %h sof %0b eol %0b, expected %h sof %0b eol %0b",
                             k, mdl_data[k], mdl_sof[k], mdl_eol[k], e.data, e.sof, e.eol));
            end
          end
        end
      end

      // The lane holds its band's last beat while the previous band's tiles run.
      for (int k = 0; k < 4; k++) begin
        rng_ready[k] <= !(next_is_last[k] && tiles_left[k] > 0) && ($urandom_range(99) >= drop_percent);
        mdl_ready[k] <= $urandom_range(99) >= drop_percent;
      end

      // Lane 3 streams each tiled band as eight row ends.
      if (run_valid && run_ready) begin
        stream_rows++;
        if (stream_rows == 8) begin
          stream_rows = 0;
          stream_jobs--;
        end
      end
      run_valid    <= stream_jobs > 0;
      run_eor      <= 1'b1;
      run_band_end <= stream_rows == 7;
      run_ready    <= $urandom_range(99) >= 30;
    end
  end

  // TRAILERS
  // Each accepted band's trailer is reported sent a fixed time later.
  int trailer_due[$];
  always @(posedge clk) begin
    if (!rst_n || abort_inspection) begin
      trailer_due.delete();
      band_sent <= 1'b0;
    end else begin
      if (band_last_beat) trailer_due.push_back(cycle + 500);
      band_sent <= trailer_due.size() > 0 && trailer_due[0] <= cycle;
      if (trailer_due.size() > 0 && trailer_due[0] <= cycle) void'(trailer_due.pop_front());
    end
  end

  // PORT RULES
  // The lane beats come from registers, so they stop in the cycle after halt rises.
  logic halt_before = 1'b0;
  always @(posedge clk) begin
    if (s_range_tready != s_model_tready) fail("range and model tready differ");
    if (!rst_n && s_range_tready) fail("tready high in reset");
    if (halt && halt_before && (rng_valid != 0 || mdl_valid != 0)) fail("lane beat offered during halt");
    halt_before <= halt;
    if (counting_stalls && ((s_range_tvalid && !s_range_tready) || (s_model_tvalid && !s_model_tready))) begin
      stall_cycles++;
    end
    if (rst_n && s_range_tvalid && !s_range_tready && range_synced &&
        data_beat(s_range_tdata) == 239 && data_line(s_range_tdata) % 8 == 7) begin
      last_beats_held++;
    end
    if (frame_error) frame_errors++;
  end

  // BAND CONFIGURATION RULES
  // The lanes' configuration changes four cycles after the band's last beat is accepted,
  // two after band_last_beat, and holds the shadow of the cycle of band_last_beat.
  logic [14:0] tolerance_before;
  logic [14:0] shadow_before [2];
  logic [7:0]  frame_bands_before;
  logic        last_before [2];
  logic        frame_end_before [4];
  logic        synced_before [2];
  always @(posedge clk) begin
    if (rst_n && synced_before[1]) begin
      if (cfg_tolerance != tolerance_before && !last_before[1]) fail("tolerance changed inside a band");
      if (last_before[1] && cfg_tolerance != shadow_before[1]) fail("band took a stale tolerance");
      if (cfg_frame_bands != frame_bands_before && !(last_before[1] && frame_end_before[3])) fail("frame length changed inside a frame");
    end
    tolerance_before    <= cfg_tolerance;
    shadow_before[0]    <= shadow_tolerance;
    shadow_before[1]    <= shadow_before[0];
    frame_bands_before  <= cfg_frame_bands;
    last_before[0]      <= band_last_beat;
    last_before[1]      <= last_before[0];
    frame_end_before[0] <= (data_line(s_range_tdata) == 8 * int'(cfg_frame_bands) - 1);
    frame_end_before[1] <= frame_end_before[0];
    frame_end_before[2] <= frame_end_before[1];
    frame_end_before[3] <= frame_end_before[2];
    synced_before[0]    <= dut.range_sync;
    synced_before[1]    <= synced_before[0];
  end

  always @(posedge clk) cycle <= cycle + 1;

  // SEQUENCES
  task automatic reset_dut();
    @(negedge clk);
    rst_n = 1'b0;
    range_queue.delete();
    model_queue.delete();
    clear_expectations();
    range_synced   = 0;
    model_synced   = 0;
    bands_accepted = 0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    if (s_range_tready) fail("tready high in the first cycle after reset");
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((range_queue.size() > 0 || model_queue.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      if (range_expect[k].size() != 0) fail($sformatf("lane %0d misses %0d range beats", k, range_expect[k].size()));
      if (model_expect[k].size() != 0) fail($sformatf("lane %0d misses %0d model beats", k, model_expect[k].size()));
    end
  endtask

  // Range frames of FRAME_BANDS bands, model 8 lines ahead, one line per period.
  task automatic queue_frames(input int frames, input int bands, input int period, input int lead);
    int start;
    int lines;
    start = cycle + 10;
    lines = 8 * bands;
    for (int f = 0; f < frames; f++) begin
      for (int l = 0; l < lines; l++) begin
        queue_line(1, f, l, start + (f * lines + l) * period, 1, 1, 0);
        queue_line(0, f, l, start + (f * lines + l + lead) * period, 1, 1, 0);
      end
    end
  endtask

  initial begin
    int start;
    int bands_before;

    // NOMINAL RATE
    // Back-to-back bursts, one line per 1,150 cycles: no stall cycle at all.
    shadow_frame_bands = 8'd2;
    tile_cycles        = 6300;
    gap_percent        = 0;
    drop_percent       = 0;
    reset_dut();
    counting_stalls = 1;
    queue_frames(2, 2, 1150, 8);
    drain(60000);
    counting_stalls = 0;
    $display("nominal: bands %0d, stall cycles %0d, held last beats %0d", bands_accepted, stall_cycles, last_beats_held);
    if (bands_accepted != 4) fail("nominal run did not finish four bands");
    if (stall_cycles != 0) fail("nominal run stalled");
    repeat (600) @(posedge clk);
    if (band_in_flight) fail("band_in_flight high with every trailer sent");

    // FAST INPUT
    // Lines every 300 cycles: the band's last beat waits for the lanes, routing stays exact.
    // Lane 3 is the slowest, so only its readiness can release the band's last beat.
    shadow_frame_bands = 8'd3;
    tile_cycles        = 6000;
    tile_skew          = 200;
    gap_percent        = 10;
    drop_percent       = 5;
    stall_cycles       = 0;
    last_beats_held    = 0;
    reset_dut();
    counting_stalls = 1;
    queue_frames(2, 3, 300, 8);
    fork
      begin
        repeat (60) begin
          repeat ($urandom_range(3000, 300)) @(posedge clk);
          shadow_tolerance = 15'($urandom_range(100));
          if (bands_accepted == 4) shadow_frame_bands = 8'd5;
        end
      end
    join_none
    drain(200000);
    disable fork;
    counting_stalls = 0;
    $display("fast: bands %0d, stall cycles %0d, held last beats %0d", bands_accepted, stall_cycles, last_beats_held);
    if (bands_accepted != 6) fail("fast run did not finish six bands");
    if (last_beats_held == 0) fail("fast run never held a band's last beat");
    if (cfg_frame_bands != 8'd5) fail("new frame length not taken at the frame end");

    // RECORD QUEUE FULL
    // A full record queue holds the band's last beat and nothing else.
    tile_skew          = 0;
    shadow_frame_bands = 8'd2;
    tile_cycles        = 100;
    gap_percent        = 0;
    drop_percent       = 0;
    last_beats_held    = 0;
    reset_dut();
    queue_full = 1'b1;
    queue_frames(1, 2, 250, 0);
    repeat (2200) @(posedge clk);
    if (bands_accepted != 0) fail("band accepted while the record queue is full");
    if (last_beats_held == 0) fail("queue full did not hold the last beat");
    queue_full = 1'b0;
    drain(20000);
    if (bands_accepted != 2) fail("bands not accepted after the queue freed");

    // SEEK AND FRAME ERRORS
    // Beats before tuser are dropped; a missing tlast, a stray tuser and a missing tuser are each flagged.
    shadow_frame_bands = 8'd2;
    tile_cycles        = 200;
    frame_errors       = 0;
    reset_dut();
    start = cycle + 10;
    queue_line(0, 99, 3, start, 0, 1, 0);
    queue_line(1, 99, 3, start, 0, 1, 0);
    for (int l = 0; l < 16; l++) begin
      queue_line(0, 0, l, start, 1, l != 2, l == 5);
      queue_line(1, 0, l, start, 1, 1, 0);
    end
    for (int l = 0; l < 16; l++) begin
      queue_line(0, 1, l, start, 0, 1, 0);
      queue_line(1, 1, l, start, 1, 1, 0);
    end
    drain(40000);
    $display("errors: frame error pulses %0d", frame_errors);
    if (frame_errors != 3) fail($sformatf("expected 3 frame errors, saw %0d", frame_errors));

    // ABORT
    // A BIST start in mid-band flushes the buffers; the streams then wait for the next tuser.
    shadow_frame_bands = 8'd2;
    tile_cycles        = 300;
    reset_dut();
    queue_frames(2, 2, 400, 4);
    wait (run_valid);
    if (!band_in_flight) fail("band_in_flight low in mid-band");
    bands_before = bands_accepted;
    // The lanes hold their readies low first, so beats are waiting when halt rises.
    drop_percent = 100;
    repeat (3) @(posedge clk);
    @(negedge clk) halt = 1'b1;
    @(negedge clk) abort_inspection = 1'b1;
    @(negedge clk) abort_inspection = 1'b0;
    drop_percent = 0;
    clear_expectations();
    range_synced = 0;
    model_synced = 0;
    bands_accepted = 0;
    repeat (100) @(posedge clk);
    if (s_range_tready) fail("tready high during halt");
    @(negedge clk) halt = 1'b0;
    @(posedge clk);
    @(posedge clk);
    stall_cycles    = 0;
    counting_stalls = 1;
    drain(40000);
    counting_stalls = 0;
    $display("abort: bands before %0d, after %0d, stall cycles after %0d", bands_before, bands_accepted, stall_cycles);
    if (stall_cycles != 0) fail("stalls after the abort");
    if (bands_accepted != 2) fail("the frame after the abort did not complete");
    repeat (600) @(posedge clk);
    if (band_in_flight) fail("band_in_flight high after the frame that followed the abort");
    if (dut.lane3_pending != 2'd0) fail("lane 3 band count off after the abort");

    // ABORT AT A BAND'S LAST BEAT
    // Halt rises in the cycle in which the port takes a band's last range beat. The beat reaches
    // the port bank in the abort cycle, so it must be dropped without a band_last_beat.
    reset_dut();
    queue_frames(1, 2, 400, 4);
    @(negedge clk);
    while (!(s_range_tvalid && s_range_tready && range_synced && data_beat(s_range_tdata) == 239 &&
             data_line(s_range_tdata) % 8 == 7))
      @(negedge clk);
    halt = 1'b1;
    @(negedge clk) abort_inspection = 1'b1;
    @(negedge clk) abort_inspection = 1'b0;
    clear_expectations();
    range_synced = 0;
    model_synced = 0;
    bands_accepted = 0;
    repeat (100) @(posedge clk);
    if (band_in_flight || dut.bands_unsent != 3'd0 || dut.lane3_pending != 2'd0)
      fail("band state left after an abort at a band's last beat");
    @(negedge clk) halt = 1'b0;
    queue_frames(1, 2, 400, 4);
    drain(40000);
    $display("abort at a last beat: bands after %0d", bands_accepted);
    if (bands_accepted != 2) fail("the frame after the abort at a last beat did not complete");

    // RESET IN MID-TRAFFIC
    // rst_n in mid-band; the next frame after it is routed exactly and accepted at once.
    queue_frames(2, 2, 400, 4);
    repeat (2500) @(posedge clk);
    if (!band_in_flight) fail("no band in flight before the reset");
    reset_dut();
    if (band_in_flight || rng_valid != 0 || mdl_valid != 0) fail("state left after rst_n");
    queue_frames(1, 2, 400, 4);
    drain(40000);
    $display("reset: bands after %0d", bands_accepted);
    if (bands_accepted != 2) fail("the frame after the reset did not complete");

    if (errors == 0) $display("PASS tb_stream_splitter");
    else             $display("FAIL tb_stream_splitter: %0d errors", errors);
    $finish;
  end

endmodule
