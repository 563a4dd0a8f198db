// Applies the tolerance band in the fifth pass and writes the entries back over the range heights.
module sdd_residual_stage (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                abort,

  input  logic                cfg_half,
  input  logic [3:0]          tile,
  input  logic [14:0]         tolerance,

  // error sample
  input  logic                error_valid,
  input  logic [5:0]          error_index,
  input  logic                error_residual,
  input  logic signed [27:0]  error_fine,

  // range macro
  input  logic [1:0]          range_phase,
  output logic                range_wr_en,
  output logic [8:0]          range_wr_addr,
  output logic [63:0]         range_wr_data,
  output logic                tile_end
);

  // ENTRY
  logic signed [21:0] rounded;
  logic [21:0]        size;
  logic [14:0]        clipped;
  logic [15:0]        entry;

  assign rounded = 22'((error_fine + 28'sd32) >>> 6);
  assign size = rounded < 0 ? 22'(-rounded) : 22'(rounded);
  assign clipped = size > 22'd32767 ? 15'd32767 : size[14:0];
  assign entry = {clipped > tolerance, clipped};

  // PACKING
  // An entry word completes every four samples and waits at most three
  // cycles for its phase-2 slot, so one word register is enough.
  logic        take;
  logic        load;
  logic        pending;
  logic        write_last;
  logic [47:0] assembly;

  assign take = error_valid && error_residual;
  assign load = take && error_index[1:0] == 2'd3;
  assign tile_end = range_wr_en && write_last;

  always_ff @(posedge clk) begin
    if (take) begin
      case (error_index[1:0])
        2'd0: assembly[15:0] <= entry;
        2'd1: assembly[31:16] <= entry;
        2'd2: assembly[47:32] <= entry;
        default: ;
      endcase
    end
    if (load) begin
      range_wr_data <= {entry, assembly};
      range_wr_addr <= {cfg_half, error_index[5:3], tile, error_index[2]};
      write_last <= error_index == 6'd63;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      range_wr_en <= 1'b0;
    end else if (abort) begin
      pending <= 1'b0;
      range_wr_en <= 1'b0;
    end else begin
      if (load) begin
        pending <= 1'b1;
      end else if (range_wr_en) begin
        pending <= 1'b0;
      end
      range_wr_en <= range_phase == 2'd1 && (load || (pending && !range_wr_en));
    end
  end

endmodule
