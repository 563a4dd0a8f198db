// Unit bench for the BIST status crossing into tck with unequal path delays.
`timescale 1ns / 1ps

module tb_tck_crossing;

  localparam real CLK_PERIOD = 8.695;
  localparam real TCK_PERIOD = 50.0;
  localparam int  RUN_CYCLES = 80;       // clk cycles from start to done, and from done to the next start
  localparam real PHASE_STEP = 0.25;     // tck phase step between trials
  // Rising tck edges from a change to its capture. The interface allows one more for each
  // synchroniser that resolves late, which the simulation never shows.
  localparam int  LATENCY         = 5;
  localparam int  LATENCY_RESTART = 7;   // a start that follows a done at once

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  real  tck_stretch = 0.0;

  // Unequal halves keep the period at exactly 8.695 ns on a 1 ps grid.
  always begin
    #4.347 clk = 1'b1;
    #4.348 clk = 1'b0;
  end

  // One low phase of tck is stretched on request, to place its next rising edge.
  initial begin
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0 + tck_stretch);
      tck_stretch = 0.0;
    end
  end

  initial #1 rst_n = 1'b0;

  logic rst_core_n;
  logic rst_tck_n;

  sdd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (rst_core_n)
  );

  sdd_reset_sync u_tck_reset_sync (
    .clk        (tck),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (rst_tck_n)
  );

  // STATUS SOURCE
  // source is the controller's registers, arrival what reaches the crossing after each
  // path's delay: BUSY bit 21, DONE bit 20, fail bits 19:0.
  logic [21:0] source = '0;
  logic [21:0] previous = '0;
  logic [21:0] arrival = '0;
  real         busy_delay;
  real         done_delay;
  real         fail_delay;
  logic        start_pulse;
  logic [21:0] status_tck;

  sdd_tck_crossing u_crossing (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .tck          (tck),
    .tck_rst_n    (rst_tck_n),
    .start_update (1'b0),
    .start_pulse  (start_pulse),
    .status       (arrival),
    .status_tck   (status_tck)
  );

  int  errors = 0;
  int  shown = 0;
  int  stale_fail = 0;
  int  idle_after_start = 0;
  int  mixed = 0;
  int  captures = 0;
  int  trials = 0;
  int  edges = 0;
  int  latency_max = 0;
  logic restart = 1'b0;
  logic restart_done_seen = 1'b0;
  int  restart_edges = 0;
  int  restart_max = 0;
  real phase = 0.0;
  logic changed = 1'b0;
  logic active = 1'b0;          // a run has been started and shown
  logic [19:0] ended_fail = '0; // fail bits of the last run that ended

  task automatic fail_test(input string text);
    errors++;
    shown++;
    if (shown <= 6) begin
      $display("ERROR %0t: %s (tck edge %.2f ns after the clk edge, delays busy %.0f done %.0f fail %.0f ns)",
               $time, text, phase, busy_delay, done_delay, fail_delay);
    end
  endtask

  // change_at: applies a new controller word at the clk edge it is called on.
  task automatic change_at(input logic [21:0] word);
    previous    = source;
    source      = word;
    changed     = 1'b1;
    edges       = 0;
    if (word[20]) begin
      ended_fail = word[19:0];
    end
    fork
      begin
        #(busy_delay);
        arrival[21] = word[21];
      end
      begin
        #(done_delay);
        arrival[20] = word[20];
      end
      begin
        #(fail_delay);
        arrival[19:0] = word[19:0];
      end
    join_none
  endtask

  // CAPTURE-DR MODEL
  // Every rising tck edge takes status_tck as the TAP's Capture-DR would.
  always @(posedge tck) begin
    logic [21:0] word;
    word = status_tck;
    if (rst_n && rst_core_n) begin
      captures++;
      edges++;
      if (word[21] || word[20]) begin
        active = 1'b1;
      end
      if (word[20] && word[19:0] != ended_fail) begin
        stale_fail++;
        fail_test($sformatf("capture DONE 1 BUSY %0d fail %05h, the run ended with fail %05h",
                            word[21], word[19:0], ended_fail));
      end
      if (active && !word[21] && !word[20]) begin
        idle_after_start++;
        fail_test($sformatf("capture DONE 0 BUSY 0 fail %05h after a start", word[19:0]));
      end
      if (word != source && word != previous) begin
        mixed++;
        fail_test($sformatf("capture %06h is neither the controller's word %06h nor the one before %06h",
                            word, source, previous));
      end
      if (restart) begin
        restart_edges++;
        if (word[20]) begin
          restart_done_seen = 1'b1;
        end
        if (restart_done_seen && word[21]) begin
          restart = 1'b0;
          changed = 1'b0;
          if (restart_edges > restart_max) begin
            restart_max = restart_edges;
          end
        end
      end
      if (changed && !restart && word == source) begin
        changed = 1'b0;
        if (edges > latency_max) begin
          latency_max = edges;
        end
      end
    end
  end

  // TRIAL
  // run_trial: one run, with a tck rising edge placed offset ns after the clk edge of its
  // start (at_end 0) or of its done (at_end 1).
  task automatic run_trial(input real offset, input bit at_end, input logic [19:0] fail);
    real tck_edge;
    real target;

    @(posedge tck);
    tck_edge = $realtime;
    @(posedge clk);
    target = $realtime + real'(at_end ? 2 * RUN_CYCLES : RUN_CYCLES) * CLK_PERIOD + offset;
    tck_stretch = target - tck_edge - TCK_PERIOD * $floor((target - tck_edge) / TCK_PERIOD);
    phase = offset;
    repeat (RUN_CYCLES) @(posedge clk);
    if (status_tck != source) fail_test("status not shown before the start");
    change_at({2'b10, 20'd0});
    repeat (RUN_CYCLES) @(posedge clk);
    if (status_tck != source) fail_test("BUSY not shown before the end");
    change_at({2'b01, fail});
    trials++;
  endtask

  // restart_trial: a run that ends with macro 7 failing and a start two clk cycles after its
  // done, with a tck rising edge placed offset ns after the done.
  task automatic restart_trial(input real offset);
    real tck_edge;
    real target;

    @(posedge tck);
    tck_edge = $realtime;
    @(posedge clk);
    target = $realtime + real'(2 * RUN_CYCLES) * CLK_PERIOD + offset;
    tck_stretch = target - tck_edge - TCK_PERIOD * $floor((target - tck_edge) / TCK_PERIOD);
    phase = offset;
    repeat (RUN_CYCLES) @(posedge clk);
    change_at({2'b10, 20'd0});
    repeat (RUN_CYCLES) @(posedge clk);
    change_at({2'b01, 20'h00080});
    repeat (2) @(posedge clk);
    change_at({2'b10, 20'd0});
    restart           = 1'b1;
    restart_done_seen = 1'b0;
    restart_edges     = 0;
    repeat (RUN_CYCLES) @(posedge clk);
    if (status_tck != source || restart) fail_test("DONE and then BUSY not shown after a restart");
    change_at({2'b01, 20'd0});
    trials++;
  endtask

  // delay_set: every phase at the start and at the end, with a failing and a passing run in turn.
  task automatic delay_set(input real busy, input real done, input real fail);
    busy_delay = busy;
    done_delay = done;
    fail_delay = fail;
    shown      = 0;
    for (int i = 0; real'(i) * PHASE_STEP < TCK_PERIOD; i++) begin
      run_trial(real'(i) * PHASE_STEP, 1'b1, 20'h00080);
      run_trial(real'(i) * PHASE_STEP, 1'b0, 20'h00000);
    end
    for (int i = 0; real'(i) < TCK_PERIOD; i++) begin
      restart_trial(real'(i));
    end
  endtask

  initial begin
    busy_delay = 1.0;
    done_delay = 1.0;
    fail_delay = 3.0;
    #20 rst_n = 1'b1;
    repeat (4) @(posedge tck);
    repeat (4) @(posedge clk);

    // macro 7 failing, DONE and BUSY 1 ns and the fail bits 3 ns after the clk edge
    delay_set(1.0, 1.0, 3.0);

    // DONE late: BUSY 1 ns, fail bits 2 ns, DONE 3 ns
    delay_set(1.0, 3.0, 2.0);

    repeat (RUN_CYCLES) @(posedge clk);
    if (status_tck != source) fail_test("last DONE not shown");
    if (latency_max > LATENCY) begin
      fail_test($sformatf("a change took %0d tck edges to reach the capture", latency_max));
    end
    if (restart_max > LATENCY_RESTART) begin
      fail_test($sformatf("a restart took %0d tck edges to reach the capture", restart_max));
    end

    $display("trials %0d, captures %0d, change to capture at most %0d tck edges, restart at most %0d",
             trials, captures, latency_max, restart_max);
    $display("captures with DONE and stale fail bits %0d, with DONE 0 BUSY 0 %0d, mixed words %0d",
             stale_fail, idle_after_start, mixed);
    if (errors == 0) begin
      $display("PASS tb_tck_crossing");
    end else begin
      $display("FAIL tb_tck_crossing: %0d errors", errors);
    end
    $finish;
  end

endmodule
