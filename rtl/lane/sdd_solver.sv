// Solves the 2x2 normal equations of a pass for the shift increment and updates shift and plane.
module sdd_solver (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                abort,
  input  logic                tile_start,
  input  logic [15:0]         threshold,

  // sums of the pass
  input  logic                sums_ready,
  output logic                sums_released,   // the sums are read for the last time
  input  logic signed [37:0]  sum_a,
  input  logic signed [37:0]  sum_b,
  input  logic signed [37:0]  sum_c,
  input  logic signed [37:0]  sum_u,
  input  logic signed [37:0]  sum_v,
  input  logic signed [21:0]  sum_e,
  input  logic signed [24:0]  sum_ex,
  input  logic signed [24:0]  sum_ey,
  input  logic signed [21:0]  sum_gx,
  input  logic signed [21:0]  sum_gy,
  input  logic signed [24:0]  sum_gxx,
  input  logic signed [24:0]  sum_gxy,
  input  logic signed [24:0]  sum_gyx,
  input  logic signed [24:0]  sum_gyy,

  // shared multipliers
  output logic                solver_active,   // multipliers a and b take the solver's operands
  output logic                plane_active,    // multipliers c and u as well
  output logic signed [17:0]  solver_x0,
  output logic signed [17:0]  solver_y0,
  output logic signed [17:0]  solver_x1,
  output logic signed [17:0]  solver_y1,
  output logic signed [15:0]  solver_x2,
  output logic signed [15:0]  solver_y2,
  output logic signed [15:0]  solver_x3,
  output logic signed [15:0]  solver_y3,
  input  logic [3:0][37:0]    product_sum,
  input  logic [3:0][37:0]    product_carry,

  // shift and plane
  output logic signed [8:0]   shift_x,
  output logic signed [8:0]   shift_y,
  output logic                shift_next,
  output logic                singular,
  output logic signed [23:0]  offset,
  output logic signed [19:0]  tilt_x,
  output logic signed [19:0]  tilt_y,
  output logic signed [15:0]  gx_offset,
  output logic signed [19:0]  gx_tilt_x,
  output logic signed [19:0]  gx_tilt_y,
  output logic signed [15:0]  gy_offset,
  output logic signed [19:0]  gy_tilt_x,
  output logic signed [19:0]  gy_tilt_y
);

  // SCHEDULE
  // step[n] is n + 1 cycles after the sums are valid, which is when their
  // lengths are taken:
  //   0 a, b, c                  1 u, v; ac, bb            2 det; cu, bv
  //   3 det normalised; nx; av, bu                         4 table; ny; nx length
  //   5 wT; ny length; nx short  6 R; ny short; amounts    7 nx R, ny R
  //   8 increments               9 new shift               10 to 12 plane products
  //   11 to 14 plane
  // The multiplier operands are registered, so each is loaded in the step
  // before its product.
  logic [14:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= abort ? '0 : {step[13:0], sums_ready};
    end
  end

  assign shift_next = step[9];
  assign sums_released = step[13];

  // The multipliers take the solver's operands in steps 1 to 12, the third and
  // fourth only in step 2 and steps 10 to 12. Both selects are registered from the step
  // of the cycle before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_active <= 1'b0;
      plane_active  <= 1'b0;
    end else begin
      solver_active <= !abort && (sums_ready || |step[11:0]);
      plane_active  <= !abort && (step[1] || |step[11:9]);
    end
  end

  // A value with the same length as |value|, without a negation: the one's
  // complement, lengthened by a bit when |value| is a power of two.
  function automatic logic [38:0] magnitude(input logic signed [37:0] value);
    logic [37:0] size;
    size = value < 0 ? ~value : value;
    if (value < 0 && ((size >> 1) & ~size) == '0) return {size, 1'b1};
    return {1'b0, size};
  endfunction

  // max(0, bitlen - 17) from the position of the highest one
  function automatic logic [4:0] excess(input logic [5:0] position);
    return position >= 6'd17 ? 5'(position - 6'd16) : 5'd0;
  endfunction

  // NORMALISE THE SUMS
  // The lengths are taken first and the shifts follow a cycle later, a, b and
  // c before u and v, so that two of the three shifters serve u and v.
  logic [5:0]         matrix_position;
  logic [5:0]         vector_position;
  logic [4:0]         matrix_shift;    // s
  logic [4:0]         vector_shift;    // t
  logic signed [17:0] shifted0;
  logic signed [17:0] shifted1;
  logic signed [17:0] shifted2;
  logic signed [17:0] a;
  logic signed [17:0] b;
  logic signed [17:0] c;
  logic signed [17:0] u;
  logic signed [17:0] v;

  sdd_leading_one #(.WIDTH(39)) u_matrix_length (
    .value    (39'(sum_a) | magnitude(sum_b) | 39'(sum_c)),
    .position (matrix_position)
  );

  sdd_leading_one #(.WIDTH(39)) u_vector_length (
    .value    (magnitude(sum_u) | magnitude(sum_v)),
    .position (vector_position)
  );

  always_ff @(posedge clk) begin
    if (sums_ready) begin
      matrix_shift <= excess(matrix_position);
      vector_shift <= excess(vector_position);
    end
  end

  assign shifted0 = step[0] ? 18'(sum_a >>> matrix_shift) : 18'(sum_u >>> vector_shift);
  assign shifted1 = step[0] ? 18'(sum_b >>> matrix_shift) : 18'(sum_v >>> vector_shift);
  assign shifted2 = 18'(sum_c >>> matrix_shift);

  always_ff @(posedge clk) begin
    if (step[0]) begin
      a <= shifted0;
      b <= shifted1;
      c <= shifted2;
    end
    if (step[1]) begin
      u <= shifted0;
      v <= shifted1;
    end
  end

  // DETERMINANT AND NUMERATORS
  // One subtractor forms det, nx and ny in turn, from the two carry-save
  // products in two carry-save steps and one add. The +2 that completes the
  // negations sits in the free low bits of the two carry vectors.
  logic [35:0]        minuend_sum;
  logic [35:0]        minuend_carry;
  logic [35:0]        subtrahend_sum;
  logic [35:0]        subtrahend_carry;
  logic [35:0]        first_sum;
  logic [35:0]        first_carry;
  logic [35:0]        second_sum;
  logic [35:0]        second_carry;
  logic signed [35:0] difference;
  logic signed [35:0] det;
  logic signed [35:0] numerator;            // nx, then ny
  logic signed [35:0] numerator_held;       // the same a cycle later

  assign minuend_sum      = 36'(product_sum[0]);
  assign minuend_carry    = 36'(product_carry[0]);
  assign subtrahend_sum   = ~36'(product_sum[1]);
  assign subtrahend_carry = ~36'(product_carry[1]);
  assign first_sum        = minuend_sum ^ minuend_carry ^ subtrahend_sum;
  assign first_carry      = {((minuend_sum[34:0] & minuend_carry[34:0]) | (minuend_sum[34:0] & subtrahend_sum[34:0])
                              | (minuend_carry[34:0] & subtrahend_sum[34:0])), 1'b1};
  assign second_sum       = first_sum ^ first_carry ^ subtrahend_carry;
  assign second_carry     = {((first_sum[34:0] & first_carry[34:0]) | (first_sum[34:0] & subtrahend_carry[34:0])
                              | (first_carry[34:0] & subtrahend_carry[34:0])), 1'b1};
  assign difference       = signed'(second_sum + second_carry);

  always_ff @(posedge clk) begin
    if (step[2]) det <= difference;
    if (step[3] || step[4]) numerator <= difference;
    numerator_held <= numerator;
  end

  // RECIPROCAL
  // A singular pass takes the reciprocal of the trace a + c in place of det,
  // and u and v as its numerators.
  logic [17:0] trace;
  logic        det_singular;
  logic [5:0]  exponent;
  logic [16:0] remainder;
  logic [16:0] table_value;
  logic [16:0] reciprocal;

  assign trace = 18'(a) + 18'(c);

  sdd_reciprocal u_reciprocal (
    .clk           (clk),
    .normalise     (step[3]),
    .det           (det),
    .trace         (trace),
    .threshold     (threshold),
    .product_sum   (product_sum[0]),
    .product_carry (product_carry[0]),
    .square_sum    (product_sum[2]),
    .square_carry  (product_carry[2]),
    .singular      (det_singular),
    .exponent      (exponent),
    .remainder     (remainder),
    .table_value   (table_value),
    .reciprocal    (reciprocal)
  );

  // NORMALISE THE NUMERATORS
  // One length unit and one shifter serve nx and then ny, which pass through
  // them in a two-register queue. The short numerators go straight into the
  // multiplier operands, nx in step 5 and ny in step 6.
  logic [5:0]         numerator_position;
  logic [4:0]         numerator_shift;
  logic [4:0]         held_shift;
  logic signed [17:0] numerator_short;
  logic [4:0]         numerator_x_shift;
  logic [4:0]         numerator_y_shift;

  sdd_leading_one #(.WIDTH(39)) u_numerator_length (
    .value    (magnitude(38'(numerator))),
    .position (numerator_position)
  );

  assign numerator_shift = excess(numerator_position);

  assign numerator_short = 18'(numerator_held >>> held_shift);

  always_ff @(posedge clk) begin
    held_shift <= numerator_shift;
    if (step[4]) numerator_x_shift <= numerator_shift;
    if (step[5]) numerator_y_shift <= numerator_shift;
  end

  // DENORMALISE
  // The increment is floor(nm R / 2^z + 1/2). u and v need no normalising. It is taken as
  // ((nm R 2^11) >>> (z + 10) + 1) >>> 1 with z + 10 clamped to 0..46, so that
  // one right shift covers both signs of z.
  function automatic logic [5:0] shift_range(input logic signed [8:0] scale);
    if (scale < 0) return 6'd0;
    if (scale > 9'sd46) return 6'd46;
    return 6'(scale);
  endfunction

  logic [5:0] amount_x;
  logic [5:0] amount_y;

  always_ff @(posedge clk) begin
    if (step[6]) begin
      amount_x <= shift_range(9'sd20 + 9'(exponent) + 9'(matrix_shift) - 9'(vector_shift)
                              - (det_singular ? 9'sd0 : 9'(numerator_x_shift)));
      amount_y <= shift_range(9'sd20 + 9'(exponent) + 9'(matrix_shift) - 9'(vector_shift)
                              - (det_singular ? 9'sd0 : 9'(numerator_y_shift)));
    end
  end

  // The floor is formed at 11 bits and rounded. It overflows when the
  // product's one's complement magnitude has a one at bit max(amount, 1) - 1 or
  // above, or for any negative product when the amount is 0. The mask of those
  // bits depends on the amount alone, so it is ready before the product. Only
  // the rounding of 511.5 and above then leaves the range.
  function automatic logic signed [9:0] increment(input logic signed [35:0] product, input logic [5:0] amount);
    logic [35:0]        size;
    logic [35:0]        mask;
    logic               overflow;
    logic signed [46:0] shifted;
    logic signed [11:0] rounded;

    size = product[35] ? ~product : product;
    for (int i = 0; i < 36; i++) mask[i] = i + 1 >= int'(amount);
    overflow = |(size & mask) || (product[35] && amount == 6'd0);
    shifted = (47'(product) <<< 11) >>> amount;
    rounded = (12'($signed(shifted[10:0])) + 12'sd1) >>> 1;
    if (overflow) return product[35] ? -10'sd512 : 10'sd511;
    if (rounded == 12'sd512) return 10'sd511;
    return rounded[9:0];
  endfunction

  logic signed [35:0] resolved_x;
  logic signed [35:0] resolved_y;
  logic signed [9:0]  increment_x;
  logic signed [9:0]  increment_y;

  assign resolved_x = 36'(product_sum[0]) + 36'(product_carry[0]);
  assign resolved_y = 36'(product_sum[1]) + 36'(product_carry[1]);

  // The first pass's sums still hold the part's offset and tilt, so its
  // increment is dropped. Its singular test still counts.
  logic first_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pass <= 1'b1;
    end else if (tile_start) begin
      first_pass <= 1'b1;
    end else if (step[9]) begin
      first_pass <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step[8]) begin
      increment_x <= first_pass ? 10'sd0 : increment(resolved_x, amount_x);
      increment_y <= first_pass ? 10'sd0 : increment(resolved_y, amount_y);
    end
  end

  // NEW SHIFT
  // The applied increment is chosen between the increment and the distances
  // to the clamp limits, which do not wait for the increment.
  function automatic logic signed [8:0] clamp_shift(input logic signed [10:0] value);
    if (value > 11'sd255) return 9'sd255;
    if (value < -11'sd256) return -9'sd256;
    return value[8:0];
  endfunction

  function automatic logic signed [9:0] applied(input logic signed [8:0] shift, input logic signed [9:0] step_size);
    logic signed [10:0] target;
    target = 11'(shift) + 11'(step_size);
    if (target > 11'sd255) return 10'sd255 - 10'(shift);
    if (target < -11'sd256) return -10'sd256 - 10'(shift);
    return step_size;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_x <= '0;
      shift_y <= '0;
      singular <= 1'b0;
    end else begin
      singular <= step[9] && det_singular;
      if (tile_start) begin
        shift_x <= '0;
        shift_y <= '0;
      end else if (step[9]) begin
        shift_x <= clamp_shift(11'(shift_x) + 11'(increment_x));
        shift_y <= clamp_shift(11'(shift_y) + 11'(increment_y));
      end
    end
  end

  // The applied increments go straight into the multiplier operands.
  logic signed [9:0] applied_x;
  logic signed [9:0] applied_y;

  assign applied_x = applied(shift_x, increment_x);
  assign applied_y = applied(shift_y, increment_y);

  // PLANE
  logic signed [12:0] piece_x_high;
  logic signed [13:0] piece_x_low;
  logic signed [12:0] piece_y_high;
  logic signed [13:0] piece_y_low;

  sdd_plane_update u_plane_update (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_start    (tile_start),
    .start         (sums_ready),
    .step          (step),
    .sum_e         (sum_e),
    .sum_ex        (sum_ex),
    .sum_ey        (sum_ey),
    .sum_gx        (sum_gx),
    .sum_gy        (sum_gy),
    .sum_gxx       (sum_gxx),
    .sum_gxy       (sum_gxy),
    .sum_gyx       (sum_gyx),
    .sum_gyy       (sum_gyy),
    .piece_x_high  (piece_x_high),
    .piece_x_low   (piece_x_low),
    .piece_y_high  (piece_y_high),
    .piece_y_low   (piece_y_low),
    .product_sum   (product_sum),
    .product_carry (product_carry),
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

  // MULTIPLIER OPERANDS
  // Loaded in the step before the product. At most one step is active, so
  // each operand is an AND-OR of its sources:
  //   product in  1 ac, bb     2 cu, bv     3 av, bu     5 w T
  //               7 nx R, ny R (u R, v R when singular)
  //               10 to 12 gradient pieces times dx, dy
  // and in the third multiplier 2 floor(trace / 8)^2.
  logic pieces_next;
  logic applied_held;
  logic numerator_x_next;
  logic numerator_y_next;
  logic vector_x_next;
  logic vector_y_next;

  assign pieces_next      = step[9] || step[10] || step[11];
  assign applied_held     = step[10] || step[11];
  assign numerator_x_next = step[5] && !det_singular;
  assign numerator_y_next = step[6] && !det_singular;
  assign vector_x_next    = step[5] && det_singular;
  assign vector_y_next    = step[6] && det_singular;

  always_ff @(posedge clk) begin
    solver_x0 <= ({18{step[0]}} & shifted0)
                 | ({18{step[1]}} & c)
                 | ({18{step[2]}} & a)
                 | ({18{step[4]}} & 18'({1'b0, remainder}))
                 | ({18{numerator_x_next}} & numerator_short)
                 | ({18{vector_x_next}} & u)
                 | ({18{step[6]}} & solver_x0)
                 | ({18{pieces_next}} & 18'(piece_x_high));
    solver_y0 <= ({18{step[0]}} & shifted2)
                 | ({18{step[1]}} & shifted0)
                 | ({18{step[2]}} & v)
                 | ({18{step[4]}} & 18'({1'b0, table_value}))
                 | ({18{step[6]}} & 18'({1'b0, reciprocal}))
                 | ({18{step[9]}} & 18'(applied_x))
                 | ({18{applied_held}} & solver_y0);
    solver_x1 <= ({18{step[0]}} & shifted1)
                 | ({18{step[1] || step[2]}} & b)
                 | ({18{numerator_y_next}} & numerator_short)
                 | ({18{vector_y_next}} & v)
                 | ({18{pieces_next}} & 18'(piece_x_low));
    solver_y1 <= ({18{step[0] || step[1]}} & shifted1)
                 | ({18{step[2]}} & u)
                 | ({18{step[6]}} & 18'({1'b0, reciprocal}))
                 | ({18{step[9]}} & 18'(applied_x))
                 | ({18{applied_held}} & solver_y1);
    solver_x2 <= step[1] ? 16'(trace >> 3) : 16'(piece_y_high);
    solver_y2 <= step[1] ? 16'(trace >> 3) : step[9] ? 16'(applied_y) : solver_y2;
    solver_x3 <= 16'(piece_y_low);
    solver_y3 <= step[9] ? 16'(applied_y) : solver_y3;
  end

endmodule
