// Taiko-SDD top: four lanes, ingress splitter, labeler, record scheduler, registers, TAP and BIST.
module sdd_top #(
  parameter int REGION_ENTRIES = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  // RANGE STREAM
  input  logic [31:0] s_range_tdata,
  input  logic        s_range_tvalid,
  output logic        s_range_tready,
  input  logic        s_range_tlast,
  input  logic        s_range_tuser,

  // MODEL STREAM
  input  logic [31:0] s_model_tdata,
  input  logic        s_model_tvalid,
  output logic        s_model_tready,
  input  logic        s_model_tlast,
  input  logic        s_model_tuser,

  // RECORD STREAM
  output logic [63:0] m_rec_tdata,
  output logic        m_rec_tvalid,
  input  logic        m_rec_tready,
  output logic        m_rec_tlast,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // SCAN
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,

  // TAP
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en
);

  // RESET
  logic rst_core_n;
  logic rst_tck_n;

  sdd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_core_n)
  );

  // The TAP's start toggle is cleared by rst_n like the core, and released on tck.
  sdd_reset_sync u_tck_reset_sync (
    .clk        (tck),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_tck_n)
  );

  // LANE SIGNALS
  logic [3:0]       rng_valid;
  logic [3:0]       rng_ready;
  logic [3:0][31:0] rng_data;
  logic [3:0]       rng_sof;
  logic [3:0]       rng_eol;
  logic [3:0]       mdl_valid;
  logic [3:0]       mdl_ready;
  logic [3:0][31:0] mdl_data;
  logic [3:0]       mdl_sof;
  logic [3:0]       mdl_eol;
  logic [7:0]       cfg_frame_bands;
  logic [14:0]      cfg_tolerance;
  logic [15:0]      cfg_det_threshold;
  logic             cfg_tile_clear;
  logic             abort_inspection;
  logic [3:0]       run_valid;
  logic [3:0]       run_ready;
  logic [3:0]       run_eor;
  logic [3:0]       run_band_end;
  logic [3:0]       run_frame_end;
  logic [3:0][6:0]  run_start;
  logic [3:0][6:0]  run_end;
  logic [3:0][6:0]  run_count;
  logic [3:0][21:0] run_sum;
  logic [3:0]       run_edge_west;
  logic [3:0]       run_edge_east;
  logic [3:0]       run_overflow;
  logic [3:0][8:0]  sts_tile_max;
  logic [3:0]       sts_singular;
  logic [3:0]       sts_lead_error;
  logic [3:0]       sts_frame_error;
  logic [3:0]       sts_idle;
  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [8:0]       bist_addr;
  logic             bist_data;
  logic             bist_check;
  logic             bist_expect;
  logic             bist_clear;
  logic [3:0][4:0]  bist_fail;
  logic [2:0][31:0] lane_scan;

  // TOP SIGNALS
  logic [7:0]       shadow_frame_bands;
  logic [14:0]      shadow_tolerance;
  logic [15:0]      shadow_det_threshold;
  logic             band_last_beat;
  logic             band_in_flight;
  logic             splitter_frame_error;
  logic             queue_full;
  logic             halt;
  logic             record_valid;
  logic             record_ready;
  logic             record_band_end;
  logic [8:0]       record_first_column;
  logic [8:0]       record_last_column;
  logic [10:0]      record_first_row;
  logic [10:0]      record_last_row;
  logic [23:0]      record_area;
  logic [39:0]      record_volume;
  logic [15:0]      record_overflow_runs;
  logic [15:0]      record_frame;
  logic [7:0]       record_band;
  logic             status_late;
  logic             late;
  logic             record_sent;
  logic             band_sent;
  logic [15:0]      overflow_runs_add;
  logic [15:0]      overflow_runs_sent;
  logic             access_write;
  logic [9:0]       access_index;
  logic [31:0]      read_data;
  logic             bist_start_ahb;
  logic             bist_start_tap;
  logic             abort_dropped;
  logic [19:0]      bist_result;
  logic             bist_done;
  logic             bist_busy;
  logic             bist_from_ahb;
  logic             bist_from_tap;
  logic [12:0]      bist_cycles;
  logic             bist_done_pulse;
  logic             tap_start_update;
  logic [21:0]      bist_status_tck;

  // INGRESS
  sdd_stream_splitter u_splitter (
    .clk                  (clk),
    .rst_n                (rst_core_n),
    .test_enable          (scan_en),
    .s_range_tdata        (s_range_tdata),
    .s_range_tvalid       (s_range_tvalid),
    .s_range_tready       (s_range_tready),
    .s_range_tlast        (s_range_tlast),
    .s_range_tuser        (s_range_tuser),
    .s_model_tdata        (s_model_tdata),
    .s_model_tvalid       (s_model_tvalid),
    .s_model_tready       (s_model_tready),
    .s_model_tlast        (s_model_tlast),
    .s_model_tuser        (s_model_tuser),
    .rng_valid            (rng_valid),
    .rng_ready            (rng_ready),
    .rng_data             (rng_data),
    .rng_sof              (rng_sof),
    .rng_eol              (rng_eol),
    .mdl_valid            (mdl_valid),
    .mdl_ready            (mdl_ready),
    .mdl_data             (mdl_data),
    .mdl_sof              (mdl_sof),
    .mdl_eol              (mdl_eol),
    .lane3_run_valid      (run_valid[3]),
    .lane3_run_ready      (run_ready[3]),
    .lane3_run_eor        (run_eor[3]),
    .lane3_run_band_end   (run_band_end[3]),
    .queue_full           (queue_full),
    .band_sent            (band_sent),
    .halt                 (halt),
    .abort_inspection     (abort_inspection),
    .shadow_frame_bands   (shadow_frame_bands),
    .shadow_tolerance     (shadow_tolerance),
    .shadow_det_threshold (shadow_det_threshold),
    .cfg_frame_bands      (cfg_frame_bands),
    .cfg_tolerance        (cfg_tolerance),
    .cfg_det_threshold    (cfg_det_threshold),
    .band_last_beat       (band_last_beat),
    .frame_error          (splitter_frame_error),
    .band_in_flight       (band_in_flight)
  );

  // LANES
  // Scan runs from scan_in through lane 3, lane 2 and lane 1 to lane 0.
  sdd_lane u_lane0 (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .rng_valid         (rng_valid[0]),
    .rng_ready         (rng_ready[0]),
    .rng_data          (rng_data[0]),
    .rng_sof           (rng_sof[0]),
    .rng_eol           (rng_eol[0]),
    .mdl_valid         (mdl_valid[0]),
    .mdl_ready         (mdl_ready[0]),
    .mdl_data          (mdl_data[0]),
    .mdl_sof           (mdl_sof[0]),
    .mdl_eol           (mdl_eol[0]),
    .cfg_edge_west     (1'b1),
    .cfg_edge_east     (1'b0),
    .cfg_frame_bands   (cfg_frame_bands),
    .cfg_tolerance     (cfg_tolerance),
    .cfg_det_threshold (cfg_det_threshold),
    .cfg_tile_clear    (cfg_tile_clear),
    .cfg_abort         (abort_inspection),
    .run_valid         (run_valid[0]),
    .run_ready         (run_ready[0]),
    .run_eor           (run_eor[0]),
    .run_band_end      (run_band_end[0]),
    .run_frame_end     (run_frame_end[0]),
    .run_start         (run_start[0]),
    .run_end           (run_end[0]),
    .run_count         (run_count[0]),
    .run_sum           (run_sum[0]),
    .run_edge_west     (run_edge_west[0]),
    .run_edge_east     (run_edge_east[0]),
    .run_overflow      (run_overflow[0]),
    .sts_tile_max      (sts_tile_max[0]),
    .sts_singular      (sts_singular[0]),
    .sts_lead_error    (sts_lead_error[0]),
    .sts_frame_error   (sts_frame_error[0]),
    .sts_idle          (sts_idle[0]),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[0]),
    .scan_in           (lane_scan[0]),
    .scan_out          (scan_out),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  sdd_lane u_lane1 (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .rng_valid         (rng_valid[1]),
    .rng_ready         (rng_ready[1]),
    .rng_data          (rng_data[1]),
    .rng_sof           (rng_sof[1]),
    .rng_eol           (rng_eol[1]),
    .mdl_valid         (mdl_valid[1]),
    .mdl_ready         (mdl_ready[1]),
    .mdl_data          (mdl_data[1]),
    .mdl_sof           (mdl_sof[1]),
    .mdl_eol           (mdl_eol[1]),
    .cfg_edge_west     (1'b0),
    .cfg_edge_east     (1'b0),
    .cfg_frame_bands   (cfg_frame_bands),
    .cfg_tolerance     (cfg_tolerance),
    .cfg_det_threshold (cfg_det_threshold),
    .cfg_tile_clear    (cfg_tile_clear),
    .cfg_abort         (abort_inspection),
    .run_valid         (run_valid[1]),
    .run_ready         (run_ready[1]),
    .run_eor           (run_eor[1]),
    .run_band_end      (run_band_end[1]),
    .run_frame_end     (run_frame_end[1]),
    .run_start         (run_start[1]),
    .run_end           (run_end[1]),
    .run_count         (run_count[1]),
    .run_sum           (run_sum[1]),
    .run_edge_west     (run_edge_west[1]),
    .run_edge_east     (run_edge_east[1]),
    .run_overflow      (run_overflow[1]),
    .sts_tile_max      (sts_tile_max[1]),
    .sts_singular      (sts_singular[1]),
    .sts_lead_error    (sts_lead_error[1]),
    .sts_frame_error   (sts_frame_error[1]),
    .sts_idle          (sts_idle[1]),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[1]),
    .scan_in           (lane_scan[1]),
    .scan_out          (lane_scan[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  sdd_lane u_lane2 (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .rng_valid         (rng_valid[2]),
    .rng_ready         (rng_ready[2]),
    .rng_data          (rng_data[2]),
    .rng_sof           (rng_sof[2]),
    .rng_eol           (rng_eol[2]),
    .mdl_valid         (mdl_valid[2]),
    .mdl_ready         (mdl_ready[2]),
    .mdl_data          (mdl_data[2]),
    .mdl_sof           (mdl_sof[2]),
    .mdl_eol           (mdl_eol[2]),
    .cfg_edge_west     (1'b0),
    .cfg_edge_east     (1'b0),
    .cfg_frame_bands   (cfg_frame_bands),
    .cfg_tolerance     (cfg_tolerance),
    .cfg_det_threshold (cfg_det_threshold),
    .cfg_tile_clear    (cfg_tile_clear),
    .cfg_abort         (abort_inspection),
    .run_valid         (run_valid[2]),
    .run_ready         (run_ready[2]),
    .run_eor           (run_eor[2]),
    .run_band_end      (run_band_end[2]),
    .run_frame_end     (run_frame_end[2]),
    .run_start         (run_start[2]),
    .run_end           (run_end[2]),
    .run_count         (run_count[2]),
    .run_sum           (run_sum[2]),
    .run_edge_west     (run_edge_west[2]),
    .run_edge_east     (run_edge_east[2]),
    .run_overflow      (run_overflow[2]),
    .sts_tile_max      (sts_tile_max[2]),
    .sts_singular      (sts_singular[2]),
    .sts_lead_error    (sts_lead_error[2]),
    .sts_frame_error   (sts_frame_error[2]),
    .sts_idle          (sts_idle[2]),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[2]),
    .scan_in           (lane_scan[2]),
    .scan_out          (lane_scan[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  sdd_lane u_lane3 (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .rng_valid         (rng_valid[3]),
    .rng_ready         (rng_ready[3]),
    .rng_data          (rng_data[3]),
    .rng_sof           (rng_sof[3]),
    .rng_eol           (rng_eol[3]),
    .mdl_valid         (mdl_valid[3]),
    .mdl_ready         (mdl_ready[3]),
    .mdl_data          (mdl_data[3]),
    .mdl_sof           (mdl_sof[3]),
    .mdl_eol           (mdl_eol[3]),
    .cfg_edge_west     (1'b0),
    .cfg_edge_east     (1'b1),
    .cfg_frame_bands   (cfg_frame_bands),
    .cfg_tolerance     (cfg_tolerance),
    .cfg_det_threshold (cfg_det_threshold),
    .cfg_tile_clear    (cfg_tile_clear),
    .cfg_abort         (abort_inspection),
    .run_valid         (run_valid[3]),
    .run_ready         (run_ready[3]),
    .run_eor           (run_eor[3]),
    .run_band_end      (run_band_end[3]),
    .run_frame_end     (run_frame_end[3]),
    .run_start         (run_start[3]),
    .run_end           (run_end[3]),
    .run_count         (run_count[3]),
    .run_sum           (run_sum[3]),
    .run_edge_west     (run_edge_west[3]),
    .run_edge_east     (run_edge_east[3]),
    .run_overflow      (run_overflow[3]),
    .sts_tile_max      (sts_tile_max[3]),
    .sts_singular      (sts_singular[3]),
    .sts_lead_error    (sts_lead_error[3]),
    .sts_frame_error   (sts_frame_error[3]),
    .sts_idle          (sts_idle[3]),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[3]),
    .scan_in           (scan_in),
    .scan_out          (lane_scan[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  // LABELER AND RECORDS
  sdd_labeler #(
    .REGION_ENTRIES (REGION_ENTRIES)
  ) u_labeler (
    .clk                  (clk),
    .rst_n                (rst_core_n),
    .test_enable          (scan_en),
    .abort                (abort_inspection),
    .run_valid            (run_valid),
    .run_ready            (run_ready),
    .run_eor              (run_eor),
    .run_band_end         (run_band_end),
    .run_frame_end        (run_frame_end),
    .run_start            (run_start),
    .run_end              (run_end),
    .run_count            (run_count),
    .run_sum              (run_sum),
    .run_edge_west        (run_edge_west),
    .run_edge_east        (run_edge_east),
    .run_overflow         (run_overflow),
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
    .rst_n                (rst_core_n),
    .test_enable          (scan_en),
    .abort                (abort_inspection),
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
    .sticky_late          (status_late),
    .late                 (late),
    .record_sent          (record_sent),
    .band_sent            (band_sent),
    .overflow_runs_add    (overflow_runs_add),
    .m_rec_tdata          (m_rec_tdata),
    .m_rec_tvalid         (m_rec_tvalid),
    .m_rec_tready         (m_rec_tready),
    .m_rec_tlast          (m_rec_tlast)
  );

  // REGISTERS
  // The trailer's overflow count is added once, in the cycle its band is counted as sent.
  assign overflow_runs_sent = band_sent ? overflow_runs_add : 16'd0;

  sdd_ahb_front u_ahb_front (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_ready   (rst_core_n),
    .hsel         (hsel),
    .haddr        (haddr[11:2]),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .access_write (access_write),
    .access_index (access_index),
    .read_data    (read_data)
  );

  sdd_ahb_regs u_ahb_regs (
    .clk                  (clk),
    .rst_n                (rst_core_n),
    .test_enable          (scan_en),
    .access_write         (access_write),
    .access_index         (access_index),
    .access_wdata         (hwdata[15:0]),
    .read_data            (read_data),
    .shadow_frame_bands   (shadow_frame_bands),
    .shadow_tolerance     (shadow_tolerance),
    .shadow_det_threshold (shadow_det_threshold),
    .set_late             (late),
    .set_frame_error      (splitter_frame_error || (|sts_frame_error)),
    .set_lead_error       (|sts_lead_error),
    .set_overflow         (overflow_runs_sent != 16'd0),
    .set_bist_done        (bist_done_pulse),
    .set_bist_abort       (abort_dropped),
    .count_band           (band_sent),
    .count_record         (record_sent),
    .count_overflow_runs  (overflow_runs_sent),
    .count_singular       (sts_singular),
    .lane_tile_max        (sts_tile_max),
    .tile_clear           (cfg_tile_clear),
    .bist_start           (bist_start_ahb),
    .bist_fail            (bist_result),
    .bist_done            (bist_done),
    .bist_busy            (bist_busy),
    .bist_from_ahb        (bist_from_ahb),
    .bist_from_tap        (bist_from_tap),
    .bist_cycles          (bist_cycles),
    .status_late          (status_late),
    .irq                  (irq)
  );

  // BIST
  // Macro m of lane k is fail bit 5k + m.
  sdd_bist_controller u_bist (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .start_ahb        (bist_start_ahb),
    .start_tap        (bist_start_tap),
    .in_flight        (band_in_flight || !(&sts_idle)),
    .halt             (halt),
    .abort_inspection (abort_inspection),
    .abort_dropped    (abort_dropped),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail),
    .fail             (bist_result),
    .done             (bist_done),
    .busy             (bist_busy),
    .from_ahb         (bist_from_ahb),
    .from_tap         (bist_from_tap),
    .cycles           (bist_cycles),
    .done_pulse       (bist_done_pulse)
  );

  // TAP
  sdd_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .start_update (tap_start_update),
    .bist_status  (bist_status_tck)
  );

  sdd_tck_crossing u_tck_crossing (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .tck          (tck),
    .tck_rst_n    (rst_tck_n),
    .start_update (tap_start_update),
    .start_pulse  (bist_start_tap),
    .status       ({bist_busy, bist_done, bist_result}),
    .status_tck   (bist_status_tck)
  );

endmodule
