// Sweep of the determinant reciprocal against the model's values.
module tb_reciprocal;

  localparam int MAX_CASES = 70000;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic               normalise;
  logic signed [35:0] det;
  logic [37:0]        product_sum;
  logic [37:0]        product_carry;
  logic               singular;
  logic [5:0]         exponent;
  logic [16:0]        remainder;
  logic [16:0]        table_value;
  logic [16:0]        reciprocal;

  sdd_reciprocal u_reciprocal (
    .clk           (clk),
    .normalise     (normalise),
    .det           (det),
    .trace         (18'd0),
    .threshold     (16'd0),
    .product_sum   (product_sum),
    .product_carry (product_carry),
    .square_sum    (38'd0),
    .square_carry  (38'd0),
    .singular      (singular),
    .exponent      (exponent),
    .remainder     (remainder),
    .table_value   (table_value),
    .reciprocal    (reciprocal)
  );

  sdd_multiplier #(.WIDTH(18)) u_multiplier (
    .clk   (clk),
    .x     (18'({1'b0, remainder})),
    .y     (18'({1'b0, table_value})),
    .sum   (product_sum),
    .carry (product_carry)
  );

  // CASES
  // Each line: det (36 bits), expected k (8 bits), expected R (20 bits).
  logic [63:0] cases [MAX_CASES];
  string       directory;
  int          count;
  int          errors = 0;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "no +dir");
    if (!$value$plusargs("cases=%d", count)) $fatal(1, "no +cases");
    $readmemh({directory, "/reciprocal.hex"}, cases);
    normalise = 1'b0;
    det = '0;

    // Inputs change a step after each clock edge.
    for (int n = 0; n < count; n++) begin
      det = cases[n][63:28];
      normalise = 1'b1;
      @(posedge clk);
      #1;
      normalise = 1'b0;
      @(posedge clk);
      #1;
      if (singular || exponent != cases[n][25:20] || reciprocal != cases[n][16:0]) begin
        if (errors < 8) $display("det %0d: k %0d R %0d, expected k %0d R %0d", det, exponent, reciprocal,
                                 cases[n][25:20], cases[n][16:0]);
        errors++;
      end
    end

    $display("%0d determinants, %0d errors", count, errors);
    if (errors == 0) $display("RECIPROCAL PASS");
    else $display("RECIPROCAL FAIL");
    $finish;
  end

endmodule
