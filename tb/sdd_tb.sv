`timescale 1ns / 1ps

module sdd_tb;

  // CONSTANTS
  localparam int BEATS_PER_LINE = 240;
  localparam int LINES_PER_BAND = 8;
  localparam int BEATS_PER_BAND = BEATS_PER_LINE * LINES_PER_BAND;
  localparam int RELEASE_CYCLES = 8192;
  localparam int QUEUE_BANDS = 4;
  localparam int WORKLOAD_LINE_CYCLES = 1150;
  localparam int FAST_LINE_CYCLES = 300;
  localparam int TILE_MIN_CYCLES = 320;       // five passes of 64 samples
  localparam int TILE_MAX_CYCLES = 420;
  localparam int TILES_PER_LANE = 15;
  localparam int LEAD_MIN_LINES = 4;
  localparam int BIST_OPERATIONS = 5120;      // ten March C- operations on 512 words
  localparam int BIST_MAX_CYCLES = 6000;
  localparam int SYNC_CYCLES = 2;
  localparam int MAX_STREAM_BEATS = 1 << 18;
  localparam int MAX_RECORD_BEATS = 1 << 16;
  localparam int MAX_BANDS = 4096;
  localparam int RANGE = 0;
  localparam int MODEL = 1;

  localparam logic [31:0] ID_VALUE = 32'h5DD0_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h05DD_A0C1;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_FRAME_BANDS = 12'h008;
  localparam logic [11:0] ADDR_TOLERANCE = 12'h00C;
  localparam logic [11:0] ADDR_DET_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_BANDS = 12'h018;
  localparam logic [11:0] ADDR_RECORDS = 12'h01C;
  localparam logic [11:0] ADDR_OVERFLOW_RUNS = 12'h020;
  localparam logic [11:0] ADDR_SINGULAR = 12'h024;
  localparam logic [11:0] ADDR_LONGEST_TILE = 12'h028;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h02C;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h030;
  localparam logic [11:0] ADDR_BIST_CYCLES = 12'h034;

  localparam int STATUS_LATE = 0;
  localparam int STATUS_FRAME_ERROR = 1;
  localparam int STATUS_LEAD_ERROR = 2;
  localparam int STATUS_OVERFLOW = 3;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_ABORT = 5;

  localparam int CTRL_IRQ_LATE = 0;
  localparam int CTRL_IRQ_ERROR = 1;
  localparam int CTRL_IRQ_BIST = 2;

  localparam int BIST_DONE = 24;
  localparam int BIST_BUSY = 25;
  localparam int BIST_FROM_AHB = 26;
  localparam int BIST_FROM_TAP = 27;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // pacing patterns of the stream sources
  localparam int PACE_WORKLOAD = 0;           // model burst, then range burst
  localparam int PACE_TOGETHER = 1;           // both bursts in the same cycles, offset walks through the period
  localparam int PACE_SPREAD = 2;             // one beat every four or five cycles
  localparam int PACE_RANDOM = 3;             // random gaps inside the line
  localparam int PACE_FAST = 4;               // both bursts at the start of each period
  localparam int PACE_STAGGER = 5;            // range burst first, model burst one or two cycles behind by band

  // record ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;

  // irq expectations
  localparam int IRQ_LOW = 0;
  localparam int IRQ_FOLLOWS_LATE = 1;
  localparam int IRQ_FREE = 2;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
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
  logic [1:0]  htrans = HTRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = 3'd0;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;

  // single slave, so the slave's own ready closes the loop
  assign hready = hreadyout;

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

  // CLOCKS
  real clock_period_ns = 8.695;

  initial begin
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    forever #(clock_period_ns / 2.0) clk = ~clk;
  end

  always #25 tck = ~tck;

  // Both resets fall after time 0, so that asynchronous resets see an edge.
  initial begin
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
  end

  int  cycle = 0;
  real edge_time = 0.0;
  real edge_spacing = 0.0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    edge_spacing <= $realtime - edge_time;
    edge_time <= $realtime;
  end

  // VERDICT
  string test_name = "workload";
  bit    trace = 0;
  string case_name = "";
  int    error_count = 0;
  int    watchdog_cycles = 400000;
  int    watchdog_start = 0;            // cycle at which the current run of a chain began

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("CHECK FAIL at cycle %0d: %s", cycle, message);
    if (error_count == 40)
      $display("later failures are counted, not printed");
  endfunction

  function automatic void expect_equal(string what, longint actual, longint expected);
    if (actual != expected)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in run %s", error_count, test_name);
    $finish;
  endtask

  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle - watchdog_start >= watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still busy after %0d cycles", test_name, cycle - watchdog_start));
      finish_run();
    end
  end

  // CASE FILES
  logic [31:0] case_config [16];
  logic [35:0] range_file [MAX_STREAM_BEATS];
  logic [35:0] model_file [MAX_STREAM_BEATS];
  logic [67:0] record_file [MAX_RECORD_BEATS];
  int          range_beats_total = 0;
  int          model_beats_total = 0;
  int          record_beats_total = 0;
  int          case_lead = 0;
  int          case_bands = 0;
  int          frame_start_line [MAX_BANDS];
  int          frame_count = 0;
  int          band_record_start [MAX_BANDS];
  logic [59:0] clean_tiles [MAX_BANDS];     // tiles of each band that must hold no defect height

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic logic [35:0] stream_beat(int stream, int index);
    return (stream == RANGE) ? range_file[index] : model_file[index];
  endfunction

  task automatic load_case(string name);
    string folder;
    int    trailers;

    folder = {"tests/cases/", name};
    foreach (case_config[i])
      case_config[i] = '0;
    if (!file_exists({folder, "/config.hex"}) || !file_exists({folder, "/range.hex"})
        || !file_exists({folder, "/model.hex"}) || !file_exists({folder, "/records.hex"})) begin
      fail($sformatf("case %s is missing one of config.hex, range.hex, model.hex, records.hex", folder));
      finish_run();
    end
    $readmemh({folder, "/config.hex"}, case_config);
    range_beats_total = int'(case_config[3]);
    model_beats_total = int'(case_config[4]);
    record_beats_total = int'(case_config[5]);
    case_lead = int'(case_config[8]);
    if (range_beats_total <= 0 || range_beats_total > MAX_STREAM_BEATS || range_beats_total % BEATS_PER_BAND != 0
        || model_beats_total != range_beats_total + case_lead * BEATS_PER_LINE
        || record_beats_total <= 0 || record_beats_total > MAX_RECORD_BEATS || case_lead < 4 || case_lead > 12) begin
      fail($sformatf("case %s: inconsistent sizes (range %0d, model %0d, records %0d, lead %0d)",
                     name, range_beats_total, model_beats_total, record_beats_total, case_lead));
      finish_run();
    end
    $readmemh({folder, "/range.hex"}, range_file, 0, range_beats_total - 1);
    $readmemh({folder, "/model.hex"}, model_file, 0, model_beats_total - 1);
    $readmemh({folder, "/records.hex"}, record_file, 0, record_beats_total - 1);

    // frames and bands of the range stream
    case_bands = range_beats_total / BEATS_PER_BAND;
    frame_count = 0;
    for (int line = 0; line < range_beats_total / BEATS_PER_LINE; line++) begin
      if (range_file[line * BEATS_PER_LINE][33]) begin
        if (line % LINES_PER_BAND != 0)
          fail($sformatf("case %s: range frame start at line %0d is not on a band", name, line));
        frame_start_line[frame_count] = line;
        frame_count++;
      end
    end
    if (!range_file[0][33] || !model_file[0][33])
      fail($sformatf("case %s: a stream does not start with tuser", name));
    if (int'(case_config[9]) != frame_count)
      fail($sformatf("case %s: %0d range frames, config says %0d", name, frame_count, case_config[9]));

    // record beats of each band
    trailers = 0;
    band_record_start[0] = 0;
    for (int i = 0; i < record_beats_total; i++) begin
      if (record_file[i][64]) begin
        trailers++;
        band_record_start[trailers] = i + 1;
      end
    end
    if (trailers != case_bands || trailers != int'(case_config[6]))
      fail($sformatf("case %s: %0d trailers, %0d range bands, config says %0d", name, trailers, case_bands,
                     case_config[6]));
    $display("case %s: %0d bands in %0d frames, lead %0d lines, %0d record beats", name, case_bands, frame_count,
             case_lead, record_beats_total);
  endtask

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // STREAM SOURCES
  int  source_pace = PACE_WORKLOAD;
  int  source_period = WORKLOAD_LINE_CYCLES;
  bit  source_enable = 0;
  bit  source_stop = 0;
  int  source_line_limit [2] = '{default: 0};
  int  period_next = 0;
  int  period_total = 0;
  int  period_due = 0;
  int  pause_period = -1;                  // period followed by a pause
  int  pause_cycles = 0;
  bit  period_busy = 0;
  bit  line_busy [2] = '{default: 0};
  bit  line_junk [2] = '{default: 0};
  int  line_start [2] = '{default: 0};
  int  beat_index [2] = '{default: 0};
  int  beat_stop [2] = '{default: 0};
  int  beat_due [2] = '{default: 0};
  bit  source_valid [2] = '{default: 0};
  logic [35:0] source_beat [2] = '{default: 0};
  int  range_hold_index = -1;              // range beat that is not accepted before range_hold_cycle
  int  range_hold_cycle = 0;

  // band and line bookkeeping of the accepted range beats
  int  band_accept [MAX_BANDS];
  int  bands_accepted = 0;
  int  record_band = 0;
  int  range_line_first_cycle = 0;
  int  range_line_last_cycle = 0;
  int  range_lines_started = 0;
  int  range_beats_accepted = 0;
  int  stall_cycles = 0;
  int  first_stall_cycle = 0;

  function automatic int beat_gap(int stream);
    int used;
    int left;
    int gap;
    case (source_pace)
      PACE_SPREAD: return (beat_index[stream] % 2 == 0) ? 3 : 4;
      PACE_RANDOM: begin
        used = cycle - line_start[stream];
        left = beat_stop[stream] - beat_index[stream];
        gap = random_below(8);
        return (used + left + gap > 900) ? 0 : gap;
      end
      default: return 0;
    endcase
  endfunction

  function automatic void start_line(int stream, int line, int due);
    line_busy[stream] = 1;
    line_junk[stream] = 0;
    line_start[stream] = due;
    beat_index[stream] = line * BEATS_PER_LINE;
    beat_stop[stream] = beat_index[stream] + BEATS_PER_LINE;
    beat_due[stream] = due;
  endfunction

  function automatic void start_period();
    int model_offset;
    int range_offset;
    int model_line;
    int range_line;

    model_line = period_next;
    range_line = period_next - case_lead;
    case (source_pace)
      PACE_WORKLOAD: begin
        model_offset = 0;
        range_offset = BEATS_PER_LINE;
      end
      PACE_TOGETHER: begin
        model_offset = (period_next * 389) % 900;
        range_offset = model_offset;
      end
      PACE_RANDOM: begin
        model_offset = random_below(40);
        range_offset = model_offset + random_below(60);
      end
      PACE_STAGGER: begin
        model_offset = (period_next / LINES_PER_BAND) % 5;
        range_offset = 0;
      end
      default: begin
        model_offset = 0;
        range_offset = 0;
      end
    endcase
    if (model_line < source_line_limit[MODEL])
      start_line(MODEL, model_line, cycle + model_offset);
    if (range_line >= 0 && range_line < source_line_limit[RANGE])
      start_line(RANGE, range_line, cycle + range_offset);
    period_due = cycle + source_period + (period_next == pause_period ? pause_cycles : 0);
    period_next++;
    period_busy = 1;
  endfunction

  function automatic void range_accepted(int index);
    int band;
    range_beats_accepted = index + 1;
    if (index % BEATS_PER_LINE == 0) begin
      if (range_lines_started == 0)
        range_line_first_cycle = cycle;
      range_line_last_cycle = cycle;
      range_lines_started++;
    end
    if (index % BEATS_PER_BAND == BEATS_PER_BAND - 1) begin
      band = index / BEATS_PER_BAND;
      if (band != bands_accepted)
        fail($sformatf("bench: band %0d ended while %0d bands were counted", band, bands_accepted));
      band_accept[bands_accepted] = cycle;
      bands_accepted++;
    end
  endfunction

  function automatic void drive_sources();
    bit ready [2];
    ready[RANGE] = s_range_tready;
    ready[MODEL] = s_model_tready;

    // stalls
    if ((source_valid[RANGE] && !ready[RANGE]) || (source_valid[MODEL] && !ready[MODEL])) begin
      if (stall_cycles == 0)
        first_stall_cycle = cycle;
      stall_cycles++;
    end

    // handshakes
    for (int s = 0; s < 2; s++) begin
      if (source_valid[s] && ready[s]) begin
        if (s == RANGE && !line_junk[s])
          range_accepted(beat_index[s]);
        source_valid[s] = 0;
        beat_index[s]++;
        if (beat_index[s] == beat_stop[s])
          line_busy[s] = 0;
        else
          beat_due[s] = cycle + beat_gap(s);
      end
    end

    // periods
    if (period_busy && !line_busy[RANGE] && !line_busy[MODEL])
      period_busy = 0;
    if (source_enable && !source_stop && !period_busy && period_next < period_total && cycle >= period_due)
      start_period();

    // next beats
    for (int s = 0; s < 2; s++) begin
      if (!source_valid[s] && line_busy[s] && cycle >= beat_due[s]
          && !(s == RANGE && beat_index[s] == range_hold_index && cycle + 1 < range_hold_cycle)) begin
        source_valid[s] = 1;
        source_beat[s] = stream_beat(s, beat_index[s]);
      end
    end
  endfunction

  // Prepares the sources for the first frames of the case (all when frames is 0) from its start.
  function automatic void sources_load(int frames, int pace, int period);
    int range_lines;
    range_lines = range_beats_total / BEATS_PER_LINE;
    if (frames > 0 && frames < frame_count)
      range_lines = frame_start_line[frames];
    source_line_limit[RANGE] = range_lines;
    source_line_limit[MODEL] = range_lines + case_lead;
    period_total = range_lines + case_lead;
    source_pace = pace;
    source_period = period;
    period_next = 0;
    period_due = cycle;
    period_busy = 0;
    pause_period = -1;
    source_stop = 0;
    bands_accepted = 0;
    range_beats_accepted = 0;
    range_lines_started = 0;
    range_hold_index = -1;
    source_enable = 1;
  endfunction

  // One range line of the file with no model line before it.
  function automatic void sources_range_line(int line);
    source_line_limit[RANGE] = line + 1;
    source_line_limit[MODEL] = 0;
    period_total = line + 1 + case_lead;
    period_next = line + case_lead;
    source_pace = PACE_FAST;
    source_period = FAST_LINE_CYCLES;
    period_due = cycle;
    period_busy = 0;
    source_stop = 0;
    bands_accepted = 0;
    source_enable = 1;
  endfunction

  // One line of one stream, alone, with no period around it.
  task automatic send_line(input int stream, input int line);
    @(negedge clk);
    start_line(stream, line, cycle);
    while (line_busy[stream] || source_valid[stream])
      @(negedge clk);
  endtask

  function automatic bit sources_done();
    return !source_enable || (period_next == period_total && !period_busy && !source_valid[RANGE]
                              && !source_valid[MODEL]);
  endfunction

  // The beats on the ports stay valid (they must), and the rest of each line goes out as junk.
  function automatic void sources_abandon();
    source_stop = 1;
    line_junk[RANGE] = 1;
    line_junk[MODEL] = 1;
  endfunction

  // Drops whatever the sources hold, which is legal only while rst_n is low.
  function automatic void sources_reset();
    source_enable = 0;
    source_stop = 0;
    period_busy = 0;
    line_busy = '{default: 0};
    line_junk = '{default: 0};
    source_valid = '{default: 0};
    range_hold_index = -1;
    pause_period = -1;
  endfunction

  function automatic bit sources_idle();
    return !line_busy[RANGE] && !line_busy[MODEL] && !source_valid[RANGE] && !source_valid[MODEL];
  endfunction

  // RECORD CHECKER
  bit          record_check_enable = 0;
  int          record_index = 0;
  int          record_total = 0;
  int          record_in_band = 0;
  bit          record_sending = 0;
  bit          band_late [MAX_BANDS];
  int          offer_cycle = 0;            // cycle in which the beat on the port was first offered
  int          late_set_cycle = -1;        // first missed release since the late status was cleared
  int          latency_min = 0;
  int          latency_max = 0;
  int          bands_late = 0;
  int          bands_on_time = 0;
  int          bands_held = 0;             // offered at their release while m_rec_tready was low
  int          outstanding_max = 0;
  int          trailers_seen = 0;
  int          records_counted = 0;
  longint      overflow_runs_counted = 0;
  bit          previous_valid = 0;
  logic        previous_irq = 1'b0;
  logic        previous_stream_ready = 1'b0;
  bit          previous_ready = 0;
  logic [63:0] previous_data = 0;
  logic        previous_last = 0;
  int          ready_pattern = READY_HIGH;
  int          ready_run = 0;
  bit          ready_level = 1;
  bit          valid_seen_while_not_ready = 0;
  bit          gap_reported = 0;
  int          band_latency [MAX_BANDS];   // cycles from the last range beat to the first record beat taken
  bit          records_may_stop = 0;       // after a BIST start, beats not yet offered may be dropped
  bit          regions_unexpected = 0;     // a defect-free part: every band is its trailer alone
  int          region_beats_seen = 0;
  bit          clean_check_enable = 0;     // no record may lie wholly inside the clean tiles
  int          clean_beat = 0;             // beats taken since the last trailer on the port

  function automatic void records_restart(int bands);
    record_index = 0;
    record_total = band_record_start[bands];
    record_band = 0;
    record_in_band = 0;
    record_sending = 0;
    record_check_enable = 1;
  endfunction

  function automatic void records_clear_statistics();
    latency_min = 1 << 30;
    latency_max = 0;
    bands_late = 0;
    bands_on_time = 0;
    bands_held = 0;
    outstanding_max = 0;
    trailers_seen = 0;
    records_counted = 0;
    overflow_runs_counted = 0;
    late_set_cycle = -1;
  endfunction

  function automatic bit records_done();
    return record_index == record_total && !record_sending;
  endfunction

  // A record whose bounding box covers only clean tiles holds a defect height in one of them.
  function automatic void check_record_box(logic [63:0] data);
    int    first_column;
    int    last_column;
    int    first_row;
    int    last_row;
    bit    clean;
    string kind;

    first_column = int'(data[8:0]);
    last_column = int'(data[17:9]);
    first_row = int'(data[28:18]);
    last_row = int'(data[39:29]);
    clean = first_column <= last_column && first_row <= last_row && last_row / LINES_PER_BAND < case_bands;
    for (int band = first_row / LINES_PER_BAND; clean && band <= last_row / LINES_PER_BAND; band++)
      for (int tile = first_column / 8; tile <= last_column / 8; tile++)
        if (tile >= 60 || !clean_tiles[band][tile])
          clean = 0;
    kind = data[63] ? "overflow" : "region";
    if (clean)
      fail($sformatf("%s record over columns %0d to %0d and rows %0d to %0d lies in clean tiles", kind,
                     first_column, last_column, first_row, last_row));
  endfunction

  function automatic void compare_record(logic [63:0] data, logic last);
    logic [67:0] expected;
    bit          late;
    bit          sticky;

    expected = record_file[record_index];
    late = band_late[record_band];
    if (last !== expected[64]) begin
      fail($sformatf("record beat %0d (band %0d): tlast %b, expected %b", record_index, record_band, last,
                     expected[64]));
    end else if (expected[64]) begin
      if (data[61:0] !== expected[61:0])
        fail($sformatf("trailer of band %0d: 0x%016h, expected 0x%016h in bits 61:0", record_band, data,
                       expected[63:0]));
      if (data[63] !== late)
        fail($sformatf("trailer of band %0d: late bit %b, expected %b", record_band, data[63], late));

      // The sticky bit holds every release missed before the trailer was first offered. A release
      // missed in that same cycle may or may not be in it.
      sticky = late_set_cycle >= 0 && late_set_cycle < offer_cycle;
      if (late_set_cycle != offer_cycle && data[62] !== sticky)
        fail($sformatf("trailer of band %0d: sticky late bit %b, expected %b (first missed release at %0d, trailer offered at %0d)",
                       record_band, data[62], sticky, late_set_cycle, offer_cycle));
      trailers_seen++;
      records_counted += int'(data[31:24]);
      overflow_runs_counted += longint'(data[47:32]);
    end else if (data !== expected[63:0]) begin
      fail($sformatf("record beat %0d (band %0d, beat %0d): 0x%016h, expected 0x%016h", record_index,
                     record_band, record_in_band, data, expected[63:0]));
    end
  endfunction

  function automatic void check_records();
    bit handshake;
    bit offered;
    int latency;
    int release_cycle;

    handshake = m_rec_tvalid && m_rec_tready;
    if (trace && (handshake || m_rec_tvalid != previous_valid || irq != previous_irq
                  || s_range_tready != previous_stream_ready))
      $display("trace %0d: m_rec valid %b ready %b last %b data 0x%016h, irq %b, stream ready %b at beats %0d %0d",
               cycle, m_rec_tvalid, m_rec_tready, m_rec_tlast, m_rec_tdata, irq, s_range_tready,
               beat_index[RANGE], beat_index[MODEL]);
    previous_irq = irq;
    previous_stream_ready = s_range_tready;

    // AXI4-Stream rules
    if (previous_valid && !previous_ready && rst_n) begin
      if (!m_rec_tvalid)
        fail("m_rec_tvalid fell before its beat was taken");
      else if (m_rec_tdata !== previous_data || m_rec_tlast !== previous_last)
        fail($sformatf("m_rec_tdata changed from 0x%016h to 0x%016h while m_rec_tready was low", previous_data,
                       m_rec_tdata));
    end else if (m_rec_tvalid) begin
      offer_cycle = cycle;
    end
    if (m_rec_tvalid && !m_rec_tready)
      valid_seen_while_not_ready = 1;
    previous_valid = m_rec_tvalid;
    previous_ready = m_rec_tready;
    previous_data = m_rec_tdata;
    previous_last = m_rec_tlast;

    if (!record_check_enable) begin
      if (m_rec_tvalid && rst_n)
        fail("record offered while no band can have records");
      return;
    end

    // releases: on time exactly when the band's first beat is on the port
    for (int b = record_band; b < bands_accepted; b++) begin
      release_cycle = band_accept[b] + RELEASE_CYCLES;
      if (cycle == release_cycle) begin
        offered = b == record_band && !record_sending && m_rec_tvalid;
        band_late[b] = !offered;
        if (!offered && late_set_cycle < 0)
          late_set_cycle = cycle;
        if (offered && !m_rec_tready)
          bands_held++;
        if (trace)
          $display("trace %0d: release of band %0d, last range beat at %0d, %s", cycle, b, band_accept[b],
                   !offered ? "missed" : m_rec_tready ? "offered and taken" : "offered and held");
      end
    end

    // offers
    if (m_rec_tvalid) begin
      if (record_index >= record_total) begin
        fail($sformatf("unexpected record beat 0x%016h after the last expected one", m_rec_tdata));
      end else if (!record_sending) begin
        if (record_band >= bands_accepted)
          fail($sformatf("records of band %0d offered before its last range beat was accepted", record_band));
        else if (cycle < band_accept[record_band] + RELEASE_CYCLES)
          fail($sformatf("records of band %0d offered %0d cycles after its last range beat, before %0d",
                         record_band, cycle - band_accept[record_band], RELEASE_CYCLES));
      end
    end else if (record_sending && !gap_reported && !records_may_stop) begin
      fail($sformatf("gap in the records of band %0d after beat %0d", record_band, record_in_band));
      gap_reported = 1;
    end

    // The bounding box is found from the port's own beats, so that it is checked even where the
    // records differ from the file.
    if (handshake && clean_check_enable) begin
      if (!m_rec_tlast && clean_beat % 2 == 0)
        check_record_box(m_rec_tdata);
      clean_beat = m_rec_tlast ? 0 : clean_beat + 1;
    end

    if (!handshake || record_index >= record_total)
      return;

    // first beat of a band
    if (!record_sending) begin
      latency = cycle - band_accept[record_band];
      if (band_late[record_band])
        bands_late++;
      else
        bands_on_time++;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      band_latency[record_band] = latency;
      record_sending = 1;
      record_in_band = 0;
      gap_reported = 0;
    end

    if (regions_unexpected && !m_rec_tlast) begin
      if (record_in_band == 0)
        fail($sformatf("band %0d: region record 0x%016h on a defect-free part", record_band, m_rec_tdata));
      region_beats_seen++;
      record_in_band++;
      return;
    end

    compare_record(m_rec_tdata, m_rec_tlast);
    record_index++;
    record_in_band++;
    if (record_file[record_index - 1][64]) begin
      record_sending = 0;
      record_band++;
    end
  endfunction

  // Random ready, except at each release: low for odd bands and high for even ones. Band 4k+1 then
  // holds the port past the release of band 4k+2, which is late. The level set here reaches the port
  // at the falling edge, so the release of cycle + 1 is the one it meets.
  function automatic void drive_record_ready();
    case (ready_pattern)
      READY_RANDOM: begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          ready_run = ready_level ? 1 + random_below(600) : 1 + random_below(random_below(4) == 0 ? 400 : 12);
        end
        ready_run--;
        for (int b = record_band; b < bands_accepted; b++)
          if (band_accept[b] + RELEASE_CYCLES == cycle + 1)
            ready_level = (b % 2 == 0);
        if (record_band % 4 == 1 && record_band + 1 < bands_accepted
            && band_accept[record_band + 1] + RELEASE_CYCLES >= cycle + 1)
          ready_level = 0;
      end
      READY_HOLD: ready_level = 0;
      default: ready_level = 1;
    endcase
  endfunction

  // CYCLE MONITOR
  int irq_expectation = IRQ_LOW;
  int irq_grace = 0;
  bit irq_wrong = 0;
  bit irq_was_wrong = 0;
  int reset_high_edges = 0;
  int first_ready_edge = 0;
  bit monitor_enable = 0;

  always @(posedge clk) begin
    if (monitor_enable) begin

      // reset behaviour at the ports
      if (!rst_n) begin
        reset_high_edges = 0;
        first_ready_edge = 0;
        if (s_range_tready || s_model_tready)
          fail("tready high while rst_n is low");
        if (m_rec_tvalid)
          fail("m_rec_tvalid high while rst_n is low");
      end else begin
        if (reset_high_edges < 1000)
          reset_high_edges++;
        if (first_ready_edge == 0 && s_range_tready)
          first_ready_edge = reset_high_edges;
        if (!test_mode && reset_high_edges <= SYNC_CYCLES && (s_range_tready || s_model_tready || m_rec_tvalid))
          fail($sformatf("a stream port is active %0d cycles after rst_n rose, inside the synchronised reset",
                         reset_high_edges));
      end
      if (s_range_tready !== s_model_tready)
        fail($sformatf("s_range_tready %b and s_model_tready %b differ", s_range_tready, s_model_tready));

      // irq, reported once for each stretch of wrong level
      irq_wrong = 0;
      if (irq_grace > 0)
        irq_grace--;
      else if (irq_expectation == IRQ_LOW && irq !== 1'b0)
        irq_wrong = 1;
      else if (irq_expectation == IRQ_FOLLOWS_LATE && irq !== 1'b1 && late_set_cycle >= 0
               && cycle > late_set_cycle + 3)
        irq_wrong = 1;
      else if (irq_expectation == IRQ_FOLLOWS_LATE && irq !== 1'b0 && late_set_cycle < 0)
        irq_wrong = 1;
      if (irq_wrong && !irq_was_wrong)
        fail($sformatf("irq is %b with the first missed release at %0d", irq, late_set_cycle));
      irq_was_wrong = irq_wrong;

      check_records();
      if (bands_accepted - record_band > outstanding_max)
        outstanding_max = bands_accepted - record_band;
      if (bands_accepted - record_band > QUEUE_BANDS)
        fail($sformatf("%0d bands wait for their records, more than the record queue holds",
                       bands_accepted - record_band));
      drive_sources();
      drive_record_ready();
    end
  end

  // Inputs change only at falling edges, away from the edges that sample them.
  always @(negedge clk) begin
    s_range_tvalid = source_valid[RANGE];
    s_range_tdata = source_beat[RANGE][31:0];
    s_range_tlast = source_beat[RANGE][32];
    s_range_tuser = source_beat[RANGE][33];
    s_model_tvalid = source_valid[MODEL];
    s_model_tdata = source_beat[MODEL][31:0];
    s_model_tlast = source_beat[MODEL][32];
    s_model_tuser = source_beat[MODEL][33];
    m_rec_tready = ready_level;
  end

  // AHB-LITE MASTER
  // Bench processes park just after a falling clk edge. They drive inputs there and take the outputs
  // that the next rising edge will sample, because Verilator may resume a process at a rising edge
  // after the design's flops have updated, or let an input written then reach them.
  bit          ahb_zero_wait = 1;
  int          ahb_last_edge = 0;
  int          sample_edge = 0;
  logic        sample_hreadyout = 1'b0;
  logic        sample_hresp = 1'b0;
  logic [31:0] sample_hrdata = '0;

  // Samples the outputs for the coming rising edge and returns at the following falling edge.
  task automatic edge_step();
    sample_edge = cycle;
    sample_hreadyout = hreadyout;
    sample_hresp = hresp;
    sample_hrdata = hrdata;
    @(negedge clk);
  endtask

  task automatic clocks(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // Starts at the next falling edge and returns at the falling edge after the data phase.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output logic response, output int wait_cycles);
    bit error_first;
    @(negedge clk);
    hsel = 1'b1;
    haddr = address;
    htrans = HTRANS_NONSEQ;
    hwrite = write;
    hsize = size;
    do
      edge_step();
    while (!sample_hreadyout);
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hwdata = write ? write_data : 32'h0;
    wait_cycles = 0;
    error_first = 0;
    forever begin
      edge_step();
      if (sample_hreadyout)
        break;
      wait_cycles++;
      if (sample_hresp)
        error_first = 1;
      if (wait_cycles > 64) begin
        fail($sformatf("AHB-Lite transfer to 0x%03h never completes", address));
        break;
      end
    end
    read_data = sample_hrdata;
    response = sample_hresp;
    ahb_last_edge = sample_edge;
    if (response && !(error_first && wait_cycles == 1))
      fail($sformatf("ERROR response to 0x%03h is not the two-cycle response (%0d wait cycles)", address,
                     wait_cycles));
    if (!response && error_first)
      fail($sformatf("ERROR in the first cycle and OKAY in the second at 0x%03h", address));
    if (!response && size == 3'd2 && ahb_zero_wait && wait_cycles != 0)
      fail($sformatf("%0d wait states at 0x%03h", wait_cycles, address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        response;
    int          waits;
    ahb_transfer(1'b1, address, 3'd2, data, unused, response, waits);
    if (response)
      fail($sformatf("ERROR response to a word write at 0x%03h", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic response;
    int   waits;
    ahb_transfer(1'b0, address, 3'd2, 32'h0, data, response, waits);
    if (response)
      fail($sformatf("ERROR response to a word read at 0x%03h", address));
  endtask

  // Writes the same word in every cycle, pipelined with no idle cycle.
  task automatic ahb_write_every_cycle(input logic [11:0] address, input logic [31:0] data, input int count);
    @(negedge clk);
    hsel = 1'b1;
    haddr = address;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = 3'd2;
    repeat (count) begin
      edge_step();
      if (!sample_hreadyout || sample_hresp)
        fail($sformatf("write burst to 0x%03h: wait state or ERROR", address));
      hwdata = data;
    end
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    edge_step();
    hwdata = 32'h0;
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  // TAP MASTER
  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tap_state <= TAP_RESET;
    else
      tap_state <= tap_next(tap_state, tms);
  end

  // tdo_en follows the state entered at the previous rising edge
  always @(posedge tck) begin
    if (monitor_enable) begin
      if (!trst_n && tdo_en !== 1'b0)
        fail("tdo_en high while trst_n is low");
      else if (trst_n && tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR))
        fail($sformatf("tdo_en is %b in TAP state %s", tdo_en, tap_state.name()));
    end
  end

  always @(tdo) begin
    if (monitor_enable && trst_n && tdo_en === 1'b1 && tck === 1'b1)
      fail("tdo changed on a rising edge of tck");
  end

  // The driver keeps its own view of the state, updated as it steps.
  tap_state_t tap_driver_state = TAP_RESET;

  task automatic tap_step(input logic mode, input logic data, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    data_out = tdo;
    tap_driver_state = tap_next(tap_driver_state, mode);
  endtask

  task automatic tap_idle();
    logic unused;
    if (tap_driver_state != TAP_IDLE && tap_driver_state != TAP_RESET) begin
      repeat (5)
        tap_step(1'b1, 1'b0, unused);
    end
    if (tap_driver_state != TAP_IDLE)
      tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_scan_ir(input logic [3:0] code);
    logic [3:0] captured;
    logic       unused;
    tap_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
  endtask

  // Scans through Exit1, two cycles of Pause and Exit2 after the given number of bits (IR or DR).
  task automatic tap_scan_paused(input bit instruction, input int length, input int pause_after,
                                 input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    tap_idle();
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == pause_after - 1 || i == length - 1, data_in[i], data_out[i]);
      if (i == pause_after - 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Capture, then straight to Exit1 and Update with no bit shifted.
  task automatic tap_scan_empty(input bit instruction);
    logic unused;
    tap_idle();
    tap_step(1'b1, 1'b0, unused);
    if (instruction)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    tap_idle();
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Pulses trst_n between falling tck edges. With to_idle the first rising edge after the release
  // already takes the TAP to Run-Test/Idle.
  task automatic tap_reset_pin(input int tck_cycles, input bit to_idle);
    @(negedge tck);
    #1;
    trst_n = 1'b0;
    tms = 1'b1;
    tap_driver_state = TAP_RESET;
    repeat (tck_cycles)
      @(negedge tck);
    #1;
    trst_n = 1'b1;
    if (to_idle) begin
      tms = 1'b0;
      @(posedge tck);
      tap_driver_state = TAP_IDLE;
    end
  endtask

  // Update-DR acts on the falling edge; the first clk edge after it is counted like cycle.
  real tap_update_time = 0.0;
  real tap_update_counted = 0.0;
  int  tap_update_edge = 0;

  always @(negedge tck) begin
    if (tap_state == TAP_UPDATE_DR)
      tap_update_time = $realtime;
  end

  always @(posedge clk) begin
    if (tap_update_time != tap_update_counted && $realtime > tap_update_time) begin
      tap_update_edge = cycle;
      tap_update_counted = tap_update_time;
    end
  end

  // The start toggle changes at the rising edge that leaves Update-DR, half a tck period later.
  real tap_toggle_counted = 0.0;
  int  tap_toggle_edge = 0;

  always @(posedge clk) begin
    if (tap_update_time + 25.0 != tap_toggle_counted && $realtime > tap_update_time + 25.0) begin
      tap_toggle_edge = cycle;
      tap_toggle_counted = tap_update_time + 25.0;
    end
  end

  // A step whose rising tck edge is the first after rst_n rises, released as the fabric does.
  task automatic tap_step_release(input logic mode);
    @(negedge tck);
    tms = mode;
    tdi = 1'b0;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge tck);
    tap_driver_state = tap_next(tap_driver_state, mode);
  endtask

  task automatic tap_check_idcode(input string when);
    logic [63:0] data;
    tap_scan_ir(IR_IDCODE);
    tap_scan_dr(32, 64'h0, data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s reads 0x%08h", when, data[31:0]));
  endtask

  task automatic tap_read_bist(output logic [21:0] status);
    logic [63:0] data;
    tap_scan_ir(IR_MBIST_STATUS);
    tap_scan_dr(22, 64'h0, data);
    status = data[21:0];
  endtask

  task automatic tap_start_bist(input logic value);
    logic [63:0] data;
    tap_scan_ir(IR_MBIST_START);
    tap_scan_dr(1, {63'h0, value}, data);
  endtask

  // COMMON SEQUENCES
  int bist_ready_fall = 0;
  int bist_ready_rise = 0;
  bit previous_tready = 0;

  always @(posedge clk) begin
    if (previous_tready && !s_range_tready)
      bist_ready_fall = cycle;
    if (!previous_tready && s_range_tready)
      bist_ready_rise = cycle;
    previous_tready = s_range_tready;
  end

  // The fabric releases rst_n just after a rising clk edge.
  task automatic release_rst_n();
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic reset_core_start();
    clocks(12);
    monitor_enable = 1;
    clocks(4);
    release_rst_n();
    clocks(SYNC_CYCLES + 3);
    if (!s_range_tready)
      fail($sformatf("tready still low %0d cycles after rst_n rose", SYNC_CYCLES + 3));
  endtask

  task automatic write_case_config();
    ahb_write(ADDR_FRAME_BANDS, case_config[0]);
    ahb_write(ADDR_TOLERANCE, case_config[1]);
    ahb_write(ADDR_DET_THRESHOLD, case_config[2]);
  endtask

  task automatic wait_traffic_done(input int limit, input string what);
    int start;
    start = cycle;
    while (!(sources_done() && records_done())) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d record beats and %0d of %0d periods after %0d cycles", what,
                       record_index, record_total, period_next, period_total, limit));
        break;
      end
    end
    clocks(64);
  endtask

  function automatic int case_cycles(int period);
    return (range_beats_total / BEATS_PER_LINE + case_lead) * period + RELEASE_CYCLES + 4000;
  endfunction

  // Register checks once every band of the case has left.
  task automatic check_counters(input bit bist_ran, input bit singular_known = 1'b1);
    logic [31:0] data;
    logic [31:0] status;

    ahb_expect(ADDR_BANDS, trailers_seen, "BANDS");
    ahb_expect(ADDR_RECORDS, records_counted, "RECORDS");
    ahb_expect(ADDR_OVERFLOW_RUNS, overflow_runs_counted[31:0], "OVERFLOW_RUNS");
    if (singular_known)
      ahb_expect(ADDR_SINGULAR, case_config[7], "SINGULAR");
    ahb_read(ADDR_STATUS, status);
    expect_equal("STATUS.LATE", status[STATUS_LATE], late_set_cycle >= 0);
    expect_equal("STATUS.FRAME_ERROR", status[STATUS_FRAME_ERROR], 0);
    expect_equal("STATUS.LEAD_ERROR", status[STATUS_LEAD_ERROR], 0);
    expect_equal("STATUS.OVERFLOW", status[STATUS_OVERFLOW], overflow_runs_counted != 0);
    if (!bist_ran) begin
      expect_equal("STATUS.BIST_DONE", status[STATUS_BIST_DONE], 0);
      expect_equal("STATUS.BIST_ABORT", status[STATUS_BIST_ABORT], 0);
    end

    // longest tile, then write clears
    ahb_read(ADDR_LONGEST_TILE, data);
    if (data < TILE_MIN_CYCLES || data > TILE_MAX_CYCLES)
      fail($sformatf("LONGEST_TILE is %0d, outside %0d to %0d", data, TILE_MIN_CYCLES, TILE_MAX_CYCLES));
    $display("FIGURE tile_cycles %0d", data);
    ahb_write(ADDR_LONGEST_TILE, 32'h0);
    ahb_expect(ADDR_LONGEST_TILE, 32'h0, "LONGEST_TILE after a write");
  endtask

  task automatic print_latency();
    if (bands_late != 0)
      fail($sformatf("%0d bands late with m_rec_tready high", bands_late));
    $display("FIGURE record_latency_min %0d", latency_min);
    $display("FIGURE record_latency_max %0d", latency_max);
  endtask

  task automatic check_no_stall(input string what);
    if (stall_cycles != 0)
      fail($sformatf("%s: %0d stall cycles at one line per %0d cycles or slower, the first at cycle %0d", what,
                     stall_cycles, WORKLOAD_LINE_CYCLES, first_stall_cycle));
  endtask

  // Streams the case from reset with the given pacing and checks every record.
  task automatic run_case(input int frames, input int pace, input int period, input string what);
    @(negedge clk);
    records_clear_statistics();
    records_restart(frames > 0 && frames < frame_count ? frame_start_line[frames] / LINES_PER_BAND : case_bands);
    stall_cycles = 0;
    sources_load(frames, pace, period);
    @(negedge clk);
    wait_traffic_done(case_cycles(period) * 2, what);
  endtask

  // BIST
  task automatic bist_wait_done(input int start_edge, output logic [31:0] status);
    int polls;
    polls = 0;
    forever begin
      clocks(48);
      ahb_read(ADDR_BIST_STATUS, status);
      if (status[BIST_BUSY] && s_range_tready)
        fail("tready high while BIST_STATUS says BUSY");
      if (status[BIST_DONE] && !status[BIST_BUSY])
        break;
      polls++;
      if (cycle - start_edge > 3 * BIST_MAX_CYCLES) begin
        fail($sformatf("BIST not done %0d cycles after its start", cycle - start_edge));
        break;
      end
    end
    if (polls == 0)
      fail("BIST done without ever reading BUSY");
  endtask

  task automatic bist_check_result(input logic [31:0] status, input bit from_ahb, input bit from_tap,
                                   input string what);
    logic [31:0] cycles_run;
    clocks(16);
    if (status[19:0] !== 20'h0)
      fail($sformatf("%s: macro fail bits 0x%05h", what, status[19:0]));
    if (status[BIST_FROM_AHB] !== from_ahb || status[BIST_FROM_TAP] !== from_tap)
      fail($sformatf("%s: source bits AHB %b TAP %b, expected %b %b", what, status[BIST_FROM_AHB],
                     status[BIST_FROM_TAP], from_ahb, from_tap));
    ahb_read(ADDR_BIST_CYCLES, cycles_run);
    if (cycles_run < BIST_OPERATIONS || cycles_run >= BIST_MAX_CYCLES)
      fail($sformatf("%s: BIST_CYCLES %0d, outside %0d to %0d", what, cycles_run, BIST_OPERATIONS,
                     BIST_MAX_CYCLES - 1));
    if (bist_ready_rise - bist_ready_fall < cycles_run - 8 || bist_ready_rise - bist_ready_fall > cycles_run + 8)
      fail($sformatf("%s: streams stalled for %0d cycles, BIST_CYCLES says %0d", what,
                     bist_ready_rise - bist_ready_fall, cycles_run));
    $display("%s: BIST_CYCLES %0d, status 0x%08h", what, cycles_run, status);
  endtask

  // Index of the first clk edge after a future time, called at a falling edge and counted like cycle.
  function automatic int edge_after(real when);
    real spacing;
    real next_edge;
    spacing = (edge_spacing > 0.0) ? edge_spacing : clock_period_ns;
    next_edge = $realtime + spacing / 2.0;
    return (when <= next_edge) ? cycle : cycle + int'($ceil((when - next_edge) / spacing));
  endfunction

  // FLAT CASE
  // The frame's model is one constant height, so both gradients and the determinant are zero in
  // every pass, every pass is singular and the shift stays zero. The residuals then follow from the
  // plane fit alone, which the bench works out. The model lines past the frame lie at least 2,000 LSB
  // higher. A tile of the last band that read past the frame's last row would get a y gradient there,
  // and the raised height in that row would then move its shift.
  localparam int REGION_ENTRIES = 12;           // the design's table, for which the cases are laid out
  localparam int SPIKE_HEIGHT = 3000;
  localparam int SPIKE_TOLERANCE = 1000;
  localparam int BAR_BAND = 1;
  localparam int BAR_ROW = BAR_BAND * LINES_PER_BAND + 3;
  localparam int BAR_TEETH = 12;
  localparam int SPIKE_BAND = 2;
  localparam int SPIKE_ROW = SPIKE_BAND * LINES_PER_BAND + 2;
  localparam int CLIP_BAND = 4;
  localparam int CLIP_ROW = CLIP_BAND * LINES_PER_BAND + 3;
  localparam int CLIP_COLUMN = 203;
  localparam int CLIP_HEIGHT = 40000;           // a residual beyond the 15-bit magnitude
  localparam int EDGE_BAND = 9;                 // the last band of the frame
  localparam int EDGE_ROW = EDGE_BAND * LINES_PER_BAND + 7;
  localparam int EDGE_COLUMN = 60;              // lane column, in every lane
  localparam int LANE_COLUMNS = 120;

  // The simulator unrolls loops with constant bounds, and these nested loops would then take long
  // to compile. Their bounds are variables for that reason.
  int tile_side = 8;
  int lane_tiles = 15;

  function automatic logic [15:0] flat_height(int column, bit next_frame);
    return next_frame ? 16'(3000 + (column * 53) % 701) : 16'(1000);
  endfunction

  // Band 1 holds a bar over lane 0 with 12 teeth below it, one region of 13 runs. In band 2, every
  // other column of lane columns 88 to 118 in SPIKE_ROW and of 0 to 30 in the row below is raised.
  // Each of these two rows has the 16 runs that a lane may send, and all of the lower row's runs
  // come before the upper row's in column order, so the labeler holds 128 runs of two rows at once.
  // Band 4 holds one height whose residual saturates, and the frame's last row one raised height
  // in every lane.
  function automatic int flat_raise(int row, int column);
    if (row == BAR_ROW)
      return (column < LANE_COLUMNS) ? SPIKE_HEIGHT : 0;
    if (row == BAR_ROW + 1)
      return (column < 2 * BAR_TEETH && column % 2 == 0) ? SPIKE_HEIGHT : 0;
    if (row == CLIP_ROW)
      return (column == CLIP_COLUMN) ? CLIP_HEIGHT : 0;
    if (row == EDGE_ROW)
      return (column % LANE_COLUMNS == EDGE_COLUMN) ? SPIKE_HEIGHT : 0;
    if (column % 2 != 0)
      return 0;
    if (row == SPIKE_ROW)
      return (column % LANE_COLUMNS >= 88) ? SPIKE_HEIGHT : 0;
    if (row == SPIKE_ROW + 1)
      return (column % LANE_COLUMNS <= 30) ? SPIKE_HEIGHT : 0;
    return 0;
  endfunction

  function automatic bit flat_spike(int row, int column);
    return flat_raise(row, column) != 0;
  endfunction

  function automatic logic [15:0] flat_range(int row, int column);
    return flat_height(column, 1'b0) + 16'(flat_raise(row, column));
  endfunction

  function automatic logic [35:0] flat_beat(int line, int beat, int lines, bit model);
    bit next_frame;
    bit first;
    next_frame = line >= lines;
    first = beat == 0 && (line == 0 || (model && line == lines));
    if (model)
      return {first, beat == BEATS_PER_LINE - 1, flat_height(2 * beat + 1, next_frame),
              flat_height(2 * beat, next_frame)};
    return {first, beat == BEATS_PER_LINE - 1, flat_range(line, 2 * beat + 1), flat_range(line, 2 * beat)};
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint limit;
    limit = longint'(1) << (bits - 1);
    return (value >= limit) ? limit - 1 : (value < -limit) ? -limit : value;
  endfunction

  // Residual magnitudes of a tile whose four solves are all singular, from the range height minus
  // the model height at each sample.
  function automatic void singular_tile(input int difference [8][8], output int magnitude [8][8]);
    longint p0;
    longint px;
    longint py;
    longint sum_e;
    longint sum_ex;
    longint sum_ey;
    longint error64;
    longint e;
    longint residual;
    p0 = 0;
    px = 0;
    py = 0;
    for (int pass = 0; pass < 5; pass++) begin
      sum_e = 0;
      sum_ex = 0;
      sum_ey = 0;
      for (int y = 0; y < tile_side; y++)
        for (int x = 0; x < tile_side; x++) begin
          error64 = 64 * longint'(difference[y][x]) - (p0 + px * (2 * x - 7) + py * (2 * y - 7));
          if (pass == 4) begin
            residual = (error64 + 32) >>> 6;
            magnitude[y][x] = int'(residual < 0 ? -residual : residual);
            if (magnitude[y][x] > 32767)
              magnitude[y][x] = 32767;
          end else begin
            e = saturate(error64 >>> 4, 16);
            sum_e += e;
            sum_ex += e * (2 * x - 7);
            sum_ey += e * (2 * y - 7);
          end
        end
      p0 = saturate(p0 + (sum_e >>> 2), 24);
      px = saturate(px + ((sum_ex * 12483) >>> 20), 20);
      py = saturate(py + ((sum_ey * 12483) >>> 20), 20);
    end
  endfunction

  // Residual magnitudes of a band's rows, checked against the raised heights.
  function automatic void flat_band(input int band, output int band_magnitude [8][480]);
    int difference [8][8];
    int magnitude [8][8];
    int row;
    int column;
    for (int lane = 0; lane < 4; lane++)
      for (int tile = 0; tile < lane_tiles; tile++) begin
        for (int y = 0; y < tile_side; y++)
          for (int x = 0; x < tile_side; x++)
            difference[y][x] = flat_raise(band * LINES_PER_BAND + y, LANE_COLUMNS * lane + 8 * tile + x);
        singular_tile(difference, magnitude);
        for (int y = 0; y < tile_side; y++)
          for (int x = 0; x < tile_side; x++) begin
            row = band * LINES_PER_BAND + y;
            column = LANE_COLUMNS * lane + 8 * tile + x;
            if ((magnitude[y][x] > SPIKE_TOLERANCE) != flat_spike(row, column))
              fail($sformatf("bench: the flat case has a residual of %0d at row %0d, column %0d", magnitude[y][x],
                             row, column));
            band_magnitude[y][column] = magnitude[y][x];
          end
      end
  endfunction

  // Record beats of the bar band: one region.
  function automatic int flat_bar_records(int first_index);
    int     band_magnitude [8][480];
    int     area;
    longint volume;
    flat_band(BAR_BAND, band_magnitude);
    area = 0;
    volume = 0;
    for (int y = 0; y < 2; y++)
      for (int c = 0; c < 480; c++)
        if (flat_spike(BAR_ROW + y, c)) begin
          area++;
          volume += band_magnitude[BAR_ROW % LINES_PER_BAND + y][c];
        end
    record_file[first_index] = {4'b0000, 24'h0, 11'(BAR_ROW + 1), 11'(BAR_ROW), 9'(LANE_COLUMNS - 1), 9'd0};
    record_file[first_index + 1] = {4'b0000, 40'(volume), 24'(area)};
    record_file[first_index + 2] = {4'b0001, 32'h0, 8'd1, 8'(BAR_BAND), 16'h0};
    return first_index + 3;
  endfunction

  // Record beats of the band with the saturated residual.
  function automatic int flat_clip_records(int first_index);
    int band_magnitude [8][480];
    flat_band(CLIP_BAND, band_magnitude);
    if (band_magnitude[CLIP_ROW % LINES_PER_BAND][CLIP_COLUMN] != 32767)
      fail("bench: the raised height of the flat case does not saturate its residual");
    record_file[first_index] = {4'b0000, 24'h0, 11'(CLIP_ROW), 11'(CLIP_ROW), 9'(CLIP_COLUMN), 9'(CLIP_COLUMN)};
    record_file[first_index + 1] = {4'b0000, 40'(band_magnitude[CLIP_ROW % LINES_PER_BAND][CLIP_COLUMN]), 24'd1};
    record_file[first_index + 2] = {4'b0001, 32'h0, 8'd1, 8'(CLIP_BAND), 16'h0};
    return first_index + 3;
  endfunction

  // Record beats of the last band: one region for each lane's raised height.
  function automatic int flat_edge_records(int first_index);
    int band_magnitude [8][480];
    int index;
    int column;
    flat_band(EDGE_BAND, band_magnitude);
    index = first_index;
    for (int lane = 0; lane < 4; lane++) begin
      column = LANE_COLUMNS * lane + EDGE_COLUMN;
      record_file[index] = {4'b0000, 24'h0, 11'(EDGE_ROW), 11'(EDGE_ROW), 9'(column), 9'(column)};
      record_file[index + 1] = {4'b0000, 40'(band_magnitude[EDGE_ROW % LINES_PER_BAND][column]), 24'd1};
      index += 2;
    end
    record_file[index] = {4'b0001, 32'h0, 8'd4, 8'(EDGE_BAND), 16'h0};
    return index + 1;
  endfunction

  // Record beats of the spike band: the first REGION_ENTRIES spikes of the upper row in column order
  // are regions, and every other spike finds no free entry and joins the overflow entry.
  function automatic int flat_spike_records(int first_index);
    int     band_magnitude [8][480];
    int     regions;
    int     overflow_runs;
    longint overflow_volume;
    int     overflow_first_column;
    int     overflow_last_column;
    int     index;
    int     magnitude;

    flat_band(SPIKE_BAND, band_magnitude);
    index = first_index;
    regions = 0;
    overflow_runs = 0;
    overflow_volume = 0;
    overflow_first_column = 479;
    overflow_last_column = 0;
    for (int r = 0; r < 2; r++)
      for (int c = 0; c < 480; c++) begin
        if (!flat_spike(SPIKE_ROW + r, c))
          continue;
        magnitude = band_magnitude[SPIKE_ROW % LINES_PER_BAND + r][c];
        if (r == 0 && regions < REGION_ENTRIES) begin
          record_file[index] = {4'b0000, 24'h0, 11'(SPIKE_ROW), 11'(SPIKE_ROW), 9'(c), 9'(c)};
          record_file[index + 1] = {4'b0000, 40'(magnitude), 24'd1};
          index += 2;
          regions++;
        end else begin
          overflow_runs++;
          overflow_volume += magnitude;
          if (c < overflow_first_column)
            overflow_first_column = c;
          if (c > overflow_last_column)
            overflow_last_column = c;
        end
      end
    record_file[index] = {4'b0000, 1'b1, 23'h0, 11'(SPIKE_ROW + 1), 11'(SPIKE_ROW), 9'(overflow_last_column),
                          9'(overflow_first_column)};
    record_file[index + 1] = {4'b0000, 40'(overflow_volume), 24'(overflow_runs)};
    record_file[index + 2] = {4'b0001, 16'h0, 16'(overflow_runs), 8'(regions + 1), 8'(SPIKE_BAND), 16'h0};
    return index + 3;
  endfunction

  // One frame of the given bands, at the reset configuration apart from the tolerance.
  function automatic void load_flat_case(int bands);
    int lines;
    int index;
    lines = bands * LINES_PER_BAND;
    foreach (case_config[i])
      case_config[i] = '0;
    case_config[0] = 10;
    case_config[1] = SPIKE_TOLERANCE;
    case_config[2] = 1;
    case_config[7] = bands * 60 * 4;             // four singular passes in each lane's 15 tiles
    case_config[9] = 1;
    case_lead = 8;
    case_bands = bands;
    frame_count = 1;
    frame_start_line[0] = 0;
    range_beats_total = lines * BEATS_PER_LINE;
    model_beats_total = (lines + case_lead) * BEATS_PER_LINE;
    for (int line = 0; line < lines + case_lead; line++)
      for (int beat = 0; beat < BEATS_PER_LINE; beat++) begin
        if (line < lines)
          range_file[line * BEATS_PER_LINE + beat] = flat_beat(line, beat, lines, 1'b0);
        model_file[line * BEATS_PER_LINE + beat] = flat_beat(line, beat, lines, 1'b1);
      end
    index = 0;
    for (int b = 0; b < bands; b++) begin
      band_record_start[b] = index;
      if (b == BAR_BAND) begin
        index = flat_bar_records(index);
      end else if (b == SPIKE_BAND) begin
        index = flat_spike_records(index);
      end else if (b == CLIP_BAND) begin
        index = flat_clip_records(index);
      end else if (b == EDGE_BAND) begin
        index = flat_edge_records(index);
      end else begin
        record_file[index] = {4'b0001, 40'h0, 8'(b), 16'h0};
        index++;
      end
    end
    band_record_start[bands] = index;
    record_beats_total = index;
    $display("flat case: %0d bands in one frame, lead %0d lines, %0d record beats", bands, case_lead, index);
  endfunction

  // RUNS
  task automatic run_workload();
    load_case(case_name);
    watchdog_cycles = 2 * case_cycles(WORKLOAD_LINE_CYCLES) + 20000;
    reset_core_start();
    write_case_config();
    run_case(0, PACE_WORKLOAD, WORKLOAD_LINE_CYCLES, "workload");
    check_counters(1'b0);
    print_latency();
    $display("FIGURE stall_cycles %0d", stall_cycles);
    if (range_lines_started > 1)
      $display("FIGURE line_cycles %0d", (range_line_last_cycle - range_line_first_cycle + (range_lines_started - 1) / 2)
                                         / (range_lines_started - 1));
    else
      fail("workload: fewer than two range lines");
    check_no_stall("workload");
  endtask

  task automatic run_model_case(input int pace);
    load_case(case_name);
    watchdog_cycles = 2 * case_cycles(WORKLOAD_LINE_CYCLES) + 20000;
    reset_core_start();
    write_case_config();
    run_case(0, pace, WORKLOAD_LINE_CYCLES, test_name);
    check_counters(1'b0);
    print_latency();
    check_no_stall(test_name);
  endtask

  // Writes a configuration register once the given number of the band's range beats have been
  // accepted, reads it back, and checks that the band's last beat has not been accepted yet.
  task automatic write_during_band(input int band, input int beats, input logic [11:0] address,
                                   input logic [31:0] value, input string name);
    if (band < 0)
      return;
    while (!(range_beats_accepted >= band * BEATS_PER_BAND + beats))
      @(negedge clk);
    ahb_write(address, value);
    if (bands_accepted > band)
      fail($sformatf("bench: %s written after the last beat of band %0d", name, band));
    ahb_expect(address, value, {name, " right after its write"});
    $display("%s 0x%0h written during band %0d at cycle %0d, after %0d of its beats", name, value, band, cycle,
             range_beats_accepted - band * BEATS_PER_BAND);
  endtask

  // FRAME_BANDS changes in the middle of the band that config word 10 names, TOLERANCE shortly before
  // the last beat of the band that word 13 names.
  task automatic run_config();
    int frames_band;
    int tolerance_band;
    load_case(case_name);
    watchdog_cycles = 2 * case_cycles(WORKLOAD_LINE_CYCLES) + 20000;
    frames_band = (case_config[11] != 0) ? int'(case_config[10]) : -1;
    tolerance_band = (case_config[13] != 0) ? int'(case_config[13]) : -1;
    if (frames_band < 0 && tolerance_band < 0)
      fail($sformatf("config: case %s changes no register", case_name));
    if (frames_band >= case_bands || tolerance_band >= case_bands)
      fail($sformatf("config: case %s changes a register in a band it does not have", case_name));
    reset_core_start();
    write_case_config();
    fork
      run_case(0, PACE_WORKLOAD, WORKLOAD_LINE_CYCLES, "config");
      begin
        if (tolerance_band >= 0 && tolerance_band < frames_band) begin
          write_during_band(tolerance_band, BEATS_PER_BAND - 32, ADDR_TOLERANCE, case_config[12], "TOLERANCE");
          write_during_band(frames_band, BEATS_PER_BAND / 2, ADDR_FRAME_BANDS, case_config[11], "FRAME_BANDS");
        end else begin
          write_during_band(frames_band, BEATS_PER_BAND / 2, ADDR_FRAME_BANDS, case_config[11], "FRAME_BANDS");
          write_during_band(tolerance_band, BEATS_PER_BAND - 32, ADDR_TOLERANCE, case_config[12], "TOLERANCE");
        end
      end
    join
    check_counters(1'b0);
    print_latency();
    check_no_stall("config");
  endtask

  // A frame of the reset length, ten bands, streamed faster than the tiles run, with the model up
  // to four beats behind the range.
  task automatic run_frame();
    load_flat_case(10);
    watchdog_cycles = 2 * (case_bands + 2) * 7000 + 4 * case_cycles(FAST_LINE_CYCLES) + 20000;
    reset_core_start();
    ahb_write(ADDR_TOLERANCE, case_config[1]);
    fork
      run_case(0, PACE_STAGGER, FAST_LINE_CYCLES, "frame");
      begin
        logic [31:0] longest;

        // LONGEST_TILE cleared in every cycle for longer than a tile, so some clear meets a tile's end
        clocks(2);
        while (!(bands_accepted >= 5))
          @(negedge clk);
        ahb_write_every_cycle(ADDR_LONGEST_TILE, 32'h0, TILE_MAX_CYCLES + 40);
        ahb_read(ADDR_LONGEST_TILE, longest);
        if (longest != 0 && (longest < TILE_MIN_CYCLES || longest > TILE_MAX_CYCLES))
          fail($sformatf("LONGEST_TILE is %0d right after a burst of clears", longest));
      end
    join
    check_counters(1'b0);
    print_latency();
    $display("frame: %0d stall cycles", stall_cycles);
  endtask

  task automatic run_burst();
    load_case(case_name);
    watchdog_cycles = 2 * case_cycles(WORKLOAD_LINE_CYCLES) + 20000;
    reset_core_start();
    write_case_config();
    run_case(0, PACE_TOGETHER, WORKLOAD_LINE_CYCLES, "burst");
    check_counters(1'b0);
    print_latency();
    check_no_stall("burst");
  endtask

  task automatic run_fast_input();
    bit cleared;
    load_case(case_name);
    watchdog_cycles = 2 * (case_bands + 2) * 7000 + 4 * case_cycles(FAST_LINE_CYCLES) + 20000;
    reset_core_start();
    write_case_config();
    ahb_write(ADDR_CTRL, 32'h1 << CTRL_IRQ_LATE);
    irq_expectation = IRQ_FOLLOWS_LATE;
    ready_pattern = READY_RANDOM;
    ready_run = 0;
    cleared = 0;
    fork
      run_case(0, PACE_FAST, FAST_LINE_CYCLES, "fast_input");
      begin
        // clear the late status once, while no band is late or due within 64 cycles
        clocks(2);
        while (bands_late == 0 && !(sources_done() && records_done()))
          @(negedge clk);
        while (!cleared && !(sources_done() && records_done())) begin
          @(negedge clk);
          if (late_set_cycle >= 0 && !record_sending
              && (record_band == bands_accepted || band_accept[record_band] + RELEASE_CYCLES > cycle + 64)) begin
            @(negedge clk);
            ahb_write(ADDR_STATUS, 32'h1 << STATUS_LATE);
            late_set_cycle = -1;
            irq_grace = 3;
            cleared = 1;
            $display("late status cleared at cycle %0d", cycle);
          end
        end
      end
    join
    ready_pattern = READY_HIGH;
    if (bands_late == 0 || bands_on_time == 0)
      fail($sformatf("fast_input: %0d bands late and %0d on time, both kinds are needed", bands_late,
                     bands_on_time));
    if (bands_held == 0)
      fail("fast_input: no band was offered at its release while m_rec_tready was low");
    if (!cleared)
      fail("fast_input: no safe moment to clear the late status");
    $display("fast_input: %0d bands on time (%0d of them held at the release), %0d late, at most %0d waiting, %0d stall cycles",
             bands_on_time, bands_held, bands_late, outstanding_max, stall_cycles);
    check_counters(1'b0);
  endtask

  // Band 0 is offered on time and held, every later band waits behind it, and the labeler's wait
  // for their records reaches back to the input.
  task automatic run_stall();
    int hold_start;
    load_case(case_name);
    if (case_bands < QUEUE_BANDS + 2)
      fail($sformatf("stall: case %s has %0d bands, %0d are needed", case_name, case_bands, QUEUE_BANDS + 2));
    watchdog_cycles = 3 * case_cycles(WORKLOAD_LINE_CYCLES) + 40000;
    reset_core_start();
    write_case_config();
    ahb_write(ADDR_CTRL, 32'h1 << CTRL_IRQ_LATE);
    irq_expectation = IRQ_FOLLOWS_LATE;
    ready_pattern = READY_HOLD;
    fork
      run_case(0, PACE_WORKLOAD, WORKLOAD_LINE_CYCLES, "stall");
      begin
        // m_rec_tready low until the input has stalled for two band periods
        clocks(2);
        while (!(stall_cycles > 0 || sources_done()))
          @(negedge clk);
        hold_start = cycle;
        while (!(cycle > hold_start + 2 * LINES_PER_BAND * WORKLOAD_LINE_CYCLES))
          @(negedge clk);
        $display("m_rec_tready low from cycle 0 to %0d, %0d bands waiting, input stalled first at %0d", cycle,
                 bands_accepted - record_band, first_stall_cycle);
        ready_pattern = READY_HIGH;
      end
    join
    if (stall_cycles == 0)
      fail("stall: the input never stalled while m_rec_tready was low");
    if (!valid_seen_while_not_ready)
      fail("stall: m_rec_tvalid never rose while m_rec_tready was low");
    if (band_late[0] || bands_held == 0)
      fail("stall: band 0 was not offered at its release while m_rec_tready was low");
    if (!band_late[1])
      fail("stall: band 1 was not late behind band 0");
    $display("stall: %0d bands late, %0d on time, %0d held at the release, at most %0d waiting, %0d stall cycles",
             bands_late, bands_on_time, bands_held, outstanding_max, stall_cycles);
    check_counters(1'b0);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] unused;
    logic        response;
    int          waits;
    logic [11:0] unmapped [6] = '{12'h038, 12'h03C, 12'h100, 12'h404, 12'h800, 12'hFFC};

    watchdog_cycles = 60000;
    irq_expectation = IRQ_FREE;
    reset_core_start();

    // reset values
    ahb_expect(ADDR_ID, ID_VALUE, "ID");
    ahb_expect(ADDR_CTRL, 32'h0, "CTRL");
    ahb_expect(ADDR_FRAME_BANDS, 32'd10, "FRAME_BANDS");
    ahb_expect(ADDR_TOLERANCE, 32'd5, "TOLERANCE");
    ahb_expect(ADDR_DET_THRESHOLD, 32'd1, "DET_THRESHOLD");
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS");
    ahb_expect(ADDR_BANDS, 32'h0, "BANDS");
    ahb_expect(ADDR_RECORDS, 32'h0, "RECORDS");
    ahb_expect(ADDR_OVERFLOW_RUNS, 32'h0, "OVERFLOW_RUNS");
    ahb_expect(ADDR_SINGULAR, 32'h0, "SINGULAR");
    ahb_expect(ADDR_LONGEST_TILE, 32'h0, "LONGEST_TILE");
    ahb_expect(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS");
    ahb_expect(ADDR_BIST_CYCLES, 32'h0, "BIST_CYCLES");
    if (irq !== 1'b0)
      fail("irq high after reset");

    // read-write fields
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    ahb_expect(ADDR_CTRL, 32'h7, "CTRL after writing ones");
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFA);
    ahb_expect(ADDR_CTRL, 32'h2, "CTRL after writing 0xFFFFFFFA");
    ahb_write(ADDR_FRAME_BANDS, 32'hFFFF_FFFF);
    ahb_expect(ADDR_FRAME_BANDS, 32'hFF, "FRAME_BANDS after writing ones");
    ahb_write(ADDR_FRAME_BANDS, 32'h0000_0001);
    ahb_expect(ADDR_FRAME_BANDS, 32'h02, "FRAME_BANDS after writing 1");
    ahb_write(ADDR_FRAME_BANDS, 32'h0000_0100);
    ahb_expect(ADDR_FRAME_BANDS, 32'h02, "FRAME_BANDS after writing 0x100");
    ahb_write(ADDR_FRAME_BANDS, 32'hA5A5_A503);
    ahb_expect(ADDR_FRAME_BANDS, 32'h03, "FRAME_BANDS after writing 0xA5A5A503");
    ahb_write(ADDR_TOLERANCE, 32'hFFFF_FFFF);
    ahb_expect(ADDR_TOLERANCE, 32'h7FFF, "TOLERANCE after writing ones");
    ahb_write(ADDR_TOLERANCE, 32'h1234_5A5A);
    ahb_expect(ADDR_TOLERANCE, 32'h5A5A, "TOLERANCE after writing 0x12345A5A");
    ahb_write(ADDR_DET_THRESHOLD, 32'hFFFF_FFFF);
    ahb_expect(ADDR_DET_THRESHOLD, 32'hFFFF, "DET_THRESHOLD after writing ones");
    ahb_write(ADDR_DET_THRESHOLD, 32'h8765_A5C3);
    ahb_expect(ADDR_DET_THRESHOLD, 32'hA5C3, "DET_THRESHOLD after writing 0x8765A5C3");

    // read-only registers ignore writes
    ahb_write(ADDR_ID, 32'hFFFF_FFFF);
    ahb_write(ADDR_BANDS, 32'hFFFF_FFFF);
    ahb_write(ADDR_RECORDS, 32'hFFFF_FFFF);
    ahb_write(ADDR_OVERFLOW_RUNS, 32'hFFFF_FFFF);
    ahb_write(ADDR_SINGULAR, 32'hFFFF_FFFF);
    ahb_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    ahb_write(ADDR_BIST_CYCLES, 32'hFFFF_FFFF);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    ahb_expect(ADDR_BANDS, 32'h0, "BANDS after a write");
    ahb_expect(ADDR_RECORDS, 32'h0, "RECORDS after a write");
    ahb_expect(ADDR_OVERFLOW_RUNS, 32'h0, "OVERFLOW_RUNS after a write");
    ahb_expect(ADDR_SINGULAR, 32'h0, "SINGULAR after a write");
    ahb_expect(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after a write");
    ahb_expect(ADDR_BIST_CYCLES, 32'h0, "BIST_CYCLES after a write");
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after writing ones");

    // sizes other than a word: two-cycle ERROR and no effect
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_transfer(1'b1, ADDR_CTRL, 3'(size), 32'h5, unused, response, waits);
      if (!response)
        fail($sformatf("write with hsize %0d got OKAY", size));
      ahb_transfer(1'b0, ADDR_ID, 3'(size), 32'h0, unused, response, waits);
      if (!response)
        fail($sformatf("read with hsize %0d got OKAY", size));
    end
    ahb_expect(ADDR_CTRL, 32'h2, "CTRL after writes of other sizes");

    // IDLE, BUSY and an unselected NONSEQ change nothing
    for (int kind = 0; kind < 3; kind++) begin
      @(negedge clk);
      hsel = (kind != 2);
      haddr = ADDR_CTRL;
      htrans = (kind == 0) ? HTRANS_IDLE : (kind == 1) ? HTRANS_BUSY : HTRANS_NONSEQ;
      hwrite = 1'b1;
      hsize = 3'd2;
      edge_step();
      hsel = 1'b0;
      htrans = HTRANS_IDLE;
      hwrite = 1'b0;
      hwdata = 32'h5;
      edge_step();
      if (!sample_hreadyout || sample_hresp)
        fail($sformatf("transfer of kind %0d (IDLE, BUSY, unselected) did not get a zero-wait OKAY", kind));
    end
    ahb_expect(ADDR_CTRL, 32'h2, "CTRL after IDLE, BUSY and unselected writes");

    // unmapped addresses
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      ahb_expect(unmapped[i], 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
    end
    ahb_expect(ADDR_CTRL, 32'h2, "CTRL after unmapped writes");
    ahb_expect(ADDR_FRAME_BANDS, 32'h03, "FRAME_BANDS after unmapped writes");
    ahb_expect(ADDR_TOLERANCE, 32'h5A5A, "TOLERANCE after unmapped writes");

    // pipelined write then read of the same register
    @(negedge clk);
    hsel = 1'b1;
    haddr = ADDR_TOLERANCE;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = 3'd2;
    edge_step();
    if (!sample_hreadyout)
      fail("hreadyout low before a pipelined write");
    hwrite = 1'b0;
    hwdata = 32'h0000_0123;
    edge_step();
    if (!sample_hreadyout || sample_hresp)
      fail("pipelined write did not complete at once");
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    edge_step();
    if (!sample_hreadyout || sample_hresp || sample_hrdata !== 32'h0000_0123)
      fail($sformatf("read right after a write returns 0x%08h, expected 0x00000123", sample_hrdata));

    // BIST_DONE and its interrupt
    ahb_write(ADDR_CTRL, 32'h1 << CTRL_IRQ_BIST);
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    begin
      int start;
      start = cycle;
      forever begin
        clocks(64);
        ahb_read(ADDR_STATUS, data);
        if (data[STATUS_BIST_DONE] || cycle - start > 3 * BIST_MAX_CYCLES)
          break;
        if (irq !== 1'b0)
          fail("irq high before BIST_DONE");
      end
    end
    if (data !== (32'h1 << STATUS_BIST_DONE))
      fail($sformatf("STATUS 0x%08h after BIST, expected BIST_DONE alone", data));
    clocks(2);
    if (irq !== 1'b1)
      fail("irq low with BIST_DONE set and IRQ_BIST_EN");
    ahb_write(ADDR_CTRL, 32'h1 << CTRL_IRQ_ERROR);
    clocks(2);
    if (irq !== 1'b0)
      fail("irq high with BIST_DONE set and only IRQ_ERROR_EN");
    ahb_write(ADDR_STATUS, 32'h1 << STATUS_BIST_DONE);
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after clearing BIST_DONE");
    ahb_read(ADDR_BIST_STATUS, data);
    if (data[BIST_DONE] !== 1'b1 || data[BIST_FROM_AHB] !== 1'b1 || data[19:0] !== 20'h0)
      fail($sformatf("BIST_STATUS 0x%08h after an AHB-Lite run", data));

    // status bits from the streams: a range line with no model is a lead error
    ahb_write(ADDR_CTRL, 32'h0);
    case_lead = 8;
    for (int line = 0; line < 2; line++)
      for (int i = 0; i < BEATS_PER_LINE; i++)
        range_file[line * BEATS_PER_LINE + i] = {2'b00, line == 0 && i == 0,
                                                 line == 0 ? i == BEATS_PER_LINE - 1 : i == 100, 32'(i)};
    @(negedge clk);
    sources_range_line(0);
    @(negedge clk);
    while (!(sources_done()))
      @(negedge clk);
    clocks(16);
    ahb_read(ADDR_STATUS, data);
    if (data !== (32'h1 << STATUS_LEAD_ERROR))
      fail($sformatf("STATUS 0x%08h after a range line with no model lead, expected LEAD_ERROR alone", data));
    if (irq !== 1'b0)
      fail("irq high with every interrupt disabled");
    ahb_write(ADDR_CTRL, 32'h1 << CTRL_IRQ_ERROR);
    clocks(2);
    if (irq !== 1'b1)
      fail("irq low with LEAD_ERROR set and IRQ_ERROR_EN");
    ahb_write(ADDR_CTRL, (32'h1 << CTRL_IRQ_LATE) | (32'h1 << CTRL_IRQ_BIST));
    clocks(2);
    if (irq !== 1'b0)
      fail("irq high with LEAD_ERROR set and only IRQ_LATE_EN and IRQ_BIST_EN");
    ahb_write(ADDR_STATUS, 32'h1 << STATUS_LEAD_ERROR);
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after clearing LEAD_ERROR");

    // a line with an early tlast is a frame error
    @(negedge clk);
    sources_range_line(1);
    @(negedge clk);
    while (!(sources_done()))
      @(negedge clk);
    clocks(16);
    ahb_read(ADDR_STATUS, data);
    if (data[STATUS_FRAME_ERROR] !== 1'b1 || data[STATUS_LATE] || data[STATUS_OVERFLOW] || data[5:4] != 0)
      fail($sformatf("STATUS 0x%08h after a line with an early tlast, expected FRAME_ERROR", data));
    ahb_write(ADDR_CTRL, 32'h1 << CTRL_IRQ_ERROR);
    clocks(2);
    if (irq !== 1'b1)
      fail("irq low with FRAME_ERROR set and IRQ_ERROR_EN");
    ahb_write(ADDR_STATUS, 32'h0);
    ahb_read(ADDR_STATUS, data);
    if (data[STATUS_FRAME_ERROR] !== 1'b1)
      fail("writing 0 to STATUS cleared FRAME_ERROR");
    ahb_write(ADDR_STATUS, (32'h1 << STATUS_FRAME_ERROR) | (32'h1 << STATUS_LEAD_ERROR));
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after clearing the error bits");
    clocks(2);
    if (irq !== 1'b0)
      fail("irq high after the status was cleared");

    // test_mode takes the core reset straight from the pin
    ahb_write(ADDR_CTRL, 32'h7);
    ahb_write(ADDR_TOLERANCE, 32'h0000_01FF);
    @(negedge clk);
    test_mode = 1'b1;
    clocks(2);
    rst_n = 1'b0;
    clocks(3);
    release_rst_n();
    clocks(SYNC_CYCLES + 2);
    if (first_ready_edge == 0 || first_ready_edge > SYNC_CYCLES)
      fail($sformatf("with test_mode, tready rose at edge %0d after rst_n, not before the synchroniser's %0d",
                     first_ready_edge, SYNC_CYCLES + 1));
    ahb_expect(ADDR_CTRL, 32'h0, "CTRL after rst_n with test_mode");
    ahb_expect(ADDR_TOLERANCE, 32'd5, "TOLERANCE after rst_n with test_mode");
    ahb_expect(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after rst_n with test_mode");

    // With test_mode the pin resets the core without a clk edge. A TAP start made before such a
    // pulse must not start BIST again after it.
    tap_reset_pin(2, 1'b0);
    tap_start_bist(1'b1);
    clocks(8);
    ahb_read(ADDR_BIST_STATUS, data);
    if (!data[BIST_BUSY])
      fail($sformatf("BIST_STATUS 0x%08h after a TAP start, expected BUSY", data));
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    #2;
    rst_n = 1'b1;
    clocks(SYNC_CYCLES + 2);
    ahb_expect(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after a test_mode reset pulse between two clk edges");
    if (!s_range_tready)
      fail("tready low after a test_mode reset pulse between two clk edges");
    test_mode = 1'b0;

    // model leads of 12 and 13 lines, no model line starting with the range line
    for (int line = 0; line < 15; line++)
      for (int i = 0; i < BEATS_PER_LINE; i++)
        model_file[line * BEATS_PER_LINE + i] = {2'b00, line == 0 && i == 0, i == BEATS_PER_LINE - 1, 32'(i)};
    for (int line = 0; line < 2; line++)
      for (int i = 0; i < BEATS_PER_LINE; i++)
        range_file[line * BEATS_PER_LINE + i] = {2'b00, line == 0 && i == 0, i == BEATS_PER_LINE - 1, 32'(i)};
    for (int line = 0; line < 13; line++)
      send_line(MODEL, line);
    send_line(RANGE, 0);
    clocks(16);
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after a range line with a model lead of 12 lines");
    send_line(MODEL, 13);
    send_line(MODEL, 14);
    send_line(RANGE, 1);
    clocks(16);
    ahb_expect(ADDR_STATUS, 32'h1 << STATUS_LEAD_ERROR, "STATUS after a range line with a model lead of 13 lines");
  endtask

  // Starts BIST the given number of cycles after band 0's last range beat, while band 1 arrives,
  // and then streams the first frame again.
  task automatic bist_during_band(input int offset, input bit model_ahead, input bit short_lead);
    logic [31:0] status;
    logic [31:0] singular_before;
    logic [31:0] singular_after;
    int          lead_kept;

    ahb_write(ADDR_STATUS, 32'h1 << STATUS_BIST_DONE);
    write_case_config();
    @(negedge clk);
    records_clear_statistics();
    records_restart(case_bands);
    stall_cycles = 0;
    sources_load(1, PACE_WORKLOAD, WORKLOAD_LINE_CYCLES);

    // The last frame left its lead lines of the next model frame in the design, so the model
    // continues from there. Sending the lead lines again would set LEAD_ERROR.
    if (model_ahead)
      period_next = case_lead;
    while (!(bands_accepted == 1 && cycle >= band_accept[0] + offset))
      @(negedge clk);
    while (source_beat[RANGE][33] || source_beat[MODEL][33])
      @(negedge clk);
    @(negedge clk);
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    @(negedge clk);
    record_check_enable = 0;
    sources_abandon();
    $display("BIST started at cycle %0d, %0d cycles after band 0's last range beat, with band 1 arriving", cycle,
             cycle - band_accept[0]);
    @(negedge clk);
    bist_wait_done(cycle, status);
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_BIST_ABORT] !== 1'b1 || status[STATUS_BIST_DONE] !== 1'b1)
      fail($sformatf("STATUS 0x%08h after BIST dropped bands, expected BIST_DONE and BIST_ABORT", status));
    while (!(sources_idle()))
      @(negedge clk);
    clocks(40);

    // the first frame again, numbered from 0 after the BIST run
    ahb_read(ADDR_SINGULAR, singular_before);
    lead_kept = case_lead;
    @(negedge clk);
    records_clear_statistics();
    records_restart(frame_count > 1 ? frame_start_line[1] / LINES_PER_BAND : case_bands);
    if (short_lead)
      case_lead = LEAD_MIN_LINES;
    sources_load(1, PACE_WORKLOAD, WORKLOAD_LINE_CYCLES);

    // With the shortest lead, model rows 10 and 11 are the last rows of their parity in the ring when
    // band 0 ends, and the last tile of every lane reads them. Both streams then pause until those
    // tiles are done, so a model word still queued in a lane is never pushed out by the next line.
    if (short_lead) begin
      pause_period = case_lead + LINES_PER_BAND - 1;
      pause_cycles = TILES_PER_LANE * TILE_MAX_CYCLES;
    end
    @(negedge clk);
    wait_traffic_done(case_cycles(WORKLOAD_LINE_CYCLES) + pause_cycles, "bist restart");
    case_lead = lead_kept;
    if (trailers_seen == 0)
      fail("no records after BIST");
    ahb_read(ADDR_SINGULAR, singular_after);
    expect_equal("SINGULAR over the restart", singular_after - singular_before, case_config[7]);
    ahb_write(ADDR_STATUS, 32'h1 << STATUS_BIST_ABORT);
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_BIST_ABORT] || status[STATUS_FRAME_ERROR] || status[STATUS_LEAD_ERROR])
      fail($sformatf("STATUS 0x%08h after the restart, expected no abort, frame or lead error", status));
  endtask

  // Streams the first frame and starts BIST so that the first cycle in which tready is low follows
  // the cycle in which the band's last range beat can be accepted by 1 + shift cycles. With shift -1
  // the beat waits at the port. The source holds that beat back until its planned cycle, so the
  // bench decides the cycle and checks afterwards that the start met it.
  task automatic bist_at_last_beat(input int band, input int shift, input bit from_tap, input bit model_ahead,
                                   input int ahb_latency, input int toggle_latency, input real update_delay);
    logic [31:0] status;
    logic [63:0] unused;
    int          last;
    int          write_edge;
    int          toggle_edge;
    int          fall;
    int          accept;
    real         reference;
    string       what;

    what = from_tap ? "TAP" : "AHB-Lite";
    what = $sformatf("%s start %0d cycles from band %0d's last beat", what, shift, band);
    write_case_config();
    @(negedge clk);
    records_clear_statistics();
    records_restart(case_bands);
    sources_load(1, PACE_WORKLOAD, WORKLOAD_LINE_CYCLES);
    if (model_ahead)
      period_next = case_lead;
    last = (band + 1) * BEATS_PER_BAND - 1;
    if (from_tap)
      tap_scan_ir(IR_MBIST_START);

    // placement
    if (!from_tap) begin
      while (!(line_busy[RANGE] && beat_index[RANGE] >= last - 8))
        @(negedge clk);
      write_edge = cycle + 12;
      fall = write_edge + ahb_latency;
      accept = fall - 1 - shift;
      range_hold_index = last;
      range_hold_cycle = accept;
      while (cycle < write_edge - 2)
        @(negedge clk);
      ahb_write(ADDR_BIST_CTRL, 32'h1);
      if (ahb_last_edge != write_edge)
        fail($sformatf("bench: BIST_CTRL write reached clk edge %0d, planned %0d", ahb_last_edge, write_edge));
    end else begin
      while (!(line_busy[RANGE] && beat_index[RANGE] >= last - 120))
        @(negedge clk);
      forever begin
        @(negedge tck);
        reference = $realtime;
        @(negedge clk);
        toggle_edge = edge_after(reference + update_delay + 25.0);
        fall = toggle_edge + toggle_latency;
        accept = fall - 1 - shift;
        if (accept >= cycle + last - beat_index[RANGE] + 2)
          break;
      end
      range_hold_index = last;
      range_hold_cycle = accept;
      tap_scan_dr(1, 64'h1, unused);
    end

    // the bands before this one must have left on time
    if (record_band != band || bands_late != 0 || (band > 0 && (latency_min != RELEASE_CYCLES
                                                               || latency_max != RELEASE_CYCLES)))
      fail($sformatf("%s: %0d bands sent, %0d late, latency %0d to %0d before the start", what, record_band,
                     bands_late, latency_min, latency_max));
    clocks(16);
    record_check_enable = 0;
    sources_abandon();
    if (from_tap && tap_toggle_edge != toggle_edge)
      fail($sformatf("bench: the TAP start toggle reached clk edge %0d, predicted %0d", tap_toggle_edge,
                     toggle_edge));
    if (bist_ready_fall != fall)
      fail($sformatf("bench: %s: tready fell at %0d, planned %0d", what, bist_ready_fall, fall));
    if (shift >= 0 && (bands_accepted != band + 1 || band_accept[band] != accept))
      fail($sformatf("bench: %s: the last beat was not accepted at %0d", what, accept));
    if (shift < 0 && bands_accepted != band)
      fail($sformatf("%s: the last beat was accepted with tready low", what));
    $display("%s: last beat planned at cycle %0d, tready low from %0d", what, accept, fall);

    // the band is dropped
    bist_wait_done(cycle, status);
    bist_check_result(status, !from_tap, from_tap, what);
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_BIST_ABORT] !== 1'b1 || status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_LATE] !== 1'b0)
      fail($sformatf("%s: STATUS 0x%08h, expected BIST_DONE and BIST_ABORT without LATE", what, status));
    ahb_write(ADDR_STATUS, (32'h1 << STATUS_BIST_DONE) | (32'h1 << STATUS_BIST_ABORT));
    while (!(sources_idle()))
      @(negedge clk);
    clocks(40);
  endtask

  // The first frame in full after the starts above, with every band on time.
  task automatic bist_last_beat_after();
    logic [31:0] status;

    @(negedge clk);
    records_clear_statistics();
    records_restart(frame_count > 1 ? frame_start_line[1] / LINES_PER_BAND : case_bands);
    sources_load(1, PACE_WORKLOAD, WORKLOAD_LINE_CYCLES);
    @(negedge clk);
    wait_traffic_done(case_cycles(WORKLOAD_LINE_CYCLES), "frame after the starts at a last beat");
    if (trailers_seen != record_band || bands_late != 0 || latency_min != RELEASE_CYCLES
        || latency_max != RELEASE_CYCLES)
      fail($sformatf("frame after the starts at a last beat: %0d trailers, %0d late, latency %0d to %0d",
                     trailers_seen, bands_late, latency_min, latency_max));
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_LATE] || status[STATUS_FRAME_ERROR] || status[STATUS_LEAD_ERROR] || status[STATUS_BIST_DONE]
        || status[STATUS_BIST_ABORT])
      fail($sformatf("STATUS 0x%08h after the frame that follows the starts at a last beat", status));
  endtask

  task automatic run_bist();
    logic [31:0] status;
    logic [21:0] tap_status;
    logic [63:0] unused;
    int          write_edge;
    int          ahb_latency;
    int          tap_latency;
    real         update_delay;
    real         reference;
    string       pattern;
    int          both_seen;
    int          toggle_latency;

    load_case(case_name);
    watchdog_cycles = 16 * BIST_MAX_CYCLES + 9 * case_cycles(WORKLOAD_LINE_CYCLES) + 40000;
    reset_core_start();
    tap_reset_pin(2, 1'b0);

    // from AHB-Lite, with starts from both sides while it runs
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    write_edge = ahb_last_edge;
    clocks(8);
    if (bist_ready_fall <= write_edge)
      fail("tready did not fall after a BIST start from AHB-Lite");
    ahb_latency = bist_ready_fall - write_edge;
    ahb_read(ADDR_BIST_STATUS, status);
    if (!status[BIST_BUSY] || status[BIST_DONE])
      fail($sformatf("BIST_STATUS 0x%08h right after a start, expected BUSY", status));
    clocks(1000);
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    tap_start_bist(1'b1);
    bist_wait_done(write_edge, status);
    bist_check_result(status, 1'b1, 1'b0, "BIST from AHB-Lite");
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_ABORT] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after a BIST run with no traffic", status));
    ahb_write(ADDR_STATUS, 32'h1 << STATUS_BIST_DONE);
    tap_read_bist(tap_status);
    if (tap_status !== {1'b0, 1'b1, 20'h0})
      fail($sformatf("MBIST_STATUS over the TAP reads 0x%06h after the run", tap_status));

    // from the TAP: a 0 starts nothing, a 1 starts a run
    tap_start_bist(1'b0);
    clocks(40);
    ahb_read(ADDR_BIST_STATUS, status);
    if (status[BIST_BUSY])
      fail("MBIST_START with a 0 shifted in started BIST");
    tap_scan_ir(IR_MBIST_START);
    @(negedge tck);
    reference = $realtime;
    tap_scan_dr(1, 64'h1, unused);
    update_delay = tap_update_time - reference;
    clocks(12);
    if (bist_ready_fall <= tap_update_edge)
      fail("tready did not fall after a BIST start from the TAP");
    tap_latency = bist_ready_fall - tap_update_edge;
    toggle_latency = bist_ready_fall - tap_toggle_edge;
    begin
      int polls;
      polls = 0;
      do begin
        tap_read_bist(tap_status);
        polls++;
        if (tap_status[19:0] !== 20'h0)
          fail($sformatf("MBIST_STATUS fail bits 0x%05h during the run", tap_status[19:0]));
        if (polls == 1 && (tap_status[21] !== 1'b1 || tap_status[20] !== 1'b0))
          fail($sformatf("MBIST_STATUS 0x%06h at the first poll of a new run, expected BUSY", tap_status));
      end while (!tap_status[20] && polls < 200);
      if (tap_status !== {1'b0, 1'b1, 20'h0})
        fail($sformatf("MBIST_STATUS over the TAP reads 0x%06h at the end of the run", tap_status));
    end
    clocks(16);
    ahb_read(ADDR_BIST_STATUS, status);
    bist_check_result(status, 1'b0, 1'b1, "BIST from the TAP");
    $display("start latency: %0d cycles after the AHB-Lite data phase, %0d after the first clk edge past Update-DR",
             ahb_latency, tap_latency);

    // AHB-Lite and TAP starts around the same cycle
    both_seen = 0;
    pattern = "";
    for (int offset = -2; offset <= 2; offset++) begin
      int target;
      int predicted;
      tap_scan_ir(IR_MBIST_START);
      @(negedge tck);
      reference = $realtime;
      fork
        tap_scan_dr(1, 64'h1, unused);
        begin
          @(negedge clk);
          predicted = edge_after(reference + update_delay);
          target = predicted + tap_latency - ahb_latency + offset;
          if (cycle > target - 2)
            fail("bench: the AHB-Lite start cannot be placed in time");
          while (cycle < target - 2)
            @(negedge clk);
          ahb_write(ADDR_BIST_CTRL, 32'h1);
        end
      join
      if (tap_update_edge != predicted)
        fail($sformatf("bench: Update-DR reached clk edge %0d, predicted %0d", tap_update_edge, predicted));
      bist_wait_done(cycle, status);
      if (status[BIST_FROM_AHB] && status[BIST_FROM_TAP])
        both_seen++;
      pattern = {pattern, $sformatf(" %0d:%s", offset, status[BIST_FROM_AHB] && status[BIST_FROM_TAP] ? "both" :
                                                     status[BIST_FROM_AHB] ? "ahb" : status[BIST_FROM_TAP] ? "tap" :
                                                     "none")};
      if (!status[BIST_FROM_AHB] && !status[BIST_FROM_TAP])
        fail($sformatf("offset %0d: a run with no source bit", offset));
      if ((offset == -2 || offset == 2) && status[BIST_FROM_AHB] && status[BIST_FROM_TAP])
        fail($sformatf("offset %0d: a start two cycles into the run was not ignored", offset));
      bist_check_result(status, status[BIST_FROM_AHB], status[BIST_FROM_TAP], $sformatf("starts at offset %0d",
                                                                                         offset));
      clocks(200);
      if (!s_range_tready)
        fail($sformatf("offset %0d: a second run followed", offset));
    end
    $display("sources by offset of the AHB-Lite start:%s", pattern);
    if (both_seen == 0)
      fail("no start from AHB-Lite and the TAP in one cycle set both source bits");

    // starts while band 0's tiles run and while its rows go to the labeler, 15 tiles of the longest
    // allowed length after its last beat
    bist_during_band(2000, 1'b0, 1'b0);

    // starts that meet the acceptance of a band's last range beat, each checked by the next frame
    bist_at_last_beat(0, 0, 1'b0, 1'b1, ahb_latency, toggle_latency, update_delay);
    bist_at_last_beat(1, -1, 1'b0, 1'b0, ahb_latency, toggle_latency, update_delay);
    bist_at_last_beat(1, 1, 1'b0, 1'b0, ahb_latency, toggle_latency, update_delay);
    bist_at_last_beat(1, 0, 1'b1, 1'b0, ahb_latency, toggle_latency, update_delay);
    bist_last_beat_after();

    bist_during_band(TILES_PER_LANE * TILE_MAX_CYCLES, 1'b1, 1'b1);
  endtask

  bit tap_loop_run = 0;
  int tap_loop_scans = 0;

  task automatic tap_idcode_loop();
    tap_loop_scans = 0;
    while (tap_loop_run) begin
      tap_check_idcode("in a loop");
      tap_loop_scans++;
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [21:0] tap_status;
    int          waits;
    int          reset_band;

    load_case(case_name);
    watchdog_cycles = 3 * case_cycles(WORKLOAD_LINE_CYCLES) + 5 * BIST_MAX_CYCLES + 40000;
    reset_core_start();
    tap_reset_pin(2, 1'b0);

    // a TAP run first, so that MBIST_STATUS has something to lose
    tap_start_bist(1'b1);
    do
      tap_read_bist(tap_status);
    while (!tap_status[20]);
    write_case_config();

    // traffic with records flowing and the TAP busy
    @(negedge clk);
    records_clear_statistics();
    records_restart(case_bands);
    sources_load(0, PACE_SPREAD, WORKLOAD_LINE_CYCLES);
    tap_loop_run = 1;
    fork
      tap_idcode_loop();
      begin
        reset_band = -1;
        for (int b = 0; b < case_bands && reset_band < 0; b++)
          if (band_record_start[b + 1] - band_record_start[b] >= 3)
            reset_band = b;
        if (reset_band < 0)
          reset_band = 0;
        while (!(record_band == reset_band && record_sending && record_in_band >= 1))
          @(negedge clk);
        @(negedge clk);
        while (source_beat[RANGE][33] || source_beat[MODEL][33] || !line_busy[RANGE] || !m_rec_tvalid)
          @(negedge clk);
        rst_n = 1'b0;
        record_check_enable = 0;
        sources_abandon();
        $display("rst_n low at cycle %0d, during band %0d's records and range line %0d", cycle, record_band,
                 range_lines_started);
        tap_loop_run = 0;
      end
    join
    if (tap_loop_scans < 2)
      fail("reset_core: the TAP was idle during the traffic");

    // TAP while the clk domain is in reset
    tap_check_idcode("while rst_n is low");
    tap_read_bist(tap_status);
    if (tap_status !== 22'h0)
      fail($sformatf("MBIST_STATUS reads 0x%06h while rst_n is low", tap_status));
    tap_start_bist(1'b1);
    tap_check_idcode("after a start while rst_n is low");

    // first AHB-Lite access in the first cycle after rst_n rises
    release_rst_n();
    ahb_zero_wait = 0;
    hsel = 1'b1;
    haddr = ADDR_FRAME_BANDS;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = 3'd2;
    edge_step();
    if (!sample_hreadyout)
      fail("hreadyout low in the first cycle after rst_n rose, so the address phase was not taken");
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hwdata = case_config[0];
    waits = 0;
    forever begin
      edge_step();
      if (sample_hreadyout)
        break;
      waits++;
      if (waits > 8)
        break;
    end
    if (waits == 0 || waits > SYNC_CYCLES + 2 || sample_hresp)
      fail($sformatf("first write after rst_n: %0d wait cycles, hresp %b", waits, sample_hresp));
    $display("first write after rst_n: %0d wait cycles", waits);
    ahb_zero_wait = 1;

    // first stream beats: tready after the synchroniser, beats dropped until tuser
    clocks(8);
    if (first_ready_edge == 0 || first_ready_edge > SYNC_CYCLES + 3)
      fail($sformatf("tready not high within %0d cycles after rst_n rose", SYNC_CYCLES + 3));
    $display("tready high at the rising edge %0d after rst_n rose", first_ready_edge);
    ahb_expect(ADDR_FRAME_BANDS, case_config[0], "FRAME_BANDS written in the first cycle after rst_n");
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after rst_n");
    ahb_expect(ADDR_BANDS, 32'h0, "BANDS after rst_n");
    ahb_expect(ADDR_RECORDS, 32'h0, "RECORDS after rst_n");
    ahb_expect(ADDR_TOLERANCE, 32'd5, "TOLERANCE after rst_n");
    ahb_expect(ADDR_DET_THRESHOLD, 32'd1, "DET_THRESHOLD after rst_n");
    ahb_expect(ADDR_OVERFLOW_RUNS, 32'h0, "OVERFLOW_RUNS after rst_n");
    ahb_expect(ADDR_SINGULAR, 32'h0, "SINGULAR after rst_n");
    ahb_expect(ADDR_LONGEST_TILE, 32'h0, "LONGEST_TILE after rst_n");
    ahb_expect(ADDR_BIST_CYCLES, 32'h0, "BIST_CYCLES after rst_n");
    ahb_write(ADDR_TOLERANCE, case_config[1]);
    ahb_write(ADDR_DET_THRESHOLD, case_config[2]);
    clocks(100);
    ahb_expect(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after a TAP start while rst_n was low");
    if (!s_range_tready)
      fail("tready low after rst_n with no BIST start");
    tap_read_bist(tap_status);
    if (tap_status !== 22'h0)
      fail($sformatf("MBIST_STATUS reads 0x%06h after rst_n", tap_status));
    tap_check_idcode("after rst_n");
    while (!(sources_idle()))
      @(negedge clk);

    // the case from its start, frame numbers from 0 again
    @(negedge clk);
    records_clear_statistics();
    records_restart(case_bands);
    sources_load(0, PACE_SPREAD, WORKLOAD_LINE_CYCLES);
    @(negedge clk);
    wait_traffic_done(case_cycles(WORKLOAD_LINE_CYCLES) * 2, "reset_core restart");
    check_counters(1'b0);

    // rst_n stops a running BIST
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    clocks(1000);
    ahb_read(ADDR_BIST_STATUS, data);
    if (!data[BIST_BUSY])
      fail("BIST not busy 1000 cycles after its start");
    @(negedge clk);
    rst_n = 1'b0;
    clocks(20);
    release_rst_n();
    clocks(SYNC_CYCLES + 4);
    ahb_expect(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after rst_n during a run");
    ahb_expect(ADDR_BIST_CYCLES, 32'h0, "BIST_CYCLES after rst_n during a run");
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after rst_n during a run");
    clocks(200);
    if (!s_range_tready)
      fail("tready low after rst_n stopped a BIST run");

    // TAP starts that leave Update-DR on the first three rising tck edges after rst_n rises
    for (int edge_number = 1; edge_number <= 3; edge_number++)
      tap_start_at_release(edge_number);
  endtask

  task automatic tap_start_at_release(input int edge_number);
    logic        unused;
    logic [31:0] status;
    logic        steps [3] = '{1'b1, 1'b1, 1'b0};   // Exit2-DR, Update-DR, Run-Test/Idle

    // a DR scan with a 1, parked in Pause-DR while rst_n is low
    tap_scan_ir(IR_MBIST_START);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b0, 1'b0, unused);
    @(negedge clk);
    rst_n = 1'b0;
    clocks(20);
    foreach (steps[i]) begin
      if (i == 3 - edge_number)
        tap_step_release(steps[i]);
      else
        tap_step(steps[i], 1'b0, unused);
    end

    clocks(60);
    ahb_read(ADDR_BIST_STATUS, status);
    if (edge_number <= SYNC_CYCLES) begin
      if (status !== 32'h0 || !s_range_tready)
        fail($sformatf("TAP start on tck edge %0d after rst_n rose: BIST_STATUS 0x%08h, expected the start lost",
                       edge_number, status));
    end else begin
      if (!status[BIST_BUSY] || !status[BIST_FROM_TAP])
        fail($sformatf("TAP start on tck edge %0d after rst_n rose: BIST_STATUS 0x%08h, expected a TAP run",
                       edge_number, status));
      bist_wait_done(cycle, status);
      bist_check_result(status, 1'b0, 1'b1, $sformatf("TAP start on tck edge %0d after rst_n rose", edge_number));
    end
  endtask

  task automatic run_reset_tap();
    logic [63:0] data;
    logic [31:0] status;
    logic [3:0]  codes [4] = '{IR_BYPASS, 4'b0101, 4'b0000, 4'b1010};
    logic        unused;

    load_case(case_name);
    watchdog_cycles = 2 * case_cycles(WORKLOAD_LINE_CYCLES) + 4 * BIST_MAX_CYCLES + 40000;
    reset_core_start();
    tap_reset_pin(2, 1'b0);
    write_case_config();

    // BYPASS for its code and unused ones
    foreach (codes[i]) begin
      tap_scan_ir(codes[i]);
      tap_scan_dr(9, 64'h0A5, data);
      if (data[8:0] !== 9'h14A)
        fail($sformatf("instruction %b: DR shifted out 0x%03h, expected the one-bit bypass 0x14A", codes[i],
                       data[8:0]));
    end
    tap_check_idcode("before traffic");

    // scans through the pause states, and empty scans
    tap_scan_paused(1'b1, 4, 2, {60'h0, IR_IDCODE}, data);
    if (data[3:0] !== 4'b0001)
      fail($sformatf("paused IR scan shifted out %b, expected 0001", data[3:0]));
    tap_scan_paused(1'b0, 32, 13, 64'h0, data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE with a pause after 13 bits reads 0x%08h", data[31:0]));
    tap_scan_empty(1'b0);
    tap_scan_empty(1'b1);
    tap_scan_dr(32, 64'h0, data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after empty IR and DR scans reads 0x%08h", data[31:0]));

    fork
      run_case(0, PACE_WORKLOAD, WORKLOAD_LINE_CYCLES, "reset_tap");
      begin
        while (!(bands_accepted >= 1))
          @(negedge clk);

        // trst_n in the middle of loading MBIST_STATUS
        tap_idle();
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b1, unused);
        tap_step(1'b0, 1'b0, unused);
        if (tdo_en !== 1'b1)
          fail("tdo_en low in Shift-IR");
        tap_reset_pin(3, 1'b1);

        // the first tck cycle after trst_n rises went to Run-Test/Idle, the IDCODE scan follows
        tap_scan_dr(32, 64'h0, data);
        if (data[31:0] !== IDCODE_VALUE)
          fail($sformatf("first scan after trst_n reads 0x%08h, expected IDCODE", data[31:0]));
        $display("trst_n pulsed at cycle %0d with %0d bands through", cycle, bands_accepted);
        tap_check_idcode("after trst_n in traffic");
      end
    join
    check_no_stall("reset_tap");
    if (bands_late != 0)
      fail($sformatf("%0d bands late", bands_late));

    // a running BIST survives trst_n
    tap_start_bist(1'b1);
    clocks(200);
    tap_reset_pin(2, 1'b0);
    bist_wait_done(cycle, status);
    bist_check_result(status, 1'b0, 1'b1, "BIST from the TAP across trst_n");
    check_counters(1'b1);
  endtask

  // DENSE RUNS AND CLEAN PARTS
  // Every band must leave exactly at its release, whatever the number of its runs.
  task automatic check_bands_on_time(input string what);
    for (int b = 0; b < record_band; b++)
      if (band_late[b])
        fail($sformatf("%s: band %0d of the case offered its first record beat %0d cycles after its last range beat, %0d cycles late",
                       what, b, band_latency[b], band_latency[b] - RELEASE_CYCLES));
  endtask

  task automatic run_dense(input bit full_rate);
    load_case(case_name);
    if (full_rate)
      watchdog_cycles = 2 * (case_bands + 2) * 7000 + 4 * case_cycles(BEATS_PER_LINE) + 20000;
    else
      watchdog_cycles = 2 * case_cycles(WORKLOAD_LINE_CYCLES) + 20000;
    reset_core_start();
    write_case_config();
    if (full_rate)
      run_case(0, PACE_FAST, BEATS_PER_LINE, test_name);
    else
      run_case(0, PACE_WORKLOAD, WORKLOAD_LINE_CYCLES, test_name);
    check_counters(1'b0);
    check_bands_on_time(test_name);
    print_latency();
    if (!full_rate)
      check_no_stall(test_name);
  endtask

  // A part that differs from its model only by a displacement within the shift range, an offset or
  // a tilt. Its records are its trailers, and SINGULAR is not predicted.
  task automatic run_clean_part();
    load_case(case_name);
    watchdog_cycles = 2 * (case_bands + 2) * 7000 + 4 * case_cycles(FAST_LINE_CYCLES) + 20000;
    reset_core_start();
    write_case_config();
    regions_unexpected = 1;
    region_beats_seen = 0;
    run_case(0, PACE_FAST, FAST_LINE_CYCLES, test_name);
    regions_unexpected = 0;
    if (region_beats_seen != 0)
      fail($sformatf("%s: %0d region records on a defect-free part", test_name, region_beats_seen / 2));
    check_counters(1'b0, 1'b0);
    ahb_expect(ADDR_BANDS, case_bands, "BANDS of a defect-free part");
    ahb_expect(ADDR_RECORDS, 32'h0, "RECORDS of a defect-free part");
    ahb_expect(ADDR_OVERFLOW_RUNS, 32'h0, "OVERFLOW_RUNS of a defect-free part");
    print_latency();
  endtask

  // A ridge displaced by less than the shift range, with records from the reference model. Along the
  // ridge the shift is free, so only the tiles that clean.hex names must hold no defect height.
  task automatic run_ridge_part();
    string path;

    load_case(case_name);
    path = {"tests/cases/", case_name, "/clean.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case %s has no clean.hex", case_name));
      finish_run();
    end
    foreach (clean_tiles[i])
      clean_tiles[i] = '0;
    $readmemh(path, clean_tiles, 0, case_bands - 1);
    watchdog_cycles = 2 * (case_bands + 2) * 7000 + 4 * case_cycles(FAST_LINE_CYCLES) + 20000;
    reset_core_start();
    write_case_config();
    clean_check_enable = 1;
    clean_beat = 0;
    run_case(0, PACE_FAST, FAST_LINE_CYCLES, test_name);
    clean_check_enable = 0;
    check_counters(1'b0);
    print_latency();
  endtask

  // BIST START WITH A BEAT OFFERED
  // Band 0's first beat is offered and held by m_rec_tready, and BIST starts a few cycles later.
  // The beat must stay on the port until it transfers. Later beats may be dropped, and those that
  // come must follow in order.
  task automatic run_bist_abort_record();
    logic [31:0] status;
    logic [31:0] singular_before;
    logic [31:0] singular_after;
    logic [63:0] held_data;
    logic        held_last;
    int          offer;
    int          write_edge;
    int          hold;

    load_case(case_name);
    watchdog_cycles = 3 * case_cycles(WORKLOAD_LINE_CYCLES) + 3 * BIST_MAX_CYCLES + 40000;
    reset_core_start();
    write_case_config();
    ready_pattern = READY_HOLD;
    @(negedge clk);
    records_clear_statistics();
    records_restart(case_bands);
    sources_load(1, PACE_WORKLOAD, WORKLOAD_LINE_CYCLES);
    while (!(bands_accepted >= 1 && m_rec_tvalid))
      @(negedge clk);
    offer = cycle;
    held_data = m_rec_tdata;
    held_last = m_rec_tlast;
    if (band_late[0])
      fail("bist_abort_record: band 0 was not offered at its release");
    clocks(3);

    ahb_write(ADDR_BIST_CTRL, 32'h1);
    write_edge = ahb_last_edge;
    records_may_stop = 1;
    sources_abandon();
    hold = 20 + random_below(181);
    clocks(hold);
    $display("beat 0x%016h (tlast %b) offered at cycle %0d, BIST_CTRL written at %0d, m_rec_tready high from %0d",
             held_data, held_last, offer, write_edge, cycle);
    ready_pattern = READY_HIGH;
    clocks(4);
    if (record_index == 0)
      fail($sformatf("bist_abort_record: the beat offered at cycle %0d before the BIST start never transferred",
                     offer));

    bist_wait_done(write_edge, status);
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_BIST_ABORT] !== 1'b1 || status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_LATE] !== 1'b0)
      fail($sformatf("bist_abort_record: STATUS 0x%08h, expected BIST_DONE and BIST_ABORT without LATE", status));
    ahb_write(ADDR_STATUS, (32'h1 << STATUS_BIST_DONE) | (32'h1 << STATUS_BIST_ABORT));
    while (!(sources_idle()))
      @(negedge clk);
    clocks(40);

    // the frame again, numbered from 0 after the BIST run
    ahb_read(ADDR_SINGULAR, singular_before);
    @(negedge clk);
    records_clear_statistics();
    records_restart(case_bands);
    records_may_stop = 0;
    sources_load(1, PACE_WORKLOAD, WORKLOAD_LINE_CYCLES);
    @(negedge clk);
    wait_traffic_done(case_cycles(WORKLOAD_LINE_CYCLES), "frame after the BIST start");
    if (trailers_seen != case_bands || bands_late != 0)
      fail($sformatf("bist_abort_record: %0d trailers and %0d late bands in the frame after BIST", trailers_seen,
                     bands_late));
    ahb_read(ADDR_SINGULAR, singular_after);
    expect_equal("SINGULAR over the frame after BIST", singular_after - singular_before, case_config[7]);
    ahb_read(ADDR_STATUS, status);
    if (status != 32'h0)
      fail($sformatf("bist_abort_record: STATUS 0x%08h after the frame that follows BIST", status));
  endtask

  // RESET IN MID-TILE
  // rst_n falls while band 0's tiles run, is held for three cycles and rises on a clk edge, and the
  // next frame's tiles must then run clean. A reset within about 13 cycles after a registration
  // pass's last sample in some lane is the hazard. Those windows leave gaps of at most 26 cycles
  // among the four lanes, so the first resets step by 10 cycles over 50 cycles to meet at least
  // one. The rest fall at random.
  localparam int RESET_SWEEP_FIRST = 440;
  localparam int RESET_SWEEP_STEP = 10;
  localparam int RESET_SWEEP_COUNT = 6;
  localparam int RESET_RANDOM_COUNT = 2;

  task automatic run_reset_mid_tile();
    int offset;
    int total;

    load_case(case_name);
    total = RESET_SWEEP_COUNT + RESET_RANDOM_COUNT;
    watchdog_cycles = total * (case_cycles(BEATS_PER_LINE) + 6000) + 2 * case_cycles(BEATS_PER_LINE) + 40000;
    reset_core_start();
    for (int k = 0; k < total; k++) begin
      offset = (k < RESET_SWEEP_COUNT) ? RESET_SWEEP_FIRST + RESET_SWEEP_STEP * k : 10 + random_below(5991);
      write_case_config();
      @(negedge clk);
      records_clear_statistics();
      records_restart(case_bands);
      sources_load(1, PACE_FAST, BEATS_PER_LINE);
      while (!(bands_accepted >= 1 && cycle >= band_accept[0] + offset))
        @(negedge clk);
      rst_n = 1'b0;
      record_check_enable = 0;
      sources_reset();
      $display("rst_n low at cycle %0d, %0d cycles after band 0's last range beat", cycle, cycle - band_accept[0]);
      clocks(3);
      release_rst_n();
      clocks(SYNC_CYCLES + 3);
    end

    // a whole frame after the last reset
    write_case_config();
    run_case(1, PACE_FAST, BEATS_PER_LINE, "frame after the resets");
    check_counters(1'b0);
    print_latency();
  endtask

  // MAIN
  function automatic string default_case(string name);
    case (name)
      "registration", "regions", "config", "dense_runs", "offset_part", "ramp_part", "ramp_tilt_part",
        "shift_a", "shift_b", "shift_c", "shift_d", "shift_e", "shift_g", "shift_h", "low_relief", "ridge_p",
        "ridge_q", "ridge_r", "ridge_s", "ridge_w", "ridge_y", "ridge_y_256": return name;
      "dense_runs_fast": return "dense_runs";
      "bist", "reset_core", "reset_tap", "bist_abort_record", "reset_mid_tile": return "small";
      "frame": return "flat";
      default: return "workload";
    endcase
  endfunction

  // A later run of a chain starts from rst_n low with the bench's own state cleared.
  task automatic chain_restart();
    @(negedge clk);
    rst_n = 1'b0;
    sources_reset();
    record_check_enable = 0;
    records_may_stop = 0;
    regions_unexpected = 0;
    clean_check_enable = 0;
    ready_pattern = READY_HIGH;
    irq_expectation = IRQ_LOW;
    irq_grace = 0;
    test_mode = 1'b0;
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    watchdog_start = cycle;
  endtask

  task automatic run_one(input string name);
    case (name)
      "workload": run_workload();
      "registration": run_model_case(PACE_RANDOM);
      "regions": run_model_case(PACE_RANDOM);
      "low_relief": run_model_case(PACE_RANDOM);
      "config": run_config();
      "burst": run_burst();
      "frame": run_frame();
      "fast_input": run_fast_input();
      "stall": run_stall();
      "ahb": run_registers();
      "bist": run_bist();
      "reset_core": run_reset_core();
      "reset_tap": run_reset_tap();
      "dense_runs": run_dense(1'b0);
      "dense_runs_fast": run_dense(1'b1);
      "offset_part", "ramp_part", "ramp_tilt_part", "shift_a", "shift_b", "shift_c", "shift_d",
        "shift_e", "shift_g", "shift_h":
        run_clean_part();
      "ridge_p", "ridge_q", "ridge_r", "ridge_s", "ridge_w", "ridge_y", "ridge_y_256": run_ridge_part();
      "bist_abort_record": run_bist_abort_record();
      "reset_mid_tile": run_reset_mid_tile();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test takes one run or several joined by commas, which follow each other in one simulation.
  initial begin
    int    seed;
    string chain;
    string given_case;
    string names [$];
    int    start;

    void'($value$plusargs("test=%s", chain));
    if (chain == "")
      chain = test_name;
    start = 0;
    for (int i = 0; i <= chain.len(); i++)
      if (i == chain.len() || chain[i] == ",") begin
        names.push_back(chain.substr(start, i - 1));
        start = i + 1;
      end
    given_case = "";
    void'($value$plusargs("case=%s", given_case));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_F491 ^ seed;

    foreach (names[i]) begin
      if (i > 0)
        chain_restart();
      test_name = names[i];
      case_name = (given_case != "") ? given_case : default_case(test_name);
      $display("run %s on case %s, clk period %0.3f ns, from cycle %0d", test_name, case_name, clock_period_ns, cycle);
      run_one(test_name);
    end
    test_name = chain;
    finish_run();
  end

endmodule
