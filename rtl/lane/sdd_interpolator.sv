// Bilinear model sample and its gradients at the fractional shift.
module sdd_interpolator (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                abort,

  // sample at the macro pins
  input  logic                read_valid,
  input  logic [5:0]          read_index,
  input  logic                read_residual,
  input  logic                read_row_parity0,
  input  logic                read_row_parity1,
  input  logic [1:0]          read_row_edge,   // {last row, above the frame}
  input  logic                read_column_parity,
  input  logic                read_half0,
  input  logic                read_half1,
  input  logic [3:0]          model_rd_en,
  input  logic [3:0][31:0]    model_rd_data,
  input  logic signed [8:0]   shift_x,
  input  logic signed [8:0]   shift_y,

  // interpolated sample
  output logic                sample_valid,
  output logic [5:0]          sample_index,
  output logic                sample_residual,
  output logic [21:0]         sample_model,   // I >> 6, in 1/64 LSB
  output logic signed [15:0]  sample_gx,
  output logic signed [15:0]  sample_gy,
  output logic                sample_edge,     // rows clamped at the frame's edge
  output logic [5:0]          plane_index     // sample two cycles ahead of sample_index
);

  logic [5:0] fraction_x;
  logic [5:0] fraction_y;

  assign fraction_x = shift_x[5:0];
  assign fraction_y = shift_y[5:0];

  // READ LATENCY
  logic [1:0] wait_valid;
  logic [5:0] wait_index [2];
  logic [1:0] wait_residual;
  logic [1:0] wait_parity0;
  logic [1:0] wait_parity1;
  logic [1:0] wait_edge [2];
  logic [1:0] wait_column;
  logic [1:0] wait_half0;
  logic [1:0] wait_half1;
  logic [3:0] wait_load [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= '0;
      wait_load[0] <= '0;
      wait_load[1] <= '0;
    end else begin
      wait_valid <= abort ? 2'b00 : {wait_valid[0], read_valid};
      wait_load[0] <= model_rd_en;
      wait_load[1] <= wait_load[0];
    end
  end

  always_ff @(posedge clk) begin
    wait_index[0] <= read_index;
    wait_index[1] <= wait_index[0];
    wait_residual <= {wait_residual[0], read_residual};
    wait_parity0 <= {wait_parity0[0], read_row_parity0};
    wait_parity1 <= {wait_parity1[0], read_row_parity1};
    wait_edge[0] <= read_row_edge;
    wait_edge[1] <= wait_edge[0];
    wait_column <= {wait_column[0], read_column_parity};
    wait_half0 <= {wait_half0[0], read_half0};
    wait_half1 <= {wait_half1[0], read_half1};
  end

  // WORD SELECT
  // A word read for this sample is taken straight from the read data, which the
  // macro wrapper has registered, and kept for the samples after it.
  logic [3:0][31:0] words;
  logic [3:0][31:0] current;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (wait_load[1][m]) words[m] <= model_rd_data[m];
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) current[m] = wait_load[1][m] ? model_rd_data[m] : words[m];
  end

  function automatic logic [15:0] pick(input logic [3:0][31:0] source, input logic row_parity,
                                       input logic column_parity, input logic half);
    logic [31:0] word;
    word = source[{row_parity, column_parity}];
    return half ? word[31:16] : word[15:0];
  endfunction

  logic [15:0] m00;
  logic [15:0] m10;
  logic [15:0] m01;
  logic [15:0] m11;

  assign m00 = pick(current, wait_parity0[1], wait_column[1], wait_half0[1]);
  assign m10 = pick(current, wait_parity0[1], !wait_column[1], wait_half1[1]);
  assign m01 = pick(current, wait_parity1[1], wait_column[1], wait_half0[1]);
  assign m11 = pick(current, wait_parity1[1], !wait_column[1], wait_half1[1]);

  // DIFFERENCES
  logic [1:0]         valid;
  logic [5:0]         index [2];
  logic [1:0]         residual;
  logic [1:0]         edge_first;   // {last row, above the frame}
  logic [1:0]         edge_second;
  logic [15:0]        corner;
  logic signed [16:0] across;       // m10 - m00
  logic signed [16:0] down;         // m01 - m00
  logic signed [17:0] twist;        // m11 - m01 - m10 + m00

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= abort ? 2'b00 : {valid[0], wait_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    index[0] <= wait_index[1];
    index[1] <= index[0];
    residual <= {residual[0], wait_residual[1]};
    edge_first <= wait_edge[1];
    edge_second <= edge_first;
    corner <= m00;
    across <= 17'(m10) - 17'(m00);
    down <= 17'(m01) - 17'(m00);
    twist <= 18'(m11) - 18'(m01) - 18'(m10) + 18'(m00);
  end

  // ROW WEIGHT
  // At the frame's edge the lower row weighs 64 below the frame and 0 above it.
  function automatic logic [6:0] row_weight(input logic [1:0] edge_rows, input logic [5:0] fraction);
    if (edge_rows[1]) return 7'd64;
    if (edge_rows[0]) return 7'd0;
    return {1'b0, fraction};
  endfunction

  logic [6:0] weight_first;
  logic [6:0] weight_second;

  assign weight_first = row_weight(edge_first, fraction_y);
  assign weight_second = row_weight(edge_second, fraction_y);

  // FIRST LERP
  logic [21:0]        row_top;      // 64 m00 + across fx
  logic signed [23:0] column_slope; // gy numerator, 64 down + twist fx
  logic signed [23:0] row_slope;    // gx numerator, 64 across + twist fy

  always_ff @(posedge clk) begin
    row_top <= 22'({corner, 6'd0} + 23'(across * signed'({1'b0, fraction_x})));
    column_slope <= (24'(down) <<< 6) + 24'(twist * signed'({1'b0, fraction_x}));
    row_slope <= (24'(across) <<< 6) + 24'(twist * signed'({1'b0, weight_first}));
  end

  // SECOND LERP
  function automatic logic signed [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) return 16'sd32767;
    if (value < -20'sd32768) return -16'sd32768;
    return value[15:0];
  endfunction

  // The top row enters at 64 times its weight, so that the product and the
  // row form one sum before the shift, which floors the product the same way.
  logic signed [29:0] vertical;
  logic signed [30:0] lerp;

  assign plane_index = index[0];

  assign vertical = column_slope * signed'({1'b0, weight_second});
  assign lerp     = 31'(signed'({2'b00, row_top, 6'd0})) + 31'(vertical);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= valid[1] && !abort;
    end
  end

  always_ff @(posedge clk) begin
    sample_index <= index[1];
    sample_residual <= residual[1];
    sample_model <= 22'(lerp >>> 6);
    sample_gx <= saturate16(row_slope[23:4]);
    // The vertical gradient at the edge is known on the inner side only, so
    // half of it is taken.
    sample_gy <= saturate16(|edge_second ? 20'(column_slope >>> 5) : column_slope[23:4]);
    sample_edge <= |edge_second;
  end

endmodule
