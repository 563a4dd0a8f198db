// Registration engine of a lane: registers each tile against the model and writes its residual entries.
module sdd_tile_engine (
  input  logic             clk,
  input  logic             rst_n,

  // band
  input  logic             band_start,
  input  logic             band_half,
  input  logic [7:0]       band_index,
  input  logic [10:0]      frame_lines,
  input  logic [4:0]       frame_base_slot,
  input  logic [14:0]      tolerance,
  input  logic [15:0]      det_threshold,
  input  logic             abort,
  output logic             idle,
  output logic             band_done,

  // model macros
  output logic [3:0]       model_rd_en,
  output logic [3:0][8:0]  model_rd_addr,
  input  logic [3:0][31:0] model_rd_data,

  // range macro
  input  logic [1:0]       range_phase,
  output logic             range_rd_en,
  output logic [8:0]       range_rd_addr,
  input  logic [63:0]      range_rd_data,
  output logic             range_wr_en,
  output logic [8:0]       range_wr_addr,
  output logic [63:0]      range_wr_data,

  // status
  output logic [8:0]       tile_cycles,
  output logic             tile_done,
  output logic             singular
);

  // SEQUENCER
  logic        cfg_half;
  logic [7:0]  cfg_band;
  logic [10:0] cfg_lines;
  logic [4:0]  cfg_base;
  logic [14:0] cfg_tolerance;
  logic [15:0] cfg_threshold;
  logic [3:0]  tile;
  logic        next_half;
  logic [3:0]  next_tile;
  logic        issue_valid;
  logic [5:0]  issue_index;
  logic        issue_residual;
  logic        issue_next;
  logic [5:0]  issue_next_index;
  logic        tile_start;
  logic        shift_next;
  logic        tile_end;

  sdd_tile_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .band_start       (band_start),
    .band_half        (band_half),
    .band_index       (band_index),
    .frame_lines      (frame_lines),
    .frame_base_slot  (frame_base_slot),
    .tolerance        (tolerance),
    .det_threshold    (det_threshold),
    .abort            (abort),
    .idle             (idle),
    .band_done        (band_done),
    .cfg_half         (cfg_half),
    .cfg_band         (cfg_band),
    .cfg_lines        (cfg_lines),
    .cfg_base         (cfg_base),
    .cfg_tolerance    (cfg_tolerance),
    .cfg_threshold    (cfg_threshold),
    .tile             (tile),
    .next_half        (next_half),
    .next_tile        (next_tile),
    .issue_valid      (issue_valid),
    .issue_index      (issue_index),
    .issue_residual   (issue_residual),
    .issue_next       (issue_next),
    .issue_next_index (issue_next_index),
    .tile_start       (tile_start),
    .shift_next       (shift_next),
    .tile_end         (tile_end),
    .tile_cycles      (tile_cycles),
    .tile_done        (tile_done)
  );

  // ADDRESS GENERATOR
  logic signed [8:0] shift_x;
  logic signed [8:0] shift_y;
  logic              range_rd_slot;
  logic              read_valid;
  logic [5:0]        read_index;
  logic              read_residual;
  logic              read_row_parity0;
  logic              read_row_parity1;
  logic [1:0]        read_row_edge;
  logic              read_column_parity;
  logic              read_half0;
  logic              read_half1;

  sdd_address_generator u_address_generator (
    .clk                (clk),
    .rst_n              (rst_n),
    .abort              (abort),
    .cfg_band           (cfg_band),
    .cfg_lines          (cfg_lines),
    .cfg_base           (cfg_base),
    .tile               (tile),
    .next_half          (next_half),
    .next_tile          (next_tile),
    .issue_valid        (issue_valid),
    .issue_index        (issue_index),
    .issue_residual     (issue_residual),
    .issue_next         (issue_next),
    .issue_next_index   (issue_next_index),
    .shift_x            (shift_x),
    .shift_y            (shift_y),
    .model_rd_en        (model_rd_en),
    .model_rd_addr      (model_rd_addr),
    .range_phase        (range_phase),
    .range_rd_en        (range_rd_en),
    .range_rd_addr      (range_rd_addr),
    .range_rd_slot      (range_rd_slot),
    .read_valid         (read_valid),
    .read_index         (read_index),
    .read_residual      (read_residual),
    .read_row_parity0   (read_row_parity0),
    .read_row_parity1   (read_row_parity1),
    .read_row_edge      (read_row_edge),
    .read_column_parity (read_column_parity),
    .read_half0         (read_half0),
    .read_half1         (read_half1)
  );

  // INTERPOLATOR
  logic               sample_valid;
  logic [5:0]         sample_index;
  logic               sample_residual;
  logic [21:0]        sample_model;
  logic signed [15:0] sample_gx;
  logic signed [15:0] sample_gy;
  logic               sample_edge;
  logic [5:0]         plane_index;

  sdd_interpolator u_interpolator (
    .clk                (clk),
    .rst_n              (rst_n),
    .abort              (abort),
    .read_valid         (read_valid),
    .read_index         (read_index),
    .read_residual      (read_residual),
    .read_row_parity0   (read_row_parity0),
    .read_row_parity1   (read_row_parity1),
    .read_row_edge      (read_row_edge),
    .read_column_parity (read_column_parity),
    .read_half0         (read_half0),
    .read_half1         (read_half1),
    .model_rd_en        (model_rd_en),
    .model_rd_data      (model_rd_data),
    .shift_x            (shift_x),
    .shift_y            (shift_y),
    .sample_valid       (sample_valid),
    .sample_index       (sample_index),
    .sample_residual    (sample_residual),
    .sample_model       (sample_model),
    .sample_gx          (sample_gx),
    .sample_gy          (sample_gy),
    .sample_edge        (sample_edge),
    .plane_index        (plane_index)
  );

  // ERROR STAGE
  logic signed [23:0] offset;
  logic signed [19:0] tilt_x;
  logic signed [19:0] tilt_y;
  logic signed [15:0] gx_offset;
  logic signed [19:0] gx_tilt_x;
  logic signed [19:0] gx_tilt_y;
  logic signed [15:0] gy_offset;
  logic signed [19:0] gy_tilt_x;
  logic signed [19:0] gy_tilt_y;
  logic               error_valid;
  logic [5:0]         error_index;
  logic               error_residual;
  logic signed [15:0] error;
  logic signed [15:0] error_gpx;
  logic signed [15:0] error_gpy;
  logic signed [15:0] error_gx;
  logic signed [15:0] error_gy;
  logic signed [27:0] error_fine;
  logic [4:0]         error_centre_x;
  logic [4:0]         error_centre_y;

  sdd_error_stage u_error_stage (
    .clk             (clk),
    .rst_n           (rst_n),
    .abort           (abort),
    .sample_valid    (sample_valid),
    .sample_index    (sample_index),
    .sample_residual (sample_residual),
    .sample_model    (sample_model),
    .sample_gx       (sample_gx),
    .sample_gy       (sample_gy),
    .sample_edge     (sample_edge),
    .plane_index     (plane_index),
    .offset          (offset),
    .tilt_x          (tilt_x),
    .tilt_y          (tilt_y),
    .gx_offset       (gx_offset),
    .gx_tilt_x       (gx_tilt_x),
    .gx_tilt_y       (gx_tilt_y),
    .gy_offset       (gy_offset),
    .gy_tilt_x       (gy_tilt_x),
    .gy_tilt_y       (gy_tilt_y),
    .range_rd_en     (range_rd_en),
    .range_rd_slot   (range_rd_slot),
    .range_rd_data   (range_rd_data),
    .error_valid     (error_valid),
    .error_index     (error_index),
    .error_residual  (error_residual),
    .error           (error),
    .error_gpx       (error_gpx),
    .error_gpy       (error_gpy),
    .error_gx        (error_gx),
    .error_gy        (error_gy),
    .error_fine      (error_fine),
    .error_centre_x  (error_centre_x),
    .error_centre_y  (error_centre_y)
  );

  // ACCUMULATORS
  logic                sums_released;
  logic                solver_active;
  logic                plane_active;
  logic signed [17:0]  solver_x0;
  logic signed [17:0]  solver_y0;
  logic signed [17:0]  solver_x1;
  logic signed [17:0]  solver_y1;
  logic signed [15:0]  solver_x2;
  logic signed [15:0]  solver_y2;
  logic signed [15:0]  solver_x3;
  logic signed [15:0]  solver_y3;
  logic [3:0][37:0]    product_sum;
  logic [3:0][37:0]    product_carry;
  logic                sums_ready;
  logic signed [37:0]  sum_a;
  logic signed [37:0]  sum_b;
  logic signed [37:0]  sum_c;
  logic signed [37:0]  sum_u;
  logic signed [37:0]  sum_v;
  logic signed [21:0]  sum_e;
  logic signed [24:0]  sum_ex;
  logic signed [24:0]  sum_ey;
  logic signed [21:0]  sum_gx;
  logic signed [21:0]  sum_gy;
  logic signed [24:0]  sum_gxx;
  logic signed [24:0]  sum_gxy;
  logic signed [24:0]  sum_gyx;
  logic signed [24:0]  sum_gyy;

  sdd_accumulators u_accumulators (
    .clk            (clk),
    .rst_n          (rst_n),
    .abort          (abort),
    .tile_start     (tile_start),
    .sums_released  (sums_released),
    .error_valid    (error_valid),
    .error_index    (error_index),
    .error_residual (error_residual),
    .error          (error),
    .error_gpx      (error_gpx),
    .error_gpy      (error_gpy),
    .error_gx       (error_gx),
    .error_gy       (error_gy),
    .error_centre_x (error_centre_x),
    .error_centre_y (error_centre_y),
    .solver_active  (solver_active),
    .plane_active   (plane_active),
    .solver_x0      (solver_x0),
    .solver_y0      (solver_y0),
    .solver_x1      (solver_x1),
    .solver_y1      (solver_y1),
    .solver_x2      (solver_x2),
    .solver_y2      (solver_y2),
    .solver_x3      (solver_x3),
    .solver_y3      (solver_y3),
    .product_sum    (product_sum),
    .product_carry  (product_carry),
    .sums_ready     (sums_ready),
    .sum_a          (sum_a),
    .sum_b          (sum_b),
    .sum_c          (sum_c),
    .sum_u          (sum_u),
    .sum_v          (sum_v),
    .sum_e          (sum_e),
    .sum_ex         (sum_ex),
    .sum_ey         (sum_ey),
    .sum_gx         (sum_gx),
    .sum_gy         (sum_gy),
    .sum_gxx        (sum_gxx),
    .sum_gxy        (sum_gxy),
    .sum_gyx        (sum_gyx),
    .sum_gyy        (sum_gyy)
  );

  // SOLVER
  sdd_solver u_solver (
    .clk           (clk),
    .rst_n         (rst_n),
    .abort         (abort),
    .tile_start    (tile_start),
    .threshold     (cfg_threshold),
    .sums_ready    (sums_ready),
    .sums_released (sums_released),
    .sum_a         (sum_a),
    .sum_b         (sum_b),
    .sum_c         (sum_c),
    .sum_u         (sum_u),
    .sum_v         (sum_v),
    .sum_e         (sum_e),
    .sum_ex        (sum_ex),
    .sum_ey        (sum_ey),
    .sum_gx        (sum_gx),
    .sum_gy        (sum_gy),
    .sum_gxx       (sum_gxx),
    .sum_gxy       (sum_gxy),
    .sum_gyx       (sum_gyx),
    .sum_gyy       (sum_gyy),
    .solver_active (solver_active),
    .plane_active  (plane_active),
    .solver_x0     (solver_x0),
    .solver_y0     (solver_y0),
    .solver_x1     (solver_x1),
    .solver_y1     (solver_y1),
    .solver_x2     (solver_x2),
    .solver_y2     (solver_y2),
    .solver_x3     (solver_x3),
    .solver_y3     (solver_y3),
    .product_sum   (product_sum),
    .product_carry (product_carry),
    .shift_x       (shift_x),
    .shift_y       (shift_y),
    .shift_next    (shift_next),
    .singular      (singular),
    .offset        (offset),
    .tilt_x        (tilt_x),
    .tilt_y        (tilt_y),
    .gx_offset     (gx_offset),
    .gx_tilt_x     (gx_tilt_x),
    .gx_tilt_y     (gx_tilt_y),
    .gy_offset     (gy_offset),
    .gy_tilt_x     (gy_tilt_x),
    .gy_tilt_y     (gy_tilt_y)
  );

  // RESIDUAL STAGE
  sdd_residual_stage u_residual_stage (
    .clk            (clk),
    .rst_n          (rst_n),
    .abort          (abort),
    .cfg_half       (cfg_half),
    .tile           (tile),
    .tolerance      (cfg_tolerance),
    .error_valid    (error_valid),
    .error_index    (error_index),
    .error_residual (error_residual),
    .error_fine     (error_fine),
    .range_phase    (range_phase),
    .range_wr_en    (range_wr_en),
    .range_wr_addr  (range_wr_addr),
    .range_wr_data  (range_wr_data),
    .tile_end       (tile_end)
  );

