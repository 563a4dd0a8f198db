// Lane partition: one 120-column strip with its model ring, range buffer and registration engine.
module sdd_lane (
  input  logic        clk,
  input  logic        rst_n,

  // range beats
  input  logic        rng_valid,
  output logic        rng_ready,
  input  logic [31:0] rng_data,
  input  logic        rng_sof,
  input  logic        rng_eol,

  // model beats
  input  logic        mdl_valid,
  output logic        mdl_ready,
  input  logic [31:0] mdl_data,
  input  logic        mdl_sof,
  input  logic        mdl_eol,

  // straps and configuration
  input  logic        cfg_edge_west,
  input  logic        cfg_edge_east,
  input  logic [7:0]  cfg_frame_bands,
  input  logic [14:0] cfg_tolerance,
  input  logic [15:0] cfg_det_threshold,
  input  logic        cfg_tile_clear,
  input  logic        cfg_abort,

  // runs
  output logic        run_valid,
  input  logic        run_ready,
  output logic        run_eor,
  output logic        run_band_end,
  output logic        run_frame_end,
  output logic [6:0]  run_start,
  output logic [6:0]  run_end,
  output logic [6:0]  run_count,
  output logic [21:0] run_sum,
  output logic        run_edge_west,
  output logic        run_edge_east,
  output logic        run_overflow,

  // status
  output logic [8:0]  sts_tile_max,
  output logic        sts_singular,
  output logic        sts_lead_error,
  output logic        sts_frame_error,
  output logic        sts_idle,

  // BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [4:0]  bist_fail,

  // scan
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // ABORT
  // The abort is registered once, so that it reaches every unit and the engine's clock gate from a flop.
  logic abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort <= 1'b0;
    end else begin
      abort <= cfg_abort;
    end
  end

  // STRAPS
  // The straps are registered, so that no lane input reaches a lane output in the same cycle.
  logic edge_west;
  logic edge_east;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_west <= 1'b0;
      edge_east <= 1'b0;
    end else begin
      edge_west <= cfg_edge_west;
      edge_east <= cfg_edge_east;
    end
  end

  // INPUT RECEIVER
  logic [1:0]  write_half_free_next;
  logic [1:0]  previous_band_running_next;
  logic [1:0]  range_queue_full_next;
  logic [1:0]  ring_ready_next;
  logic        range_beat;
  logic [5:0]  range_position;
  logic [31:0] range_data;
  logic [2:0]  range_row;
  logic        range_band_first;
  logic        range_band_last;
  logic [7:0]  band_index;
  logic [10:0] band_frame_lines;
  logic [4:0]  band_base_slot;
  logic        band_frame_last;
  logic [14:0] band_tolerance;
  logic [15:0] band_det_threshold;
  logic        model_beat;
  logic [5:0]  model_position;
  logic [31:0] model_data;
  logic [4:0]  model_slot;
  logic [1:0]  model_at_end_next;
  logic        lead_error;
  logic        frame_error;

  sdd_input_receiver u_input_receiver (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .abort                      (abort),
    .rng_valid                  (rng_valid),
    .rng_ready                  (rng_ready),
    .rng_data                   (rng_data),
    .rng_sof                    (rng_sof),
    .rng_eol                    (rng_eol),
    .mdl_valid                  (mdl_valid),
    .mdl_ready                  (mdl_ready),
    .mdl_data                   (mdl_data),
    .mdl_sof                    (mdl_sof),
    .mdl_eol                    (mdl_eol),
    .edge_west                  (edge_west),
    .edge_east                  (edge_east),
    .cfg_frame_bands            (cfg_frame_bands),
    .cfg_tolerance              (cfg_tolerance),
    .cfg_det_threshold          (cfg_det_threshold),
    .write_half_free_next       (write_half_free_next),
    .previous_band_running_next (previous_band_running_next),
    .range_queue_full_next      (range_queue_full_next),
    .ring_ready_next            (ring_ready_next),
    .range_beat                 (range_beat),
    .range_position             (range_position),
    .range_data                 (range_data),
    .range_row                  (range_row),
    .range_band_first           (range_band_first),
    .range_band_last            (range_band_last),
    .band_index                 (band_index),
    .band_frame_lines           (band_frame_lines),
    .band_base_slot             (band_base_slot),
    .band_frame_last            (band_frame_last),
    .band_tolerance             (band_tolerance),
    .band_det_threshold         (band_det_threshold),
    .model_beat                 (model_beat),
    .model_position             (model_position),
    .model_data                 (model_data),
    .model_slot                 (model_slot),
    .model_at_end_next          (model_at_end_next),
    .lead_error                 (lead_error),
    .frame_error                (frame_error)
  );

  // RING WRITER
  logic [3:0]       model_rd_en;
  logic [3:0][8:0]  model_rd_addr;
  logic [3:0][31:0] model_rd_data;
  logic [3:0]       model_men;
  logic [3:0]       model_wen;
  logic [3:0]       model_ren;
  logic [3:0][8:0]  model_addr;
  logic [3:0][31:0] model_din;

  sdd_ring_writer u_ring_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .abort             (abort),
    .edge_west         (edge_west),
    .edge_east         (edge_east),
    .model_beat        (model_beat),
    .model_position    (model_position),
    .model_data        (model_data),
    .model_slot        (model_slot),
    .model_at_end_next (model_at_end_next),
    .ring_ready_next   (ring_ready_next),
    .read_enable       (model_rd_en),
    .read_addr         (model_rd_addr),
    .macro_men         (model_men),
    .macro_wen         (model_wen),
    .macro_ren         (model_ren),
    .macro_addr        (model_addr),
    .macro_din         (model_din)
  );

  // BAND WRITER
  logic        writer_request;
  logic [8:0]  writer_addr;
  logic [63:0] writer_data;
  logic        writer_grant;
  logic        buffer_empty;
  logic        engine_idle;
  logic        band_done;
  logic        band_start;
  logic        band_half;
  logic [7:0]  engine_band_index;
  logic [10:0] engine_frame_lines;
  logic [4:0]  engine_frame_base_slot;
  logic [14:0] engine_tolerance;
  logic [15:0] engine_det_threshold;
  logic        streamer_busy;
  logic        rows_done;
  logic        rows_start;
  logic        rows_half;
  logic        rows_frame_last;

  sdd_band_writer u_band_writer (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .abort                      (abort),
    .range_beat                 (range_beat),
    .range_position             (range_position),
    .range_data                 (range_data),
    .range_row                  (range_row),
    .range_band_first           (range_band_first),
    .range_band_last            (range_band_last),
    .band_index                 (band_index),
    .band_frame_lines           (band_frame_lines),
    .band_base_slot             (band_base_slot),
    .band_frame_last            (band_frame_last),
    .band_tolerance             (band_tolerance),
    .band_det_threshold         (band_det_threshold),
    .write_half_free_next       (write_half_free_next),
    .previous_band_running_next (previous_band_running_next),
    .queue_full_next            (range_queue_full_next),
    .buffer_empty               (buffer_empty),
    .writer_request             (writer_request),
    .writer_addr                (writer_addr),
    .writer_data                (writer_data),
    .writer_grant               (writer_grant),
    .engine_idle                (engine_idle),
    .engine_band_done           (band_done),
    .band_start                 (band_start),
    .band_half                  (band_half),
    .engine_band_index          (engine_band_index),
    .engine_frame_lines         (engine_frame_lines),
    .engine_frame_base_slot     (engine_frame_base_slot),
    .engine_tolerance           (engine_tolerance),
    .engine_det_threshold       (engine_det_threshold),
    .streamer_busy              (streamer_busy),
    .rows_done                  (rows_done),
    .rows_start                 (rows_start),
    .rows_half                  (rows_half),
    .rows_frame_last            (rows_frame_last)
  );

  // RANGE PORT
  logic [1:0]  range_phase;
  logic        range_rd_en;
  logic [8:0]  range_rd_addr;
  logic [63:0] range_rd_data;
  logic        range_wr_en;
  logic [8:0]  range_wr_addr;
  logic [63:0] range_wr_data;
  logic        streamer_request;
  logic [8:0]  streamer_addr;
  logic        streamer_grant;
  logic        range_men;
  logic        range_wen;
  logic        range_ren;
  logic [8:0]  range_addr;
  logic [63:0] range_din;

  sdd_range_port u_range_port (
    .clk                 (clk),
    .rst_n               (rst_n),
    .range_phase         (range_phase),
    .engine_read_enable  (range_rd_en),
    .engine_read_addr    (range_rd_addr),
    .engine_write_enable (range_wr_en),
    .engine_write_addr   (range_wr_addr),
    .engine_write_data   (range_wr_data),
    .writer_request      (writer_request),
    .writer_addr         (writer_addr),
    .writer_data         (writer_data),
    .writer_grant        (writer_grant),
    .streamer_request    (streamer_request),
    .streamer_addr       (streamer_addr),
    .streamer_grant      (streamer_grant),
    .macro_men           (range_men),
    .macro_wen           (range_wen),
    .macro_ren           (range_ren),
    .macro_addr          (range_addr),
    .macro_din           (range_din)
  );

  // ENGINE CLOCK
  // The clock stops after seven idle cycles, so the engine's last pulses have cleared first.
  logic [2:0] idle_cycles;
  logic       engine_clock_enable;
  logic       engine_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= 3'd0;
    end else if (band_start || abort || !engine_idle) begin
      idle_cycles <= 3'd0;
    end else if (idle_cycles != 3'd7) begin
      idle_cycles <= idle_cycles + 3'd1;
    end
  end

  assign engine_clock_enable = idle_cycles != 3'd7 || band_start || abort;

  sdd_clock_gate u_engine_clock_gate (
    .clk         (clk),
    .enable      (engine_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // ENGINE
  logic [8:0] tile_cycles;
  logic       tile_done;
  logic       singular;

  sdd_tile_engine u_engine (
    .clk             (engine_clk),
    .rst_n           (rst_n),
    .band_start      (band_start),
    .band_half       (band_half),
    .band_index      (engine_band_index),
    .frame_lines     (engine_frame_lines),
    .frame_base_slot (engine_frame_base_slot),
    .tolerance       (engine_tolerance),
    .det_threshold   (engine_det_threshold),
    .abort           (abort),
    .idle            (engine_idle),
    .band_done       (band_done),
    .model_rd_en     (model_rd_en),
    .model_rd_addr   (model_rd_addr),
    .model_rd_data   (model_rd_data),
    .range_phase     (range_phase),
    .range_rd_en     (range_rd_en),
    .range_rd_addr   (range_rd_addr),
    .range_rd_data   (range_rd_data),
    .range_wr_en     (range_wr_en),
    .range_wr_addr   (range_wr_addr),
    .range_wr_data   (range_wr_data),
    .tile_cycles     (tile_cycles),
    .tile_done       (tile_done),
    .singular        (singular)
  );

  // ROW STREAMER
  sdd_row_streamer u_row_streamer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .abort         (abort),
    .start         (rows_start),
    .start_half    (rows_half),
    .frame_last    (rows_frame_last),
    .done          (rows_done),
    .busy          (streamer_busy),
    .read_request  (streamer_request),
    .read_addr     (streamer_addr),
    .read_grant    (streamer_grant),
    .read_data     (range_rd_data),
    .run_valid     (run_valid),
    .run_ready     (run_ready),
    .run_eor       (run_eor),
    .run_band_end  (run_band_end),
    .run_frame_end (run_frame_end),
    .run_start     (run_start),
    .run_end       (run_end),
    .run_count     (run_count),
    .run_sum       (run_sum),
    .run_edge_west (run_edge_west),
    .run_edge_east (run_edge_east),
    .run_overflow  (run_overflow)
  );

  // BIST COLLAR
  logic        bist_macro_men;
  logic        bist_macro_wen;
  logic        bist_macro_ren;
  logic [8:0]  bist_macro_addr;
  logic [31:0] bist_model_din;
  logic [63:0] bist_range_din;

  sdd_bist_collar u_bist_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .macro_men   (bist_macro_men),
    .macro_wen   (bist_macro_wen),
    .macro_ren   (bist_macro_ren),
    .macro_addr  (bist_macro_addr),
    .model_din   (bist_model_din),
    .range_din   (bist_range_din),
    .model_dout  (model_rd_data),
    .range_dout  (range_rd_data)
  );

  // MODEL MACROS
  // Macro m holds row parity m[1] and column parity m[0] of the ring.
  sdd_sram_512x32 u_model_sram0 (
    .clk       (clk),
    .men       (model_men[0]),
    .wen       (model_wen[0]),
    .ren       (model_ren[0]),
    .addr      (model_addr[0]),
    .din       (model_din[0]),
    .dout      (model_rd_data[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_macro_men),
    .bist_wen  (bist_macro_wen),
    .bist_ren  (bist_macro_ren),
    .bist_addr (bist_macro_addr),
    .bist_din  (bist_model_din)
  );

  sdd_sram_512x32 u_model_sram1 (
    .clk       (clk),
    .men       (model_men[1]),
    .wen       (model_wen[1]),
    .ren       (model_ren[1]),
    .addr      (model_addr[1]),
    .din       (model_din[1]),
    .dout      (model_rd_data[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_macro_men),
    .bist_wen  (bist_macro_wen),
    .bist_ren  (bist_macro_ren),
    .bist_addr (bist_macro_addr),
    .bist_din  (bist_model_din)
  );

  sdd_sram_512x32 u_model_sram2 (
    .clk       (clk),
    .men       (model_men[2]),
    .wen       (model_wen[2]),
    .ren       (model_ren[2]),
    .addr      (model_addr[2]),
    .din       (model_din[2]),
    .dout      (model_rd_data[2]),
    .bist_en   (bist_en),
    .bist_men  (bist_macro_men),
    .bist_wen  (bist_macro_wen),
    .bist_ren  (bist_macro_ren),
    .bist_addr (bist_macro_addr),
    .bist_din  (bist_model_din)
  );

  sdd_sram_512x32 u_model_sram3 (
    .clk       (clk),
    .men       (model_men[3]),
    .wen       (model_wen[3]),
    .ren       (model_ren[3]),
    .addr      (model_addr[3]),
    .din       (model_din[3]),
    .dout      (model_rd_data[3]),
    .bist_en   (bist_en),
    .bist_men  (bist_macro_men),
    .bist_wen  (bist_macro_wen),
    .bist_ren  (bist_macro_ren),
    .bist_addr (bist_macro_addr),
    .bist_din  (bist_model_din)
  );

  // RANGE MACRO
  sdd_sram_512x64 u_range_sram (
    .clk       (clk),
    .men       (range_men),
    .wen       (range_wen),
    .ren       (range_ren),
    .addr      (range_addr),
    .din       (range_din),
    .dout      (range_rd_data),
    .bist_en   (bist_en),
    .bist_men  (bist_macro_men),
    .bist_wen  (bist_macro_wen),
    .bist_ren  (bist_macro_ren),
    .bist_addr (bist_macro_addr),
    .bist_din  (bist_range_din)
  );

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_tile_max <= 9'd0;
      sts_singular <= 1'b0;
      sts_idle     <= 1'b0;
    end else begin
      if (cfg_tile_clear) begin
        sts_tile_max <= tile_done ? tile_cycles : 9'd0;
      end else if (tile_done && tile_cycles > sts_tile_max) begin
        sts_tile_max <= tile_cycles;
      end
      sts_singular <= singular;
      sts_idle     <= buffer_empty && engine_idle && !streamer_busy;
    end
  end

  assign sts_lead_error  = lead_error;
  assign sts_frame_error = frame_error;

  // SCAN
  // The chains are stitched after placement, so the segment outputs are tied low until then.
  assign scan_out = 32'd0;

endmodule
