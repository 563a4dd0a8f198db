`timescale 1ns / 1ps

module tap_tb;

  localparam real CLK_HALF     = 4.3475;
  localparam real TCK_HALF     = 25.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  PATTERN_BITS = 64;

  localparam logic [31:0] ID_CODE = 32'h05DD_A0C1;

  localparam logic [3:0] IR_IDCODE   = 4'b0001;
  localparam logic [3:0] IR_BYPASS   = 4'b1111;
  localparam logic [3:0] IR_UNUSED   = 4'b0110;
  localparam logic [3:0] IR_CAPTURED = 4'b0001;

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

  // RESULT
  int errors = 0;

  task fail(input string message);
    errors = errors + 1;
    $display("ERROR %0s", message);
  endtask

  // OUTPUT ENABLE
  // tdo_en must be high exactly while a register shifts. It is judged at the rising edge
  // against the state of the low phase before it, so either edge may switch it.
  bit shifting = 0;
  bit shifting_low = 0;

  always @(negedge tck)
    shifting_low <= shifting;

  always @(posedge tck)
    if (trst_n === 1'b1 && tdo_en !== shifting_low)
      fail($sformatf("tdo_en is %b at %0t, expected %b", tdo_en, $time, shifting_low));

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
  task tap_scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    int   i;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    shifting = 1;
    for (i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    shifting = 0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task tap_scan_dr(input int length, input logic [PATTERN_BITS-1:0] data_in,
                   output logic [PATTERN_BITS-1:0] data_out);
    logic unused;
    int   i;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    shifting = 1;
    for (i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    shifting = 0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // CHECKS
  // A 32-bit register returns its capture in the first 32 bits and then the bits shifted in.
  task check_idcode(input string source);
    logic [PATTERN_BITS-1:0] pattern;
    logic [PATTERN_BITS-1:0] shifted_out;
    pattern = {$urandom, $urandom};
    tap_scan_dr(PATTERN_BITS, pattern, shifted_out);
    $display("%0s: IDCODE %08h, then %08h for %08h shifted in", source, shifted_out[31:0],
             shifted_out[63:32], pattern[31:0]);
    if (shifted_out[31:0] !== ID_CODE)
      fail($sformatf("%0s: IDCODE reads %08h, expected %08h", source, shifted_out[31:0], ID_CODE));
    if (shifted_out[63:32] !== pattern[31:0])
      fail($sformatf("%0s: IDCODE register returns %08h for %08h", source, shifted_out[63:32],
                     pattern[31:0]));
  endtask

  // The one-bit register captures 0 and then returns every bit one shift later.
  task check_bypass(input string source);
    logic [PATTERN_BITS-1:0] pattern;
    logic [PATTERN_BITS-1:0] shifted_out;
    pattern = {$urandom, $urandom};
    tap_scan_dr(PATTERN_BITS, pattern, shifted_out);
    $display("%0s: %016h shifted in, %016h out", source, pattern, shifted_out);
    if (shifted_out !== {pattern[PATTERN_BITS-2:0], 1'b0})
      fail($sformatf("%0s: BYPASS returns %016h for %016h", source, shifted_out, pattern));
  endtask

  task load_instruction(input string name, input logic [3:0] code);
    logic [3:0] captured;
    tap_scan_ir(code, captured);
    $display("%0s: Capture-IR shifted out %b", name, captured);
    if (captured !== IR_CAPTURED)
      fail($sformatf("%0s: Capture-IR shifted out %b, expected %b", name, captured, IR_CAPTURED));
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n  = 1'b1;
    trst_n = 1'b1;
    repeat (5)
      @(negedge tck);
    tms = 1'b0;
    @(negedge tck);

    check_idcode("IDCODE after trst_n");

    load_instruction("BYPASS", IR_BYPASS);
    check_bypass("BYPASS");

    load_instruction("unused code", IR_UNUSED);
    check_bypass("unused code");

    load_instruction("IDCODE", IR_IDCODE);
    check_idcode("IDCODE loaded");

    // five tck cycles with tms high reach Test-Logic-Reset, which selects IDCODE again
    load_instruction("BYPASS before Test-Logic-Reset", IR_BYPASS);
    repeat (5)
      @(negedge tck) tms = 1'b1;
    @(negedge tck) tms = 1'b0;
    @(negedge tck);
    check_idcode("IDCODE after Test-Logic-Reset");

    if (errors == 0)
      $display("TAP CHECK PASS");
    else
      $display("TAP CHECK FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(2.0 * TCK_HALF * 2000);
    $display("TAP CHECK FAIL: watchdog");
    $finish;
  end

endmodule
