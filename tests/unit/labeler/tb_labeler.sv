// Unit bench for the labeler and the record scheduler against the reference model's records.
`timescale 1ns/1ps
module tb_labeler;

  parameter int REGION_ENTRIES = 16;

  localparam int  LANE_WORDS = 1 << 18;
  localparam int  BEAT_WORDS = 1 << 16;
  localparam int  BANDS_MAX  = 256;
  localparam int  RELEASE    = 8192;
  localparam int  RUN_SLOTS  = 80;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic abort = 1'b0;

  always #5 clk = !clk;

  // DEVICE UNDER TEST
  logic [3:0]       run_valid = '0;
  logic [3:0]       run_ready;
  logic [3:0]       run_eor = '0;
  logic [3:0]       run_band_end = '0;
  logic [3:0]       run_frame_end = '0;
  logic [3:0][6:0]  run_start = '0;
  logic [3:0][6:0]  run_end = '0;
  logic [3:0][6:0]  run_count = '0;
  logic [3:0][21:0] run_sum = '0;

  logic        record_valid;
  logic        record_ready;
  logic        record_band_end;
  logic [8:0]  record_first_column;
  logic [8:0]  record_last_column;
  logic [10:0] record_first_row;
  logic [10:0] record_last_row;
  logic [23:0] record_area;
  logic [39:0] record_volume;
  logic [15:0] record_overflow_runs;
  logic [15:0] record_frame;
  logic [7:0]  record_band;

  logic        band_last_beat = 1'b0;
  logic        queue_full;
  logic        sticky_late = 1'b0;
  logic        late;
  logic        record_sent;
  logic        band_sent;
  logic [15:0] overflow_runs_add;
  logic [63:0] m_rec_tdata;
  logic        m_rec_tvalid;
  logic        m_rec_tready = 1'b1;
  logic        m_rec_tlast;

  sdd_labeler #(
    .REGION_ENTRIES (REGION_ENTRIES)
  ) u_labeler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (1'b0),
    .abort                (abort),
    .run_valid            (run_valid),
    .run_ready            (run_ready),
    .run_eor              (run_eor),
    .run_band_end         (run_band_end),
    .run_frame_end        (run_frame_end),
    .run_start            (run_start),
    .run_end              (run_end),
    .run_count            (run_count),
    .run_sum              (run_sum),
    .run_edge_west        (4'b0),
    .run_edge_east        (4'b0),
    .run_overflow         (4'b0),
    .record_valid         (record_valid),
    .record_ready         (record_ready),
    .record_band_end      (record_band_end),
    .record_first_column  (record_first_column),
    .record_last_column   (record_last_column),
    .record_first_row     (record_first_row),
    .record_last_row      (record_last_row),
    .record_area          (record_area),
    .record_volume        (record_volume),
    .record_overflow_runs (record_overflow_runs),
    .record_frame         (record_frame),
    .record_band          (record_band)
  );

  sdd_record_scheduler u_scheduler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (1'b0),
    .abort                (abort),
    .band_last_beat       (band_last_beat),
    .queue_full           (queue_full),
    .record_valid         (record_valid),
    .record_ready         (record_ready),
    .record_band_end      (record_band_end),
    .record_first_column  (record_first_column),
    .record_last_column   (record_last_column),
    .record_first_row     (record_first_row),
    .record_last_row      (record_last_row),
    .record_area          (record_area),
    .record_volume        (record_volume),
    .record_overflow_runs (record_overflow_runs),
    .record_frame         (record_frame),
    .record_band          (record_band),
    .sticky_late          (sticky_late),
    .late                 (late),
    .record_sent          (record_sent),
    .band_sent            (band_sent),
    .overflow_runs_add    (overflow_runs_add),
    .m_rec_tdata          (m_rec_tdata),
    .m_rec_tvalid         (m_rec_tvalid),
    .m_rec_tready         (m_rec_tready),
    .m_rec_tlast          (m_rec_tlast)
  );

  // CASE FILES
  logic [45:0] lane0_words [LANE_WORDS];
  logic [45:0] lane1_words [LANE_WORDS];
  logic [45:0] lane2_words [LANE_WORDS];
  logic [45:0] lane3_words [LANE_WORDS];
  logic [64:0] expected [BEAT_WORDS];
  logic [31:0] band_beats [BANDS_MAX];
  logic [31:0] counts [9];

  string directory;
  string name;
  int    period = 9200;
  int    tile = 6300;
  int    gap = 20;
  int    ready = 100;
  int    stall_band = -1;
  int    stall_offset = 0;
  int    stall_cycles = 0;
  int    abort_band = -1;
  int    abort_delay = 0;
  int    min_occupancy = 0;
  bit    expect_on_time;
  bit    expect_all_late;
  bit    expect_mask;
  bit [63:0] late_mask;

  int lane_count [4];
  int stream_bands;
  int bands;

  function automatic logic [45:0] lane_word(int lane, int index);
    case (lane)
      0:       return lane0_words[index];
      1:       return lane1_words[index];
      2:       return lane2_words[index];
      default: return lane3_words[index];
    endcase
  endfunction

  // ERRORS
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %s cycle %0d: %s", name, cycle, message);
    end
  endtask

  // SPLITTER AND LANES
  // Every posedge block sees cycle as the index of the cycle that just ended.
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  longint last_beat_cycle [BANDS_MAX];
  longint stream_start [BANDS_MAX];
  longint next_allowed = 0;
  longint abort_cycle = -1;
  int     bands_issued = 0;
  int     lane_pointer [4] = '{default: 0};
  int     lane_band [4] = '{default: 0};
  longint stall_begin = -1;
  int     held_cycles = 0;
  int     min_held = 0;
  int     release_stall = 0;
  int     delay_band = -1;
  int     delay_cycles = 0;
  bit     release_hold;

  // stream index of an output band: the aborted band has no output
  function automatic int stream_index(int band);
    return (abort_band >= 0 && band >= abort_band) ? band + 1 : band;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      band_last_beat <= 1'b0;
      abort <= 1'b0;

      // band's last range beat, once the previous band's tiles are done
      if (queue_full && bands_issued < stream_bands && cycle >= next_allowed) begin
        held_cycles++;
      end
      if (bands_issued < stream_bands && !queue_full && cycle >= next_allowed && !band_last_beat) begin
        band_last_beat <= 1'b1;
        // the splitter reports the port's acceptance two cycles late
        last_beat_cycle[bands_issued] = cycle - 1;
        stream_start[bands_issued] = cycle + 1 + tile;
        next_allowed = cycle + 1 + ((period > tile) ? period : tile);
        if (bands_issued + 1 == delay_band) begin
          next_allowed += delay_cycles;
        end
        if (bands_issued == stall_band) begin
          stall_begin = last_beat_cycle[stall_band] + stall_offset;
        end
        bands_issued++;
      end

      // abort while the lanes stream the aborted band
      if (abort_band >= 0 && abort_cycle < 0 && bands_issued > abort_band &&
          cycle == stream_start[abort_band] + abort_delay) begin
        abort <= 1'b1;
        abort_cycle = cycle + 1;
        next_allowed = cycle + 200;
        for (int lane = 0; lane < 4; lane++) begin
          while (lane_band[lane] <= abort_band) begin
            logic [45:0] word;
            word = lane_word(lane, lane_pointer[lane]);
            lane_pointer[lane]++;
            if (word[45] && word[44]) begin
              lane_band[lane]++;
            end
          end
          run_valid[lane] <= 1'b0;
        end
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          logic taken;
          taken = run_valid[lane] && run_ready[lane];
          if (taken) begin
            if (run_eor[lane] && run_band_end[lane]) begin
              lane_band[lane]++;
            end
            lane_pointer[lane]++;
          end
          if (!run_valid[lane] || taken) begin
            if (lane_pointer[lane] < lane_count[lane] && lane_band[lane] < bands_issued &&
                cycle + 1 >= stream_start[lane_band[lane]] && $urandom_range(99) >= gap) begin
              logic [45:0] word;
              word = lane_word(lane, lane_pointer[lane]);
              run_valid[lane]     <= 1'b1;
              run_eor[lane]       <= word[45];
              run_band_end[lane]  <= word[44];
              run_frame_end[lane] <= word[43];
              run_start[lane]     <= word[42:36];
              run_end[lane]       <= word[35:29];
              run_count[lane]     <= word[28:22];
              run_sum[lane]       <= word[21:0];
            end else begin
              run_valid[lane] <= 1'b0;
            end
          end
        end
      end

      // record sink, optionally not ready from the release cycle of every odd band
      release_hold = 0;
      for (int band = 1; band < bands_issued; band += 2) begin
        if (release_stall > 0 && cycle + 1 >= last_beat_cycle[band] + RELEASE &&
            cycle + 1 < last_beat_cycle[band] + RELEASE + release_stall) begin
          release_hold = 1;
        end
      end
      if (release_hold || (stall_begin >= 0 && cycle + 1 >= stall_begin &&
                           cycle + 1 < stall_begin + stall_cycles)) begin
        m_rec_tready <= 1'b0;
      end else begin
        m_rec_tready <= $urandom_range(99) < ready;
      end

      sticky_late <= sticky_late || late;
    end
  end

  // RECORD MONITOR
  // A band is late when its first beat is not offered in its release cycle. A
  // trailer's sticky bit shows every release missed up to the cycle in which the
  // trailer is first offered.
  int          out_band = 0;
  int          expected_pointer = 0;
  int          band_beat = 0;
  bit          band_offered = 0;
  bit          band_on_time = 0;
  bit          held = 0;
  logic [63:0] held_data;
  logic        held_last;
  longint      offer_cycle = 0;
  longint      first_missed = -1;
  longint      missed_cycles [$];
  int          missed_releases = 0;
  int          late_bands = 0;
  int          late_pulses = 0;
  int          records_sent = 0;
  int          bands_sent = 0;
  longint      overflow_runs_sum = 0;
  bit          abort_seen = 0;

  function automatic logic [63:0] trailer_mask(logic [63:0] data, logic last);
    return last ? {2'b00, data[61:0]} : data;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (record_sent) begin
        records_sent++;
      end
      if (band_sent) begin
        bands_sent++;
        overflow_runs_sum += overflow_runs_add;
      end

      // missed releases and late pulses
      for (int band = out_band; band < bands && stream_index(band) < bands_issued; band++) begin
        if (!abort && cycle == last_beat_cycle[stream_index(band)] + RELEASE &&
            !(band == out_band && !band_offered && m_rec_tvalid)) begin
          missed_releases++;
          missed_cycles.push_back(cycle);
          if (first_missed < 0) begin
            first_missed = cycle;
          end
        end
      end
      if (late) begin
        late_pulses++;
        if (missed_cycles.size() == 0) begin
          fail("late pulse without a missed release");
        end else begin
          if (cycle - missed_cycles[0] > 2) begin
            fail($sformatf("late pulse %0d cycles after the missed release", cycle - missed_cycles[0]));
          end
          void'(missed_cycles.pop_front());
        end
      end

      // stream rules
      if (held && !abort_seen) begin
        if (!m_rec_tvalid || m_rec_tdata != held_data || m_rec_tlast != held_last) begin
          fail("record beat changed while stalled");
        end
      end
      if (m_rec_tvalid && !held) begin
        offer_cycle = cycle;
      end
      held = m_rec_tvalid && !m_rec_tready;
      held_data = m_rec_tdata;
      held_last = m_rec_tlast;

      if (abort_seen) begin
        band_offered = 0;
        band_beat = 0;
        held = 0;
      end else if (band_offered && !m_rec_tvalid) begin
        fail("gap inside a band");
      end
      abort_seen = abort;

      if (m_rec_tvalid && !abort) begin
        if (out_band >= bands) begin
          fail("record beat after the last band");
        end else begin
          longint due;
          due = last_beat_cycle[stream_index(out_band)] + RELEASE;
          if (!band_offered) begin
            band_offered = 1;
            band_on_time = cycle == due;
            if (cycle < due) begin
              fail($sformatf("band %0d offered %0d cycles early", out_band, due - cycle));
            end
          end
          if (m_rec_tready) begin
            if (trailer_mask(m_rec_tdata, m_rec_tlast) !=
                trailer_mask(expected[expected_pointer + band_beat][63:0], m_rec_tlast)) begin
              fail($sformatf("band %0d beat %0d is %h, expected %h", out_band, band_beat, m_rec_tdata,
                             expected[expected_pointer + band_beat][63:0]));
            end
            if (m_rec_tlast != expected[expected_pointer + band_beat][64]) begin
              fail($sformatf("band %0d beat %0d tlast %0d", out_band, band_beat, m_rec_tlast));
            end
            band_beat++;
            if (m_rec_tlast) begin
              bit sticky;
              if (band_beat != band_beats[out_band]) begin
                fail($sformatf("band %0d has %0d beats, expected %0d", out_band, band_beat,
                               band_beats[out_band]));
              end

              // late bits
              sticky = !band_on_time || (first_missed >= 0 && first_missed <= offer_cycle);
              if (m_rec_tdata[63] != !band_on_time) begin
                fail($sformatf("band %0d late bit %0d, offered on time %0d", out_band, m_rec_tdata[63],
                               band_on_time));
              end
              if (m_rec_tdata[62] != sticky) begin
                fail($sformatf("band %0d sticky bit %0d, first missed release %0d, trailer offered %0d",
                               out_band, m_rec_tdata[62], first_missed, offer_cycle));
              end
              if (m_rec_tdata[63]) begin
                late_bands++;
              end
              if (expect_on_time && !band_on_time) begin
                fail($sformatf("band %0d late, offered %0d cycles after its due cycle", out_band,
                               cycle - due));
              end
              if (expect_all_late && band_on_time) begin
                fail($sformatf("band %0d on time", out_band));
              end
              if (expect_mask && band_on_time == late_mask[out_band]) begin
                fail($sformatf("band %0d offered on time %0d", out_band, band_on_time));
              end

              expected_pointer += band_beat;
              band_beat = 0;
              band_offered = 0;
              out_band++;
            end
          end
        end
      end
    end
  end

  // LABELER MEASUREMENTS
  int     occupancy;
  int     max_occupancy = 0;
  int     pushed_bands = 0;
  longint labeling;
  longint max_labeling = 0;
  longint wait_cycles = 0;
  longint min_wait = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      occupancy = (int'(u_labeler.u_run_list.mark) - int'(u_labeler.u_run_list.head) + RUN_SLOTS) % RUN_SLOTS +
                  (int'(u_labeler.u_run_list.tail) - int'(u_labeler.u_run_list.mark) + RUN_SLOTS) % RUN_SLOTS;
      if (occupancy > max_occupancy) begin
        max_occupancy = occupancy;
      end
      if (u_labeler.band_push && !abort) begin
        labeling = cycle - stream_start[pushed_bands];
        if (labeling > max_labeling) begin
          max_labeling = labeling;
        end
        pushed_bands++;
      end
      if (abort) begin
        pushed_bands = abort_band + 1;
      end
      // lane 0 held back at a band's first row
      if (u_labeler.band_wait && run_valid[0] && !abort) begin
        wait_cycles++;
      end
      if (u_labeler.u_queue.count == 3'd4 && u_labeler.band_push) begin
        fail("record queue overflow");
      end
    end
  end

  // SEQUENCE
  initial begin
    string path;
    int    counts_file;
    if (!$value$plusargs("dir=%s", directory) || !$value$plusargs("case=%s", name)) begin
      $display("ERROR missing +dir or +case");
      $finish;
    end
    void'($value$plusargs("period=%d", period));
    void'($value$plusargs("tile=%d", tile));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("ready=%d", ready));
    void'($value$plusargs("stall_band=%d", stall_band));
    void'($value$plusargs("stall_offset=%d", stall_offset));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    void'($value$plusargs("abort_band=%d", abort_band));
    void'($value$plusargs("abort_delay=%d", abort_delay));
    void'($value$plusargs("min_occupancy=%d", min_occupancy));
    void'($value$plusargs("min_held=%d", min_held));
    void'($value$plusargs("release_stall=%d", release_stall));
    void'($value$plusargs("delay_band=%d", delay_band));
    void'($value$plusargs("delay_cycles=%d", delay_cycles));
    void'($value$plusargs("min_wait=%d", min_wait));
    expect_on_time = $test$plusargs("on_time");
    expect_all_late = $test$plusargs("all_late");
    expect_mask = $value$plusargs("late_mask=%h", late_mask);

    path = {directory, "/", name};
    counts_file = $fopen({path, "_counts.hex"}, "r");
    if (counts_file == 0) begin
      $display("FAIL %s: no case files at %s", name, path);
      $finish;
    end
    $fclose(counts_file);
    $readmemh({path, "_lane0.hex"}, lane0_words);
    $readmemh({path, "_lane1.hex"}, lane1_words);
    $readmemh({path, "_lane2.hex"}, lane2_words);
    $readmemh({path, "_lane3.hex"}, lane3_words);
    $readmemh({path, "_expected.hex"}, expected);
    $readmemh({path, "_band_beats.hex"}, band_beats);
    $readmemh({path, "_counts.hex"}, counts);
    for (int lane = 0; lane < 4; lane++) begin
      lane_count[lane] = counts[lane];
    end
    stream_bands = counts[4];
    bands = counts[5];
    if (bands == 0 || stream_bands < bands) begin
      $display("FAIL %s: the case holds no bands", name);
      $finish;
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    while (out_band < bands && cycle < 64'd4_000_000) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (out_band < bands) begin
      fail($sformatf("timeout with %0d of %0d bands sent", out_band, bands));
    end
    if (records_sent != counts[7]) begin
      fail($sformatf("%0d records counted, expected %0d", records_sent, counts[7]));
    end
    if (bands_sent != bands) begin
      fail($sformatf("%0d bands counted, expected %0d", bands_sent, bands));
    end
    if (overflow_runs_sum != counts[8]) begin
      fail($sformatf("%0d overflow runs counted, expected %0d", overflow_runs_sum, counts[8]));
    end
    if (late_pulses != late_bands || missed_releases != late_bands) begin
      fail($sformatf("%0d late pulses and %0d missed releases for %0d late bands", late_pulses, missed_releases,
                     late_bands));
    end
    if (wait_cycles < min_wait || (expect_on_time && wait_cycles != 0)) begin
      fail($sformatf("lane 0 waited %0d cycles at band starts", wait_cycles));
    end
    if (max_occupancy > RUN_SLOTS || max_occupancy < min_occupancy) begin
      fail($sformatf("run list held %0d runs", max_occupancy));
    end
    if (held_cycles < min_held) begin
      fail($sformatf("a full record queue held the last range beat for %0d cycles", held_cycles));
    end

    $display("%s %s entries %0d: bands %0d beats %0d records %0d overflow runs %0d late bands %0d max runs listed %0d max labeling cycles %0d held cycles %0d band start wait %0d",
             errors == 0 ? "PASS" : "FAIL", name, REGION_ENTRIES, bands, expected_pointer, records_sent,
             overflow_runs_sum, late_bands, max_occupancy, max_labeling, held_cycles, wait_cycles);
    $finish;
  end

endmodule
