// Products and moments of a pass, summed over its 64 samples.
module sdd_accumulators (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                abort,
  input  logic                tile_start,
  input  logic                sums_released,   // the solve has read the sums for the last time
  input  logic                first_pass,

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
  output logic [5:0][37:0]    product_sum,
  output logic [5:0][37:0]    product_carry,
  output logic [4:0]          plane_shift_u,   // shifts of the first pass's plane products
  output logic [4:0]          plane_shift_v,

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

  // FIRST-PASS PLANE PRODUCTS
  // In the cycle after the first pass's last sample the multipliers take the
  // moments, each group brought into 18 bits by a shift of 0, 4 or 8, so that
  // the solve can take U and V net of the part's offset and tilt without a
  // turnaround cycle.
  function automatic logic fits(input logic signed [24:0] value, input int high);
    logic [24:0] bits;
    bits = value ^ {25{value[24]}};
    return (bits >> high) == '0;
  endfunction

  function automatic logic [1:0] coarse_shift(input logic signed [24:0] first, input logic signed [24:0] second,
                                              input logic signed [24:0] third);
    if (fits(first, 17) && fits(second, 17) && fits(third, 17)) return 2'd0;
    if (fits(first, 21) && fits(second, 21) && fits(third, 21)) return 2'd1;
    return 2'd2;
  endfunction

  function automatic logic signed [17:0] coarse(input logic signed [24:0] value, input logic [1:0] amount);
    case (amount)
      2'd0:    return value[17:0];
      2'd1:    return value[21:4];
      default: return {value[24], value[24:8]};
    endcase
  endfunction

  logic               correcting;
  logic [1:0]         shift_e;
  logic [1:0]         shift_gx;
  logic [1:0]         shift_gy;
  logic signed [17:0] moment_e;
  logic signed [17:0] moment_ex;
  logic signed [17:0] moment_ey;
  logic signed [17:0] moment_gx;
  logic signed [17:0] moment_gxx;
  logic signed [17:0] moment_gxy;
  logic signed [17:0] moment_gy;
  logic signed [17:0] moment_gyx;
  logic signed [17:0] moment_gyy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correcting <= 1'b0;
    end else begin
      correcting <= take && !abort && first_pass && error_index == 6'd63;
    end
  end

  assign shift_e  = coarse_shift(25'(sum_e), sum_ex, sum_ey);
  assign shift_gx = coarse_shift(25'(sum_gx), sum_gxx, sum_gxy);
  assign shift_gy = coarse_shift(25'(sum_gy), sum_gyx, sum_gyy);

  assign moment_e   = coarse(25'(sum_e), shift_e);
  assign moment_ex  = coarse(sum_ex, shift_e);
  assign moment_ey  = coarse(sum_ey, shift_e);
  assign moment_gx  = coarse(25'(sum_gx), shift_gx);
  assign moment_gxx = coarse(sum_gxx, shift_gx);
  assign moment_gxy = coarse(sum_gxy, shift_gx);
  assign moment_gy  = coarse(25'(sum_gy), shift_gy);
  assign moment_gyx = coarse(sum_gyx, shift_gy);
  assign moment_gyy = coarse(sum_gyy, shift_gy);

  // The products are read a cycle later, with the moments unchanged.
  always_ff @(posedge clk) begin
    if (correcting) begin
      plane_shift_u <= 5'({shift_gx, 2'b00}) + 5'({shift_e, 2'b00});
      plane_shift_v <= 5'({shift_gy, 2'b00}) + 5'({shift_e, 2'b00});
    end
  end

  // MULTIPLIERS
  logic [5:0][37:0] sums;
  logic [5:0][37:0] carries;

  sdd_multiplier #(.WIDTH(18)) u_multiplier_a (
    .clk   (clk),
    .x     (solver_active ? solver_x0 : correcting ? moment_gx : 18'(error_gpx)),
    .y     (solver_active ? solver_y0 : correcting ? moment_e : 18'(error_gpx)),
    .sum   (sums[0]),
    .carry (carries[0])
  );

  sdd_multiplier #(.WIDTH(18)) u_multiplier_b (
    .clk   (clk),
    .x     (solver_active ? solver_x1 : correcting ? moment_gy : 18'(error_gpx)),
    .y     (solver_active ? solver_y1 : correcting ? moment_e : 18'(error_gpy)),
    .sum   (sums[1]),
    .carry (carries[1])
  );

  sdd_multiplier #(.WIDTH(18)) u_multiplier_c (
    .clk   (clk),
    .x     (plane_active ? 18'(solver_x2) : correcting ? moment_gxx : 18'(error_gpy)),
    .y     (plane_active ? 18'(solver_y2) : correcting ? moment_ex : 18'(error_gpy)),
    .sum   (sums[2]),
    .carry (carries[2])
  );

  sdd_multiplier #(.WIDTH(18)) u_multiplier_u (
    .clk   (clk),
    .x     (plane_active ? 18'(solver_x3) : correcting ? moment_gxy : 18'(error_gpx)),
    .y     (plane_active ? 18'(solver_y3) : correcting ? moment_ey : 18'(error)),
    .sum   (sums[3]),
    .carry (carries[3])
  );

  sdd_multiplier #(.WIDTH(18)) u_multiplier_v (
    .clk   (clk),
    .x     (correcting ? moment_gyx : 18'(error_gpy)),
    .y     (correcting ? moment_ex : 18'(error)),
    .sum   (sums[4]),
    .carry (carries[4])
  );

  sdd_multiplier #(.WIDTH(18)) u_multiplier_w (
    .clk   (clk),
    .x     ({18{correcting}} & moment_gyy),
    .y     ({18{correcting}} & moment_ey),
    .sum   (sums[5]),
    .carry (carries[5])
  );

  assign product_sum = sums;
  assign product_carry = carries;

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
