`timescale 1ns / 1ps

module bist_tb;

  localparam real CLK_HALF        = 4.3475;
  localparam real TCK_HALF        = 25.0;
  localparam int  RESET_CYCLES    = 8;
  localparam int  BIST_OPERATIONS = 5120;     // ten March C- operations on 512 words
  localparam int  BIST_MAX_CYCLES = 6000;
  localparam int  POLL_CYCLES     = 64;

  localparam logic [11:0] ADDR_BIST_CTRL   = 12'h02C;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h030;
  localparam logic [11:0] ADDR_BIST_CYCLES = 12'h034;

  localparam int STATUS_DONE     = 24;
  localparam int STATUS_BUSY     = 25;
  localparam int STATUS_FROM_AHB = 26;
  localparam int STATUS_FROM_TAP = 27;

  localparam logic [3:0] IR_MBIST_START  = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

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
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;

  assign hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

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
  always #(CLK_HALF) clk = ~clk;
  always #(TCK_HALF) tck = ~tck;

  int cycle = 0;

  always @(posedge clk)
    cycle = cycle + 1;

  // PLANTED FAULT
  // The script writes an empty fault, or one stuck cell in one macro's behavioural model.
`include "bist_fault.vh"

  // RESULT
  int errors = 0;
  int reports = 0;
  int reports_planted = 0;

  task fail(input string message);
    errors = errors + 1;
    $display("ERROR %0s", message);
  endtask

  // AHB-LITE MASTER
  // Outputs are read at the rising edge, before the flops' clock-to-output delay.
  task ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                    output logic [31:0] read_data);
    int waits;
    @(negedge clk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    waits  = 0;
    do begin
      @(posedge clk);
      waits = waits + 1;
    end while (hreadyout !== 1'b1 && waits < 64);
    @(negedge clk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write_data;
    do begin
      @(posedge clk);
      waits = waits + 1;
    end while (hreadyout !== 1'b1 && waits < 64);
    read_data = hrdata;
    if (waits >= 64)
      fail($sformatf("AHB-Lite transfer to 0x%03h never completes", address));
    else if (hresp !== 1'b0)
      fail($sformatf("AHB-Lite transfer to 0x%03h gets hresp %b", address, hresp));
  endtask

  task ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  // TAP MASTER
  // tms and tdi change on the falling edge of tck, tdo is read on the rising edge.
  task tap_step(input logic mode, input logic data, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    data_out = tdo;
  endtask

  // Both scans start and end in Run-Test/Idle.
  task tap_scan_ir(input logic [3:0] code);
    logic unused;
    int   i;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (i = 0; i < 4; i++)
      tap_step(i == 3, code[i], unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task tap_scan_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    int   i;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // PER-MACRO REPORT
  // Fail bit 5k + m belongs to macro m of lane k: 0 to 3 the model macros, 4 the range macro.
  task report_macros(input string source, input logic [19:0] fail_bits);
    string line;
    string name;
    int    lane;
    int    macro;
    $display("%0s: fail bits %05h (%020b)", source, fail_bits, fail_bits);
    for (lane = 0; lane < 4; lane++) begin
      line = $sformatf("%0s: lane %0d", source, lane);
      for (macro = 0; macro < 5; macro++) begin
        name = macro == 4 ? "range" : "model";
        if (macro < 4)
          name = $sformatf("%0s%0d", name, macro);
        line = $sformatf("%0s  %0s %0s", line, name, fail_bits[5 * lane + macro] === 1'b0 ? "pass" : "FAIL");
      end
      $display("%0s", line);
    end
    reports = reports + 1;
    if (PLANTED_FAIL != 20'h0 && fail_bits === PLANTED_FAIL)
      reports_planted = reports_planted + 1;
    if (fail_bits !== 20'h0)
      fail($sformatf("%0s: macro fail bits %05h", source, fail_bits));
  endtask

  task check_cycles(input string source, input logic expect_ahb, input logic expect_tap,
                    input int start_cycle);
    logic [31:0] status;
    logic [31:0] cycles_run;
    ahb_read(ADDR_BIST_STATUS, status);
    ahb_read(ADDR_BIST_CYCLES, cycles_run);
    $display("%0s: BIST_STATUS %08h, DONE %b, BUSY %b, from AHB-Lite %b, from TAP %b", source, status,
             status[STATUS_DONE], status[STATUS_BUSY], status[STATUS_FROM_AHB], status[STATUS_FROM_TAP]);
    $display("%0s: BIST_CYCLES %0d, done seen %0d cycles after the start", source, cycles_run,
             cycle - start_cycle);
    if (status[STATUS_DONE] !== 1'b1 || status[STATUS_BUSY] !== 1'b0)
      fail($sformatf("%0s: BIST_STATUS %08h is not done", source, status));
    if (status[STATUS_FROM_AHB] !== expect_ahb || status[STATUS_FROM_TAP] !== expect_tap)
      fail($sformatf("%0s: source bits AHB-Lite %b TAP %b", source, status[STATUS_FROM_AHB],
                     status[STATUS_FROM_TAP]));
    if ($isunknown(cycles_run) || cycles_run < BIST_OPERATIONS || cycles_run >= BIST_MAX_CYCLES)
      fail($sformatf("%0s: BIST_CYCLES %0d outside %0d to %0d", source, cycles_run, BIST_OPERATIONS,
                     BIST_MAX_CYCLES - 1));
    report_macros($sformatf("%0s BIST_STATUS", source), status[19:0]);
  endtask

  // RUN FROM AHB-LITE
  task run_from_ahb();
    logic [31:0] status;
    int          start_cycle;
    bit          busy_seen;
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    start_cycle = cycle;
    busy_seen   = 0;
    forever begin
      repeat (POLL_CYCLES)
        @(negedge clk);
      ahb_read(ADDR_BIST_STATUS, status);
      busy_seen = busy_seen || status[STATUS_BUSY] === 1'b1;
      if (status[STATUS_DONE] === 1'b1 && status[STATUS_BUSY] === 1'b0)
        break;
      if (cycle - start_cycle > 2 * BIST_MAX_CYCLES) begin
        fail($sformatf("AHB-Lite start: not done after %0d cycles, BIST_STATUS %08h", cycle - start_cycle,
                       status));
        break;
      end
    end
    if (!busy_seen)
      fail("AHB-Lite start: BUSY never read");
    check_cycles("AHB-Lite start", 1'b1, 1'b0, start_cycle);
  endtask

  // RUN FROM THE TAP
  task run_from_tap();
    logic [31:0] status;
    logic [31:0] unused;
    int          start_cycle;
    bit          busy_seen;
    tap_scan_ir(IR_MBIST_START);
    tap_scan_dr(1, 32'h1, unused);
    start_cycle = cycle;
    busy_seen   = 0;
    tap_scan_ir(IR_MBIST_STATUS);
    forever begin
      tap_scan_dr(22, 32'h0, status);
      busy_seen = busy_seen || status[21] === 1'b1;
      if (status[20] === 1'b1 && status[21] === 1'b0)
        break;
      if (cycle - start_cycle > 2 * BIST_MAX_CYCLES) begin
        fail($sformatf("TAP start: not done after %0d cycles, MBIST_STATUS %06h", cycle - start_cycle,
                       status[21:0]));
        break;
      end
    end
    if (!busy_seen)
      fail("TAP start: BUSY never scanned out");

    // a second capture, so that every bit has passed its synchroniser
    tap_scan_dr(22, 32'h0, status);
    $display("TAP start: MBIST_STATUS %06h, DONE %b, BUSY %b", status[21:0], status[20], status[21]);
    report_macros("TAP start MBIST_STATUS", status[19:0]);
    check_cycles("TAP start", 1'b0, 1'b1, start_cycle);
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n  = 1'b1;
    trst_n = 1'b1;
    @(negedge tck);
    tms = 1'b0;
    repeat (16)
      @(negedge clk);

    run_from_ahb();
    run_from_tap();

    if (PLANTED_FAIL != 20'h0 && reports_planted == reports)
      $display("BIST PLANTED FAULT FOUND ONLY IN %0s, in all %0d reports", PLANTED_MACRO, reports);
    if (errors == 0)
      $display("BIST CHECK PASS");
    else
      $display("BIST CHECK FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(2.0 * CLK_HALF * 8 * BIST_MAX_CYCLES);
    $display("BIST CHECK FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
