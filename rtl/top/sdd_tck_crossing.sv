// Crossings between tck and clk: the TAP's BIST start and the BIST status that the TAP reads.
module sdd_tck_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tck,
  input  logic        tck_rst_n,    // rst_n released on tck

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

  // STATUS WORD
  // BUSY, DONE and the fail bits cross as one word, so that a capture never mixes two
  // states of the controller. The clk side holds the word and toggles a request, and
  // changes the word again only after tck has acknowledged its load, so every bit is
  // stable for at least two tck periods before tck takes it.
  logic [21:0] status_held;
  logic        request_toggle;
  logic        request_sync;
  logic        request_seen;
  logic        acknowledge_sync;
  logic        transfer_idle;

  assign transfer_idle = acknowledge_sync == request_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_held    <= '0;
      request_toggle <= 1'b0;
    end else if (transfer_idle && status != status_held) begin
      status_held    <= status;
      request_toggle <= !request_toggle;
    end
  end

  sdd_sync2 u_request_sync (
    .clk   (tck),
    .rst_n (tck_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // The tck copy is cleared by rst_n with the controller and kept through trst_n, so a
  // TAP reset never hides a result that is not sent again.
  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      request_seen <= 1'b0;
      status_tck   <= '0;
    end else if (request_sync != request_seen) begin
      request_seen <= request_sync;
      status_tck   <= status_held;
    end
  end

  sdd_sync2 u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_seen),
    .q     (acknowledge_sync)
  );

endmodule
