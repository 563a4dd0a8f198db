// Determinant check, and the reciprocal of det or of the trace by table lookup and a first-order Taylor term.
module sdd_reciprocal (
  input  logic               clk,

  input  logic               normalise,      // det valid
  input  logic signed [35:0] det,
  input  logic [17:0]        trace,          // a + c
  input  logic [15:0]        threshold,
  input  logic [37:0]        product_sum,    // w T, carry-save
  input  logic [37:0]        product_carry,
  input  logic [37:0]        square_sum,     // floor(trace / 8)^2, carry-save
  input  logic [37:0]        square_carry,

  // from the cycle after normalise
  output logic               singular,
  output logic [5:0]         exponent,       // k = bitlen(divisor) - 1
  output logic [16:0]        remainder,      // w = 1024 Yh - D
  output logic [16:0]        table_value,    // T, taken as 0 for Yh = 128

  // while the product holds w T
  output logic [16:0]        reciprocal      // R, 2^32 / D
);

  // T = floor(2^31 / Yh^2) for Yh = 129 to 255. Yh = 128 gives 2^17, which
  // does not fit the multiplier, so R = w is taken for it directly.
  typedef logic [16:0] table_t [128];

  function automatic table_t build_table();
    table_t entries;
    entries[0] = '0;
    for (int index = 1; index < 128; index++) begin
      entries[index] = 17'((64'd1 << 31) / (64'(index + 128) * 64'(index + 128)));
    end
    return entries;
  endfunction

  localparam table_t TABLE = build_table();

  // NORMALISE
  // D = divisor * 2^16 / 2^k, taken as the 17 bits below a left shift that
  // brings the leading one to bit 34. det and the trace are normalised side by
  // side, so the singular check only selects between them. A zero trace
  // gives D = 0, and then both numerators are zero too.
  logic        below_threshold;
  logic [5:0]  position;
  logic [34:0] aligned;
  logic [4:0]  trace_position;
  logic [34:0] trace_aligned;
  logic [16:0] normalised;

  // A system nearly of rank one, det < 4 floor(trace / 8)^2, counts as
  // singular too. A multiplier that the solve leaves free forms the square.
  logic [37:0] square;

  assign square = square_sum + square_carry;

  assign below_threshold = det <= 36'sd0 || det < signed'({2'b00, threshold, 18'd0})
                           || {2'b00, det[35:2]} < square[35:0];

  sdd_leading_one #(.WIDTH(36)) u_length (
    .value    (det),
    .position (position)
  );

  sdd_leading_one #(.WIDTH(18)) u_trace_length (
    .value    (trace),
    .position (trace_position)
  );

  assign aligned       = 35'(det) << (6'd34 - position);
  assign trace_aligned = 35'(trace) << (6'd34 - 6'(trace_position));

  always_ff @(posedge clk) begin
    if (normalise) begin
      singular <= below_threshold;
      exponent <= below_threshold ? 6'(trace_position) : position;
      normalised <= below_threshold ? trace_aligned[34:18] : aligned[34:18];
    end
  end

  // TABLE
  // Table value, remainder and R are not registered here. The solver takes
  // them into its multiplier operand registers.
  logic top_entry;

  assign table_value = TABLE[normalised[15:9]];
  assign remainder   = {normalised[16:9], 9'd0} - {8'd0, normalised[8:0]};
  assign top_entry   = normalised[15:9] == 7'd0;

  // TAYLOR PRODUCT
  logic [37:0] taylor;

  assign taylor     = product_sum + product_carry;
  assign reciprocal = top_entry ? remainder : taylor[33:17];

endmodule