`ifndef SYNTHESIS
  // HISTORY SINCE RESET
  // disable iff does not clear the $past history, and the gated clock can carry samples
  // from before a reset into the next band. Each rule below looks back only over
  // cycles counted here, so none sees across a reset.
  logic [4:0] history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= 5'd0;
    end else if (history != 5'd20) begin
      history <= history + 5'd1;
    end
  end

  // PORT RULES
  // The ring writer owns every model macro cycle that reads leave free, so no
  // macro may be read on more than 3 of any 8 consecutive cycles.
  for (genvar m = 0; m < 4; m++) begin : read_window
    read_rate: assert property (@(posedge clk) disable iff (!rst_n)
      model_rd_en[m] && history >= 5'd7 |->
        $countones({$past(model_rd_en[m], 1), $past(model_rd_en[m], 2),
                    $past(model_rd_en[m], 3), $past(model_rd_en[m], 4),
                    $past(model_rd_en[m], 5), $past(model_rd_en[m], 6),
                    $past(model_rd_en[m], 7)}) <= 2);
  end

  range_read_phase: assert property (@(posedge clk) disable iff (!rst_n)
    range_rd_en |-> range_phase == 2'd0);

  range_write_phase: assert property (@(posedge clk) disable iff (!rst_n)
    range_wr_en |-> range_phase == 2'd2);

  // TURNAROUND
  // A pass that is solved is followed within 20 cycles by the next pass's first
  // interpolated sample, unless the band was aborted in between.
  logic pass_first;
  logic pass_last;

  assign pass_first = sample_valid && sample_index == 6'd0;
  assign pass_last = sample_valid && sample_index == 6'd63 && !sample_residual;

  turnaround: assert property (@(posedge clk) disable iff (!rst_n)
    history == 5'd20 && $past(pass_last, 20) |->
      pass_first || $past(pass_first, 1) || $past(pass_first, 2) || $past(pass_first, 3)
      || $past(pass_first, 4) || $past(pass_first, 5) || $past(pass_first, 6)
      || $past(pass_first, 7) || $past(pass_first, 8) || $past(pass_first, 9)
      || $past(pass_first, 10) || $past(pass_first, 11) || $past(pass_first, 12)
      || $past(pass_first, 13) || $past(pass_first, 14) || $past(pass_first, 15)
      || $past(pass_first, 16) || $past(pass_first, 17) || $past(pass_first, 18)
      || $past(pass_first, 19) || abort || $past(abort, 1) || $past(abort, 2)
      || $past(abort, 3) || $past(abort, 4) || $past(abort, 5) || $past(abort, 6)
      || $past(abort, 7) || $past(abort, 8) || $past(abort, 9) || $past(abort, 10)
      || $past(abort, 11) || $past(abort, 12) || $past(abort, 13) || $past(abort, 14)
      || $past(abort, 15) || $past(abort, 16) || $past(abort, 17) || $past(abort, 18)
      || $past(abort, 19));
`endif

endmodule
