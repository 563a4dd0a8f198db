// Unit bench for the TAP, the tck crossing and the March C- controller against a collar model.
`timescale 1ns / 1ps

module tb_bist_tap;

  localparam logic [31:0] IDCODE = 32'h05DD_A0C1;

  logic clk = 1'b0;
  // Resets start high and fall after time 0, so every asynchronous reset sees an edge.
  logic rst_n = 1'b1;
  initial #1 rst_n = 1'b0;
  always #4.3475 clk = !clk;

  logic tck = 1'b0;
  logic trst_n = 1'b1;
  initial #1 trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;

  logic        rst_core_n;
  logic        start_ahb = 1'b0;
  logic        start_tap;
  logic        in_flight = 1'b0;
  logic        halt;
  logic        abort_inspection;
  logic        abort_dropped;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [19:0] bist_fail;
  logic [19:0] fail;
  logic        done;
  logic        busy;
  logic        from_ahb;
  logic        from_tap;
  logic [12:0] cycles;
  logic        done_pulse;
  logic        start_update;
  logic [21:0] status_tck;

  sdd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (rst_core_n)
  );

  sdd_bist_controller u_bist (
    .clk, .rst_n (rst_core_n), .scan_en (1'b0),
    .start_ahb, .start_tap, .in_flight, .halt, .abort_inspection, .abort_dropped,
    .bist_en, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_data,
    .bist_check, .bist_expect, .bist_clear, .bist_fail,
    .fail, .done, .busy, .from_ahb, .from_tap, .cycles, .done_pulse
  );

  sdd_tap u_tap (
    .tck, .trst_n, .tms, .tdi, .tdo, .tdo_en,
    .start_update, .bist_status (status_tck)
  );

  // rst_n reaches the start toggle through its own synchroniser on tck, as in the top.
  logic rst_tck_n;

  sdd_reset_sync u_tck_reset_sync (
    .clk        (tck),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (rst_tck_n)
  );

  sdd_tck_crossing u_crossing (
    .clk, .rst_n (rst_core_n), .tck, .tck_rst_n (rst_tck_n),
    .start_update, .start_pulse (start_tap),
    .status ({busy, done, fail}), .status_tck
  );

  int errors = 0;

  task automatic fail_test(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // COLLAR MODEL
  // Step at the macros two cycles after the ports, read data registered, compare two cycles after
  // the read: the slowest timing the lane may have.
  logic        stage1_men, stage1_wen, stage1_ren, stage1_data;
  logic [8:0]  stage1_addr;
  logic        stage2_men, stage2_wen, stage2_ren, stage2_data;
  logic [8:0]  stage2_addr;
  int          stage1_op;
  int          stage2_op;
  logic [4:0]  check_delay;
  logic [4:0]  expect_delay;
  logic        macro_bits [20][512];
  logic [19:0] macro_out;
  logic [19:0] read_reg;
  int          stuck_macro = -1;
  int          stuck_address = 0;
  int          flip_macro = -1;
  int          flip_op = 0;
  int          op_count = 0;

  always @(posedge clk) begin
    stage1_men  <= bist_men && bist_en;
    stage1_wen  <= bist_wen;
    stage1_ren  <= bist_ren;
    stage1_data <= bist_data;
    stage1_addr <= bist_addr;
    stage2_men  <= stage1_men;
    stage2_wen  <= stage1_wen;
    stage2_ren  <= stage1_ren;
    stage2_data <= stage1_data;
    stage2_addr <= stage1_addr;
    stage1_op   <= op_count;
    stage2_op   <= stage1_op;
    check_delay  <= {check_delay[3:0], bist_check && bist_en};
    expect_delay <= {expect_delay[3:0], bist_expect};
    read_reg     <= macro_out;
    if (bist_clear) op_count <= 0;
    else if (bist_men) op_count <= op_count + 1;
    for (int i = 0; i < 20; i++) begin
      if (stage2_men && stage2_wen) macro_bits[i][stage2_addr] <= (i == stuck_macro && stage2_addr == stuck_address) ? 1'b1 : stage2_data;
      if (stage2_men && stage2_ren) macro_out[i] <= macro_bits[i][stage2_addr] ^ (i == flip_macro && stage2_op == flip_op);
    end
    for (int i = 0; i < 20; i++) begin
      if (!rst_core_n) bist_fail[i] <= 1'b0;
      else if (bist_clear) bist_fail[i] <= 1'b0;
      else if (check_delay[3] && read_reg[i] != expect_delay[3]) bist_fail[i] <= 1'b1;
    end
  end

  // RUN MONITOR
  int men_cycles = 0;
  int gated_edges_idle = 0;
  int aborts = 0;
  int drops = 0;
  always @(posedge clk) begin
    if (bist_men) men_cycles++;
    if (abort_inspection) aborts++;
    if (abort_dropped) drops++;
    if (bist_men && !bist_en) fail_test("step without bist_en");
  end
  always @(posedge u_bist.gated_clk) begin
    if (!busy && !start_ahb && !start_tap && !u_bist.done_pulse && rst_core_n && !u_bist.start) gated_edges_idle++;
  end

  // TDO ONLY ON FALLING TCK
  always @(tdo or tdo_en) begin
    if (tck && trst_n && $time > 0) fail_test("tdo changed while tck high");
  end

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

  task automatic tap_idle(input int count);
    logic unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle: scan n bits through IR or DR, update, and return to Run-Test/Idle.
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
      if (!tdo_en) fail_test("tdo_en low in a shift state");
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    if (tdo_en) fail_test("tdo_en high after the shift");
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic wait_done(input int limit);
    int waited;
    waited = 0;
    @(posedge clk);
    while (!done_pulse && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!done_pulse) fail_test("BIST did not finish");
    @(posedge clk);
  endtask

  initial begin
    logic [31:0] data_out;
    int cycles_first;

    // RESETS
    #30 rst_n = 1'b1;
    #20 trst_n = 1'b1;
    repeat (10) @(posedge clk);
    if (gated_edges_idle != 0) fail_test("BIST clock ran while idle");

    // IDCODE AFTER TRST_N
    tap_idle(1);
    tap_scan(0, 32, 32'd0, data_out);
    $display("IDCODE %h", data_out);
    if (data_out != IDCODE) fail_test($sformatf("IDCODE %h", data_out));

    // CAPTURE-IR AND BYPASS
    tap_scan(1, 4, 32'hF, data_out);
    if (data_out[3:0] != 4'b0001) fail_test($sformatf("Capture-IR %b", data_out[3:0]));
    tap_scan(0, 8, 32'hB5, data_out);
    if (data_out[7:0] != 8'h6A) fail_test($sformatf("BYPASS gave %h", data_out[7:0]));
    tap_scan(1, 4, 32'h5, data_out);
    tap_scan(0, 8, 32'h3C, data_out);
    if (data_out[7:0] != 8'h78) fail_test($sformatf("code 0101 not BYPASS: %h", data_out[7:0]));

    // TEST-LOGIC-RESET SELECTS IDCODE
    tap_reset();
    tap_scan(0, 32, 32'd0, data_out);
    if (data_out != IDCODE) fail_test("IDCODE not selected by Test-Logic-Reset");

    // MARCH C- FROM AHB-LITE, CLEAN MACROS
    @(negedge clk) start_ahb = 1'b1;
    @(negedge clk) start_ahb = 1'b0;
    wait_done(7000);
    cycles_first = cycles;
    $display("BIST clean: cycles %0d, steps %0d, fail %h, from_ahb %0b from_tap %0b",
             cycles, men_cycles, fail, from_ahb, from_tap);
    if (men_cycles != 5120) fail_test($sformatf("%0d steps, expected 5120", men_cycles));
    if (cycles >= 6000) fail_test("BIST run not under 6,000 cycles");
    if (fail != 0 || !done || busy || !from_ahb || from_tap) fail_test("clean run result");
    if (aborts != 1 || drops != 0) fail_test($sformatf("aborts %0d drops %0d", aborts, drops));
    repeat (10) @(posedge clk);
    if (gated_edges_idle != 0) fail_test("BIST clock ran after done");

    // MARCH C- FROM THE TAP, STUCK CELL IN LANE 2 MACRO 3
    stuck_macro   = 13;
    stuck_address = 200;
    men_cycles    = 0;
    in_flight     = 1'b1;
    tap_scan(1, 4, 32'h8, data_out);
    tap_scan(0, 1, 32'h1, data_out);
    wait_done(7000);
    in_flight = 1'b0;
    $display("BIST stuck cell: fail %h, from_tap %0b", fail, from_tap);
    if (fail != 20'h1 << 13) fail_test($sformatf("fail bits %h, expected bit 13", fail));
    if (from_ahb || !from_tap) fail_test("source bits of the TAP run");
    if (drops != 1) fail_test("BIST_ABORT event missing with a band in flight");

    // MBIST_STATUS THROUGH THE TAP
    tap_scan(1, 4, 32'h9, data_out);
    tap_scan(0, 22, 32'd0, data_out);
    $display("MBIST_STATUS %h", data_out[21:0]);
    if (data_out[21:0] != {1'b0, 1'b1, 20'h1 << 13}) fail_test($sformatf("MBIST_STATUS %h", data_out[21:0]));

    // FAULT ON THE LAST READ
    // Only the final read of the run fails, so the drain must wait for the whole pipeline.
    stuck_macro = -1;
    flip_macro  = 19;
    flip_op     = 5119;
    @(negedge clk) start_ahb = 1'b1;
    @(negedge clk) start_ahb = 1'b0;
    wait_done(7000);
    $display("BIST last read: fail %h", fail);
    if (fail != 20'h80000) fail_test($sformatf("last-read fault gave %h", fail));
    flip_macro = -1;

    // BOTH SOURCES IN ONE CYCLE
    tap_scan(1, 4, 32'h8, data_out);
    fork
      tap_scan(0, 1, 32'h1, data_out);
      begin
        int waited;
        waited = 0;
        @(negedge clk);
        while (u_crossing.toggle_sync == u_crossing.toggle_seen && waited < 2000) begin
          @(negedge clk);
          waited++;
        end
        @(negedge clk) start_ahb = 1'b1;
        @(negedge clk) start_ahb = 1'b0;
      end
    join
    if (!(busy && from_ahb && from_tap)) fail_test("simultaneous start did not set both source bits");

    // START WHILE RUNNING IS IGNORED
    repeat (1000) @(posedge clk);
    aborts = 0;
    @(negedge clk) start_ahb = 1'b1;
    @(negedge clk) start_ahb = 1'b0;
    tap_scan(0, 1, 32'h1, data_out);
    wait_done(7000);
    if (cycles != cycles_first) fail_test($sformatf("run with ignored starts took %0d cycles", cycles));
    if (aborts != 0) fail_test("a start while running pulsed abort");
    repeat (40) @(posedge clk);
    if (busy) fail_test("a start while running was queued");

    // TRST_N AFTER AN ODD NUMBER OF TAP STARTS
    // The TAP reset must not look like a start to the clk side.
    if (!u_crossing.start_toggle) begin
      tap_scan(1, 4, 32'h8, data_out);
      tap_scan(0, 1, 32'h1, data_out);
      wait_done(7000);
    end
    trst_n = 1'b0;
    #100 trst_n = 1'b1;
    repeat (30) @(posedge clk);
    if (busy) fail_test("trst_n started a run");

    // TRST_N DURING A RUN
    // The TAP alone resets; the run goes on.
    @(negedge clk) start_ahb = 1'b1;
    @(negedge clk) start_ahb = 1'b0;
    repeat (500) @(posedge clk);
    trst_n = 1'b0;
    #100 trst_n = 1'b1;
    wait_done(7000);
    if (cycles != cycles_first) fail_test("trst_n disturbed the run");
    tap_idle(1);
    tap_scan(0, 32, 32'd0, data_out);
    if (data_out != IDCODE) fail_test("IDCODE after trst_n");

    // RST_N DURING A RUN
    // The run stops, the TAP keeps its state and reads zeros.
    tap_scan(1, 4, 32'h9, data_out);
    @(negedge clk) start_ahb = 1'b1;
    @(negedge clk) start_ahb = 1'b0;
    repeat (500) @(posedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    if (busy || bist_en) fail_test("rst_n did not stop the run");
    tap_idle(4);
    tap_scan(0, 22, 32'd0, data_out);
    if (data_out[21:0] != 22'd0) fail_test($sformatf("MBIST_STATUS in clk reset %h", data_out[21:0]));

    // TAP START WHILE THE CLK DOMAIN IS IN RESET IS LOST, AND NONE APPEARS AFTER IT
    tap_scan(1, 4, 32'h8, data_out);
    tap_scan(0, 1, 32'h1, data_out);
    rst_n = 1'b1;
    repeat (50) @(posedge clk);
    if (busy || done) fail_test("TAP start during reset started a run after it");
    tap_scan(0, 1, 32'h1, data_out);
    repeat (20) @(posedge clk);
    if (!busy) fail_test("TAP start after reset did not start");
    wait_done(7000);

    if (errors == 0) $display("PASS tb_bist_tap");
    else             $display("FAIL tb_bist_tap: %0d errors", errors);
    $finish;
  end

endmodule
