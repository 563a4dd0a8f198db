// Products and moments of a pass, summed over its 64 samples.
module sdd_accumulators (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                abort,
  input  logic                tile_start,
  input  logic                sums_released,   // the solve has read the sums for the last time

  // error sample
  input  logic                error_valid,
  input  logic [5:0]          error_index,
  input  logic                error_residual,
  input  logic signed [15:0]  error,
  input  logic signed [15:0]  error_gpx,
  input  logic signed [15:0]  error_gpy,
  input  logic signed [15:0]  error_gx,
  input  logic signed [15:0]  error_gy,
  input  logic [4:0]          error_centre_x,  // {one-hot shift 8, 4, 2; invert shifted; invert unit}
  input  logic [4:0]          error_centre_y,

  // multipliers lent to the solver between passes
  input  logic                solver_active,   // multipliers a and b
  input  logic                plane_active,    // multipliers c and u
  input  logic signed [17:0]  solver_x0,
  input  logic signed [17:0]  solver_y0,
  input  logic signed [17:0]  solver_x1,
  input  logic signed [17:0]  solver_y1,
  input  logic signed [15:0]  solver_x2,
  input  logic signed [15:0]  solver_y2,
  input  logic signed [15:0]  solver_x3,
  input  logic signed [15:0]  solver_y3,
  output logic [3:0][37:0]    product_sum,
  output logic [3:0][37:0]    product_carry,

  // sums
  output logic                sums_ready,
  output logic signed [37:0]  sum_a,     // gpx gpx
  output logic signed [37:0]  sum_b,     // gpx gpy
  output logic signed [37:0]  sum_c,     // gpy gpy
  output logic signed [37:0]  sum_u,     // gpx e
  output logic signed [37:0]  sum_v,     // gpy e
  output logic signed [21:0]  sum_e,
  output logic signed [24:0]  sum_ex,
  output logic signed [24:0]  sum_ey,
  output logic signed [21:0]  sum_gx,
  output logic signed [21:0]  sum_gy,
  output logic signed [24:0]  sum_gxx,
  output logic signed [24:0]  sum_gxy,
  output logic signed [24:0]  sum_gyx,
  output logic signed [24:0]  sum_gyy
);

  // v XC is (v << shift) + v, each term inverted as the centre code says,
  // with the +1 of each inversion as a carry. The terms are added to the
  // moment with their signs.
  function automatic logic signed [24:0] moment(input logic signed [24:0] total, input logic signed [15:0] value,
                                               input logic [4:0] centre);
    logic signed [24:0] wide;
    logic signed [24:0] shifted;

    wide = 25'(value);
    shifted = ({25{centre[4]}} & (wide <<< 3)) | ({25{centre[3]}} & (wide <<< 2)) | ({25{centre[2]}} & (wide <<< 1));
    return total + (shifted ^ {25{centre[1]}}) + (wide ^ {25{centre[0]}}) + 25'(centre[1]) + 25'(centre[0]);
  endfunction

  // The carry-save halves are compressed with the running sum and then added
  // once, at 38 bits, the full width of the sums, so their wrap-around cancels.
  function automatic logic [37:0] accumulate(input logic [37:0] total, input logic [37:0] sum,
                                             input logic [37:0] carry);
    logic [37:0] partial;
    logic [37:0] partial_carry;

    partial = total ^ sum ^ carry;
    partial_carry = ((total & sum) | (total & carry) | (sum & carry)) << 1;
    return partial + partial_carry;
  endfunction

  // CLEAR
  // Every sum is cleared at a tile's start and once the solve has read it for
  // the last time, well before the next pass's first sample, so that the
  // adders need no selection of a first sample.
  logic take;
  logic clear;

  assign take = error_valid && !error_residual;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= tile_start || sums_released;
    end
  end

  // MULTIPLIERS
  logic [4:0][37:0] sums;
  logic [4:0][37:0] carries;

  sdd_multiplier #(.WIDTH(18)) u_multiplier_a (
    .clk   (clk),
    .x     (solver_active ? solver_x0 : 18'(error_gpx)),
    .y     (solver_active ? solver_y0 : 18'(error_gpx)),
    .sum   (sums[0]),
    .carry (carries[0])
  );

  sdd_multiplier #(.WIDTH(18)) u_multiplier_b (
    .clk   (clk),
    .x     (solver_active ? solver_x1 : 18'(error_gpx)),
    .y     (solver_active ? solver_y1 : 18'(error_gpy)),
    .sum   (sums[1]),
    .carry (carries[1])
  );

  sdd_multiplier #(.WIDTH(16)) u_multiplier_c (
    .clk   (clk),
    .x     (plane_active ? solver_x2 : error_gpy),
    .y     (plane_active ? solver_y2 : error_gpy),
    .sum   (sums[2]),
    .carry (carries[2])
  );

  sdd_multiplier #(.WIDTH(16)) u_multiplier_u (
    .clk   (clk),
    .x     (plane_active ? solver_x3 : error_gpx),
    .y     (plane_active ? solver_y3 : error),
    .sum   (sums[3]),
    .carry (carries[3])
  );

  sdd_multiplier #(.WIDTH(16)) u_multiplier_v (
    .clk   (clk),
    .x     (error_gpy),
    .y     (error),
    .sum   (sums[4]),
    .carry (carries[4])
  );

  assign product_sum = sums[3:0];
  assign product_carry = carries[3:0];

  // MOMENTS
  always_ff @(posedge clk) begin
    if (clear) begin
      sum_e <= '0;
      sum_ex <= '0;
      sum_ey <= '0;
      sum_gx <= '0;
      sum_gy <= '0;
      sum_gxx <= '0;
      sum_gxy <= '0;
      sum_gyx <= '0;
      sum_gyy <= '0;
    end else if (take) begin
      sum_e <= sum_e + 22'(error);
      sum_ex <= moment(sum_ex, error, error_centre_x);
      sum_ey <= moment(sum_ey, error, error_centre_y);
      sum_gx <= sum_gx + 22'(error_gx);
      sum_gy <= sum_gy + 22'(error_gy);
      sum_gxx <= moment(sum_gxx, error_gx, error_centre_x);
      sum_gxy <= moment(sum_gxy, error_gx, error_centre_y);
      sum_gyx <= moment(sum_gyx, error_gy, error_centre_x);
      sum_gyy <= moment(sum_gyy, error_gy, error_centre_y);
    end
  end

  // PRODUCT SUMS
  logic product_take;
  logic product_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_take <= 1'b0;
      sums_ready <= 1'b0;
    end else begin
      product_take <= take && !abort;
      sums_ready <= product_take && product_last && !abort;
    end
  end

  always_ff @(posedge clk) begin
    product_last <= error_index == 6'd63;
    if (clear) begin
      sum_a <= '0;
      sum_b <= '0;
      sum_c <= '0;
      sum_u <= '0;
      sum_v <= '0;
    end else if (product_take) begin
      sum_a <= accumulate(sum_a, sums[0], carries[0]);
      sum_b <= accumulate(sum_b, sums[1], carries[1]);
      sum_c <= accumulate(sum_c, sums[2], carries[2]);
      sum_u <= accumulate(sum_u, sums[3], carries[3]);
      sum_v <= accumulate(sum_v, sums[4], carries[4]);
    end
  end

endmodule
