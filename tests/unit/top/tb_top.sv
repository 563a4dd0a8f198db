// Top-level smoke bench on stand-in lanes: record timing, registers, BIST from AHB-Lite and the TAP.
`timescale 1ns / 1ps

module tb_top;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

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
  logic [63:0] m_rec_tdata;
  logic        m_rec_tvalid;
  logic        m_rec_tready = 1'b1;
  logic        m_rec_tlast;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [31:0] scan_out;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  initial #1 trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;

  sdd_top dut (
    .clk, .rst_n,
    .s_range_tdata, .s_range_tvalid, .s_range_tready, .s_range_tlast, .s_range_tuser,
    .s_model_tdata, .s_model_tvalid, .s_model_tready, .s_model_tlast, .s_model_tuser,
    .m_rec_tdata, .m_rec_tvalid, .m_rec_tready, .m_rec_tlast,
    .hsel, .haddr, .htrans, .hwrite, .hsize, .hburst (3'd0), .hprot (4'd3), .hwdata, .hready (hreadyout),
    .hrdata, .hreadyout, .hresp, .irq,
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (32'd0), .scan_out,
    .tck, .trst_n, .tms, .tdi, .tdo, .tdo_en
  );

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // AHB-LITE MASTER
  task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    @(negedge clk);
    hsel <= 1'b1; haddr <= address; htrans <= NONSEQ; hwrite <= write; hsize <= 3'd2;
    do @(posedge clk); while (!hreadyout);
    @(negedge clk);
    hsel <= 1'b0; htrans <= IDLE; hwdata <= wdata;
    do @(posedge clk); while (!hreadyout);
    rdata = hrdata;
    if (hresp) fail($sformatf("ERROR response at %h", address));
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb(1, address, data, unused);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    ahb(0, address, 32'd0, data);
  endtask

  // TAP DRIVER
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #24;
    tdo_value = tdo;
    tck = 1'b1;
    #25;
    tck = 1'b0;
    #1;
  endtask

  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic bit_out;
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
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

  task automatic queue_frames(input int frames, input int bands, input int period, input int lead);
    beat_t b;
    int start;
    int lines;
    start = cycle + 10;
    lines = 8 * bands;
    for (int f = 0; f < frames; f++) begin
      for (int l = 0; l < lines; l++) begin
        for (int n = 0; n < 240; n++) begin
          b.data     = {f[7:0], l[11:0], n[11:0]};
          b.last     = n == 239;
          b.user     = (l == 0) && (n == 0);
          b.earliest = start + (f * lines + l) * period;
          model_queue.push_back(b);
          b.earliest = start + (f * lines + l + lead) * period;
          range_queue.push_back(b);
        end
      end
    end
  endtask

  logic range_fire;
  logic model_fire;
  assign range_fire = s_range_tvalid && s_range_tready;
  assign model_fire = s_model_tvalid && s_model_tready;

  always @(posedge clk) begin
    if (range_fire) void'(range_queue.pop_front());
    if (model_fire) void'(model_queue.pop_front());
    if (!s_range_tvalid || range_fire) begin
      s_range_tvalid <= range_queue.size() > 0 && cycle + 1 >= range_queue[0].earliest;
      if (range_queue.size() > 0) begin
        s_range_tdata <= range_queue[0].data;
        s_range_tlast <= range_queue[0].last;
        s_range_tuser <= range_queue[0].user;
      end
    end
    if (!s_model_tvalid || model_fire) begin
      s_model_tvalid <= model_queue.size() > 0 && cycle + 1 >= model_queue[0].earliest;
      if (model_queue.size() > 0) begin
        s_model_tdata <= model_queue[0].data;
        s_model_tlast <= model_queue[0].last;
        s_model_tuser <= model_queue[0].user;
      end
    end
  end

  // RECORD TIMING
  // Every band's first record beat is offered exactly 8,192 cycles after its last range beat.
  int  band_end_cycle[$];
  bit  range_synced = 0;
  bit  record_in_band = 0;
  int  trailers = 0;
  int  stall_cycles = 0;
  bit  counting = 0;
  int  latency_min = 1 << 30;
  int  latency_max = 0;

  always @(posedge clk) begin
    if (range_fire && s_range_tuser) range_synced = 1;
    if (range_fire && range_synced && s_range_tdata[11:0] == 12'd239 && s_range_tdata[23:12] % 8 == 7) begin
      band_end_cycle.push_back(cycle);
    end
    if (counting && ((s_range_tvalid && !s_range_tready) || (s_model_tvalid && !s_model_tready))) begin
      stall_cycles++;
      if ($test$plusargs("trace")) $display("stall cycle %0d range %0b/%0b model %0b/%0b data %h", cycle, s_range_tvalid, s_range_tready, s_model_tvalid, s_model_tready, s_range_tdata);
    end
    if ($test$plusargs("trace") && m_rec_tvalid && m_rec_tready) $display("record cycle %0d %h last %0b", cycle, m_rec_tdata, m_rec_tlast);
    if (m_rec_tvalid && !record_in_band) begin
      record_in_band = 1;
      if (band_end_cycle.size() == 0) begin
        fail("record beat without a band");
      end else begin
        int latency;
        latency = cycle - band_end_cycle.pop_front();
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
    end
    if (m_rec_tvalid && m_rec_tready && m_rec_tlast) begin
      record_in_band = 0;
      trailers++;
      if (m_rec_tdata[63] || m_rec_tdata[31:24] != 8'd0) fail($sformatf("trailer %h", m_rec_tdata));
    end
  end

  // RECORD HANDSHAKE
  // An offered beat keeps tvalid, tdata and tlast until it transfers; only reset may end it.
  logic        offered = 1'b0;
  logic [63:0] offered_data;
  logic        offered_last;
  int          withdrawn = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      offered <= 1'b0;
    end else begin
      if (offered && (!m_rec_tvalid || m_rec_tdata != offered_data || m_rec_tlast != offered_last)) begin
        withdrawn++;
        fail($sformatf("record beat %h last %0b withdrawn or changed before its transfer", offered_data, offered_last));
      end
      offered      <= m_rec_tvalid && !m_rec_tready;
      offered_data <= m_rec_tdata;
      offered_last <= m_rec_tlast;
    end
  end

  task automatic wait_bist_done(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      repeat (200) @(posedge clk);
      read_reg(12'h030, status);
      polls++;
    end while (!status[24] && polls < 60);
    if (!status[24]) fail("BIST did not finish");
  endtask

  initial begin
    logic [31:0] data;
    logic        unused;

    // RESET, FIRST ACCESS
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    hsel <= 1'b1; haddr <= 12'h000; htrans <= NONSEQ; hwrite <= 1'b0; hsize <= 3'd2;
    @(negedge clk);
    hsel <= 1'b0; htrans <= IDLE;
    do @(posedge clk); while (!hreadyout);
    if (hrdata != 32'h5DD0_0100) fail($sformatf("first read after reset %h", hrdata));
    #20 trst_n = 1'b1;

    // STREAM AT THE NOMINAL RATE
    write_reg(12'h008, 32'd2);
    queue_frames(2, 2, 1150, 8);
    counting = 1;
    wait (range_queue.size() == 0);
    counting = 0;
    repeat (8192 + 200) @(posedge clk);
    $display("records: trailers %0d, latency %0d to %0d, stall cycles %0d", trailers, latency_min, latency_max, stall_cycles);
    if (trailers != 4) fail($sformatf("%0d trailers, expected 4", trailers));
    if (latency_min != 8192 || latency_max != 8192) fail("record latency not 8,192");
    if (stall_cycles != 0) fail("stream stalled at the nominal rate");
    read_reg(12'h018, data);
    if (data != 32'd4) fail($sformatf("BANDS %0d", data));
    read_reg(12'h028, data);
    if (data != 32'd411) fail($sformatf("LONGEST_TILE %0d", data));
    read_reg(12'h014, data);
    if (data != 32'd0) fail($sformatf("STATUS %h after a clean stream", data));

    // BIST FROM AHB-LITE WITH A STUCK CELL IN LANE 2 MACRO 1
    dut.u_lane2.stuck_macro   = 1;
    dut.u_lane2.stuck_address = 77;
    write_reg(12'h004, 32'h4);
    write_reg(12'h02C, 32'h1);
    wait_bist_done(data);
    $display("BIST_STATUS %h", data);
    if (data != (32'h0500_0000 | (32'h1 << 11))) fail($sformatf("BIST_STATUS %h", data));
    read_reg(12'h034, data);
    $display("BIST_CYCLES %0d", data);
    if (data >= 6000) fail("BIST run not under 6,000 cycles");
    read_reg(12'h014, data);
    if (data != 32'h10) fail($sformatf("STATUS %h after an idle BIST", data));
    if (!irq) fail("irq missing for BIST_DONE");
    write_reg(12'h014, 32'h10);
    @(posedge clk);
    if (irq) fail("irq stayed after the clear");

    // BIST FROM THE TAP
    tap_step(1'b0, 1'b0, unused);
    tap_scan(0, 32, 32'd0, data);
    if (data != 32'h05DD_A0C1) fail($sformatf("IDCODE %h", data));
    tap_scan(1, 4, 32'h8, data);
    tap_scan(0, 1, 32'h1, data);
    repeat (6000) @(posedge clk);
    tap_scan(1, 4, 32'h9, data);
    tap_scan(0, 22, 32'd0, data);
    $display("MBIST_STATUS %h", data[21:0]);
    if (data[21:0] != (22'h100000 | (22'h1 << 11))) fail($sformatf("MBIST_STATUS %h", data[21:0]));
    read_reg(12'h030, data);
    if (data[27:24] != 4'b1001) fail($sformatf("TAP run source bits %h", data));

    // BIST IN MID-BAND
    // The band in flight is dropped and flagged; the streams then wait for the next frame.
    dut.u_lane2.stuck_macro = -1;
    write_reg(12'h014, 32'h3F);
    queue_frames(2, 2, 1150, 8);
    repeat (14000) @(posedge clk);
    write_reg(12'h02C, 32'h1);
    repeat (20) @(posedge clk);
    if (s_range_tready || m_rec_tvalid) fail("streams not stopped by BIST");
    wait_bist_done(data);
    if (data[19:0] != 20'd0) fail($sformatf("fail bits %h on clean macros", data[19:0]));
    read_reg(12'h014, data);
    if (!data[5]) fail("BIST_ABORT not set with a band in flight");
    trailers = 0;
    band_end_cycle.delete();
    range_synced   = 0;
    record_in_band = 0;
    latency_min    = 1 << 30;
    latency_max    = 0;
    wait (range_queue.size() == 0);
    repeat (8192 + 200) @(posedge clk);
    $display("after BIST: trailers %0d, latency %0d to %0d", trailers, latency_min, latency_max);
    if (trailers != 2) fail($sformatf("%0d trailers after BIST, expected the second frame's 2", trailers));
    if (latency_min != 8192 || latency_max != 8192) fail("record latency not 8,192 after BIST");

    // BIST START WITH A RECORD BEAT OFFERED
    // The first beat of a band waits with tready low across the start and transfers after it;
    // the beats behind it are dropped.
    write_reg(12'h014, 32'h3F);
    queue_frames(1, 2, 1150, 8);
    @(negedge clk) m_rec_tready = 1'b0;
    wait (m_rec_tvalid);
    repeat (5) @(posedge clk);
    write_reg(12'h02C, 32'h1);
    repeat (100) @(posedge clk);
    if (!m_rec_tvalid) fail("offered record beat gone 100 cycles after the BIST start");
    @(negedge clk) m_rec_tready = 1'b1;
    @(posedge clk);
    @(negedge clk);
    for (int i = 0; i < 200; i++) begin
      if (m_rec_tvalid) fail("record beat offered after the BIST start");
      @(negedge clk);
    end
    wait_bist_done(data);
    $display("offered beat across BIST: withdrawn %0d", withdrawn);
    wait (range_queue.size() == 0 && model_queue.size() == 0);

    // RST_N IN MID-TRAFFIC
    // Streams and records stop at once and the registers return to their reset values.
    write_reg(12'h004, 32'h7);
    queue_frames(2, 2, 1150, 8);
    repeat (27000) @(posedge clk);
    @(negedge clk) rst_n = 1'b0;
    #1;
    if (s_range_tready || s_model_tready || m_rec_tvalid) fail("ports still active in reset");
    repeat (3) @(negedge clk);
    range_queue.delete();
    model_queue.delete();
    rst_n = 1'b1;
    read_reg(12'h018, data);
    if (data != 32'd0) fail($sformatf("BANDS %0d after reset", data));
    read_reg(12'h004, data);
    if (data != 32'd0) fail($sformatf("CTRL %h after reset", data));
    read_reg(12'h008, data);
    if (data != 32'd10) fail($sformatf("FRAME_BANDS %0d after reset", data));

    if (errors == 0) $display("PASS tb_top");
    else             $display("FAIL tb_top: %0d errors", errors);
    $finish;
  end

endmodule
