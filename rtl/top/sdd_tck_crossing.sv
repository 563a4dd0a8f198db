// Crossings between tck and clk: the TAP's BIST start and the BIST status that the TAP reads.
module sdd_tck_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tck,
  input  logic        tck_rst_n,    // rst_n released on tck
  input  logic        trst_n,

  // TCK TO CLK
  input  logic        start_update,
  output logic        start_pulse,

  // CLK TO TCK
  input  logic [21:0] status,
  output logic [21:0] status_tck
);

  logic start_toggle;
  logic toggle_sync;
  logic toggle_seen;

  // START TOGGLE
  // The toggle is reset by rst_n, released on tck, and not by trst_n: a TAP reset that
  // cleared it would look like a start to the clk side. A start is lost while either side
  // of the crossing is in reset.
  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      start_toggle <= 1'b0;
    end else if (start_update) begin
      start_toggle <= !start_toggle;
    end
  end

  sdd_sync2 u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      start_pulse <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      start_pulse <= toggle_sync != toggle_seen;
    end
  end

  // STATUS
  // Quasi-static bits, each synchronised on its own; a capture during a run may mix old and new.
  for (genvar i = 0; i < 22; i++) begin : g_status
    sdd_sync2 u_status_sync (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (status[i]),
      .q     (status_tck[i])
    );
  end

endmodule
