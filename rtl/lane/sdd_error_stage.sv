// Error of each sample against its range height, and the gradients net of their plane.
module sdd_error_stage (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                abort,

  // interpolated sample
  input  logic                sample_valid,
  input  logic [5:0]          sample_index,
  input  logic                sample_residual,
  input  logic [21:0]         sample_model,
  input  logic signed [15:0]  sample_gx,
  input  logic signed [15:0]  sample_gy,
  input  logic                sample_edge,     // out of the shift sums
  input  logic [5:0]          plane_index,     // sample two cycles ahead of sample_index

  // plane and gradient plane
  input  logic signed [23:0]  offset,
  input  logic signed [19:0]  tilt_x,
  input  logic signed [19:0]  tilt_y,
  input  logic signed [15:0]  gx_offset,
  input  logic signed [19:0]  gx_tilt_x,
  input  logic signed [19:0]  gx_tilt_y,
  input  logic signed [15:0]  gy_offset,
  input  logic signed [19:0]  gy_tilt_x,
  input  logic signed [19:0]  gy_tilt_y,

  // range words
  input  logic                range_rd_en,
  input  logic                range_rd_slot,
  input  logic [63:0]         range_rd_data,

  // error sample
  output logic                error_valid,
  output logic [5:0]          error_index,
  output logic                error_residual,
  output logic signed [15:0]  error,       // e, 1/4 LSB
  output logic signed [15:0]  error_gpx,
  output logic signed [15:0]  error_gpy,
  output logic signed [15:0]  error_gx,
  output logic signed [15:0]  error_gy,
  output logic signed [27:0]  error_fine,  // E64, 1/64 LSB
  output logic [4:0]          error_centre_x,  // XC of the sample, coded as below
  output logic [4:0]          error_centre_y
);

  // v XC for XC = 2 index - 7 is formed as two signed terms, (v << shift) and
  // v, so that a plane is one carry-save sum. The index is decoded a stage
  // early: which shift, and which of the two terms are inverted, each
  // inversion taking its +1 as a carry.
  typedef struct packed {
    logic [2:0] shift;        // one-hot: 8, 4, 2
    logic       invert_shifted;
    logic       invert_unit;
  } centre_t;                 // also the layout of error_centre_x and error_centre_y

  function automatic centre_t decode(input logic [2:0] index);
    centre_t code;
    logic    outer;

    outer = index == 3'd0 || index == 3'd7;
    code.shift = {outer, index == 3'd1 || index == 3'd6, index == 3'd2 || index == 3'd5};
    code.invert_shifted = !index[2];
    code.invert_unit = !index[2] ^ outer;
    return code;
  endfunction

  function automatic logic signed [25:0] centre_plane(input logic signed [19:0] along_x, input logic signed [19:0] along_y,
                                                      input centre_t code_x, input centre_t code_y);
    logic signed [25:0] wide_x;
    logic signed [25:0] wide_y;
    logic signed [25:0] shifted_x;
    logic signed [25:0] shifted_y;

    wide_x = 26'(along_x);
    wide_y = 26'(along_y);
    shifted_x = ({26{code_x.shift[2]}} & (wide_x <<< 3)) | ({26{code_x.shift[1]}} & (wide_x <<< 2))
                | ({26{code_x.shift[0]}} & (wide_x <<< 1));
    shifted_y = ({26{code_y.shift[2]}} & (wide_y <<< 3)) | ({26{code_y.shift[1]}} & (wide_y <<< 2))
                | ({26{code_y.shift[0]}} & (wide_y <<< 1));
    return (shifted_x ^ {26{code_x.invert_shifted}}) + (wide_x ^ {26{code_x.invert_unit}})
           + (shifted_y ^ {26{code_y.invert_shifted}}) + (wide_y ^ {26{code_y.invert_unit}})
           + 26'(code_x.invert_shifted) + 26'(code_x.invert_unit)
           + 26'(code_y.invert_shifted) + 26'(code_y.invert_unit);
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [27:0] value);
    if (value > 28'sd32767) return 16'sd32767;
    if (value < -28'sd32768) return -16'sd32768;
    return value[15:0];
  endfunction

  // RANGE WORDS
  logic [1:0]      load;
  logic [1:0]      load_slot;
  logic [63:0]     heights [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= '0;
    end else begin
      load <= {load[0], range_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    load_slot <= {load_slot[0], range_rd_slot};
    if (load[1]) heights[load_slot[1]] <= range_rd_data;
  end

  // PLANES
  // Evaluated one stage ahead, beside the second lerp. The gradient offsets
  // are taken in at 16 times their weight, so that one shift of the sum
  // removes them too. The sample's height is picked here as well, so that
  // the error stage starts from registers.
  centre_t            code_x;
  centre_t            code_y;
  logic [2:0]         height_index;
  logic [63:0]        height_word;
  logic [15:0]        height;
  logic signed [25:0] plane;
  logic signed [23:0] gx_plane;
  logic signed [23:0] gy_plane;

  always_ff @(posedge clk) begin
    code_x <= decode(plane_index[2:0]);
    code_y <= decode(plane_index[5:3]);
    height_index <= plane_index[2:0];
  end

  // The first sample of a word can meet its word in the read data register,
  // a cycle before the word is kept.
  assign height_word = (load[1] && load_slot[1] == height_index[2]) ? range_rd_data : heights[height_index[2]];

  always_ff @(posedge clk) begin
    height <= height_word[{height_index[1:0], 4'd0} +: 16];
    plane <= 26'(offset) + centre_plane(tilt_x, tilt_y, code_x, code_y);
    gx_plane <= (24'(gx_offset) <<< 4) + 24'(centre_plane(gx_tilt_x, gx_tilt_y, code_x, code_y));
    gy_plane <= (24'(gy_offset) <<< 4) + 24'(centre_plane(gy_tilt_x, gy_tilt_y, code_x, code_y));
  end

  // ERROR
  // 64 h - model - plane in one carry-save step. The +2 that completes the two
  // negations sits in the low bits of 64 h, which are zero.
  logic [27:0]        height_term;
  logic [27:0]        model_term;
  logic [27:0]        plane_term;
  logic [27:0]        partial;
  logic [27:0]        partial_carry;
  logic signed [27:0] fine;

  assign height_term   = {6'd0, height, 6'd2};
  assign model_term    = ~{6'd0, sample_model};
  assign plane_term    = ~28'(plane);
  assign partial       = height_term ^ model_term ^ plane_term;
  assign partial_carry = ((height_term & model_term) | (height_term & plane_term) | (model_term & plane_term)) << 1;
  assign fine          = signed'(partial + partial_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= sample_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    error_index <= sample_index;
    error_residual <= sample_residual;
    error_fine <= fine;
    error <= saturate16(fine >>> 4);
    error_gpx <= sample_edge ? 16'sd0 : saturate16(28'(sample_gx) - 28'(gx_plane >>> 4));
    error_gpy <= sample_edge ? 16'sd0 : saturate16(28'(sample_gy) - 28'(gy_plane >>> 4));
    error_gx <= sample_gx;
    error_gy <= sample_gy;
    error_centre_x <= decode(sample_index[2:0]);
    error_centre_y <= decode(sample_index[5:3]);
  end

endmodule
