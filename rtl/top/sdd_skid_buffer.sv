// Three-entry stream buffer whose head register drives the consumer directly.
module sdd_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0]       count_next    // entries after this cycle
);

  logic [1:0]       count;
  logic [1:0]       count_kept;
  logic [WIDTH-1:0] skid_data;
  logic [WIDTH-1:0] spare_data;
  logic             head_load;
  logic             skid_load;
  logic             spare_load;
  logic             head_clk;
  logic             skid_clk;
  logic             spare_clk;

  // ENTRY MOVES
  // Entries stay in order: head, skid, spare. A pop moves each one down, and a
  // push fills the first free entry. The producer pushes only with a free entry.
  assign head_valid = count != 2'd0;
  assign count_kept = count - 2'(pop);
  assign count_next = count_kept + 2'(push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (flush) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // DATAPATH
  // The entries clock only when they load, which is a fifth of the time at the rated line rate.
  assign head_load  = (count_kept == 2'd0) ? push : pop;
  assign skid_load  = (count_kept == 2'd1) ? push : (pop && count_kept == 2'd2);
  assign spare_load = push && count_kept == 2'd2;

  sdd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  sdd_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  sdd_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= (count_kept == 2'd0) ? push_data : skid_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= (count_kept == 2'd1) ? push_data : spare_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
  end

endmodule
