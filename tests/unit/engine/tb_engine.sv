// Unit bench of the registration engine with behavioural model and range macros.
module tb_engine;

  localparam int MAX_RUNS = 24;
  localparam int MODEL_WORDS = 4 * 512;
  localparam int RANGE_WORDS = 512;
  localparam int CONFIG_WORDS = 8;
  localparam int EXPECTED_WORDS = 241;
  localparam int TIMEOUT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ENGINE
  logic             band_start;
  logic             band_half;
  logic [7:0]       band_index;
  logic [10:0]      frame_lines;
  logic [4:0]       frame_base_slot;
  logic [14:0]      tolerance;
  logic [15:0]      det_threshold;
  logic             abort;
  logic             idle;
  logic             band_done;
  logic [3:0]       model_rd_en;
  logic [3:0][8:0]  model_rd_addr;
  logic [3:0][31:0] model_rd_data;
  logic [1:0]       range_phase;
  logic             range_rd_en;
  logic [8:0]       range_rd_addr;
  logic [63:0]      range_rd_data;
  logic             range_wr_en;
  logic [8:0]       range_wr_addr;
  logic [63:0]      range_wr_data;
  logic [8:0]       tile_cycles;
  logic             tile_done;
  logic             singular;

  sdd_tile_engine u_dut (.*);

  // MACROS
  logic [31:0] model_memory [4][512];
  logic [63:0] range_memory [512];
  logic [3:0][31:0] model_macro_out;
  logic [63:0] range_macro_out;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (model_rd_en[m]) model_macro_out[m] <= model_memory[m][model_rd_addr[m]];
      model_rd_data[m] <= model_macro_out[m];
    end
    if (range_rd_en) range_macro_out <= range_memory[range_rd_addr];
    if (range_wr_en) range_memory[range_wr_addr] <= range_wr_data;
    range_rd_data <= range_macro_out;
  end

  logic [1:0] phase_start;

  always_ff @(posedge clk) begin
    if (!rst_n) range_phase <= phase_start;
    else range_phase <= range_phase + 2'd1;
  end

  // CASE FILES
  logic [31:0] all_model [MAX_RUNS * MODEL_WORDS];
  logic [63:0] all_range [MAX_RUNS * RANGE_WORDS];
  logic [31:0] all_config [MAX_RUNS * CONFIG_WORDS];
  logic [63:0] all_expected [MAX_RUNS * EXPECTED_WORDS];

  // MEASURES
  int cycle = 0;
  int last_pass_cycle = -1;
  int longest_turnaround = 0;
  int longest_tile = 0;
  int singular_count = 0;
  int tiles = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_dut.sample_valid && u_dut.sample_index == 6'd63 && !u_dut.sample_residual) begin
      last_pass_cycle <= cycle;
    end
    if (u_dut.sample_valid && u_dut.sample_index == 6'd0 && last_pass_cycle >= 0) begin
      if (cycle - last_pass_cycle > longest_turnaround) longest_turnaround <= cycle - last_pass_cycle;
      last_pass_cycle <= -1;
    end
    if (abort || !rst_n) last_pass_cycle <= -1;
    if (tile_done) begin
      tiles <= tiles + 1;
      if (int'(tile_cycles) > longest_tile) longest_tile <= int'(tile_cycles);
    end
    if (singular) singular_count <= singular_count + 1;
  end

  // RUNS
  task automatic start_band(input logic [31:0] cfg [CONFIG_WORDS]);
    band_half <= cfg[0][0];
    band_index <= cfg[1][7:0];
    frame_lines <= cfg[2][10:0];
    frame_base_slot <= cfg[3][4:0];
    tolerance <= cfg[4][14:0];
    det_threshold <= cfg[5][15:0];
    band_start <= 1'b1;
    @(posedge clk);
    band_start <= 1'b0;
  endtask

  string directory;
  int runs;
  int failures = 0;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "no +dir");
    if (!$value$plusargs("runs=%d", runs)) $fatal(1, "no +runs");
    $readmemh({directory, "/model.hex"}, all_model);
    $readmemh({directory, "/range.hex"}, all_range);
    $readmemh({directory, "/config.hex"}, all_config);
    $readmemh({directory, "/expected.hex"}, all_expected);

    band_start = 1'b0;
    abort = 1'b0;
    band_half = 1'b0;
    band_index = '0;
    frame_lines = '0;
    frame_base_slot = '0;
    tolerance = '0;
    det_threshold = '0;

    for (int run = 0; run < runs; run++) begin
      int errors;
      int count_before;
      int wait_cycles;
      logic [31:0] cfg [CONFIG_WORDS];

      for (int i = 0; i < CONFIG_WORDS; i++) cfg[i] = all_config[run * CONFIG_WORDS + i];
      for (int m = 0; m < 4; m++) begin
        for (int a = 0; a < 512; a++) model_memory[m][a] = all_model[run * MODEL_WORDS + m * 512 + a];
      end
      for (int a = 0; a < 512; a++) range_memory[a] = all_range[run * RANGE_WORDS + a];

      phase_start = cfg[6][1:0];
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      rst_n <= 1'b1;
      repeat (2 + int'(cfg[7][3:0])) @(posedge clk);

      // An aborted start comes first when the case asks for one; the band is
      // then run again from its original range words.
      if (cfg[7][31:16] != 16'd0) begin
        start_band(cfg);
        repeat (int'(cfg[7][31:16])) begin
          @(posedge clk);
          if (band_done) begin
            $display("run %0d: band_done before the abort", run);
            failures++;
          end
        end
        abort <= 1'b1;
        @(posedge clk);
        abort <= 1'b0;
        @(posedge clk);
        if (!idle) begin
          $display("run %0d: not idle after the abort", run);
          failures++;
        end
        repeat (40) begin
          @(posedge clk);
          if (band_done || range_wr_en || model_rd_en != 4'b0000) begin
            $display("run %0d: activity after the abort", run);
            failures++;
          end
        end
        for (int a = 0; a < 512; a++) range_memory[a] = all_range[run * RANGE_WORDS + a];
      end

      count_before = singular_count;
      start_band(cfg);

      wait_cycles = 0;
      while (!band_done && wait_cycles < TIMEOUT) begin
        @(posedge clk);
        wait_cycles++;
      end
      repeat (4) @(posedge clk);

      errors = 0;
      if (wait_cycles >= TIMEOUT) begin
        $display("run %0d: no band_done", run);
        errors++;
      end
      for (int a = 0; a < 512; a++) begin
        logic [63:0] expected;
        logic [63:0] original;
        logic        written;

        original = all_range[run * RANGE_WORDS + a];
        written = a[8] == cfg[0][0] && a[4:0] < 5'd30;
        expected = written ? all_expected[run * EXPECTED_WORDS + int'(a[7:5]) * 30 + int'(a[4:0])] : original;
        if (range_memory[a] !== expected) begin
          if (errors < 8) $display("run %0d: word %0d is %h, expected %h", run, a, range_memory[a], expected);
          errors++;
        end
      end
      if (singular_count - count_before != int'(all_expected[run * EXPECTED_WORDS + 240])) begin
        $display("run %0d: %0d singular passes, expected %0d", run, singular_count - count_before,
                 all_expected[run * EXPECTED_WORDS + 240]);
        errors++;
      end
      $display("run %0d %s: band %0d, %0d cycles, %0d errors", run, errors == 0 ? "pass" : "FAIL",
               cfg[1], wait_cycles, errors);
      if (errors != 0) failures++;
    end

    $display("tiles %0d, longest tile %0d cycles, longest turnaround %0d cycles", tiles, longest_tile,
             longest_turnaround);
    if (failures == 0) $display("ENGINE PASS");
    else $display("ENGINE FAIL: %0d runs", failures);
    $finish;
  end

endmodule
