// Forms the model and range read addresses of each sample from the integer shift.
module sdd_address_generator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              abort,

  // band and tile
  input  logic [7:0]        cfg_band,
  input  logic [10:0]       cfg_lines,
  input  logic [4:0]        cfg_base,
  input  logic [3:0]        tile,
  input  logic              next_half,
  input  logic [3:0]        next_tile,

  // sample in the address stage
  input  logic              issue_valid,
  input  logic [5:0]        issue_index,
  input  logic              issue_residual,
  input  logic              issue_next,
  input  logic [5:0]        issue_next_index,
  input  logic signed [8:0] shift_x,
  input  logic signed [8:0] shift_y,

  // model macros
  output logic [3:0]        model_rd_en,
  output logic [3:0][8:0]   model_rd_addr,

  // range macro
  input  logic [1:0]        range_phase,
  output logic              range_rd_en,
  output logic [8:0]        range_rd_addr,
  output logic              range_rd_slot,

  // sample at the macro pins
  output logic              read_valid,
  output logic [5:0]        read_index,
  output logic              read_residual,
  output logic              read_row_parity0,
  output logic              read_row_parity1,
  output logic [1:0]        read_row_edge,     // {last row, above the frame}
  output logic              read_column_parity,
  output logic              read_half0,
  output logic              read_half1
);

  logic [2:0]         x;
  logic [2:0]         y;
  logic signed [2:0]  column_step;
  logic signed [2:0]  row_step;
  logic [6:0]         first_column;
  logic [6:0]         even_column;
  logic [6:0]         odd_column;
  logic               even_read;
  logic               odd_read;
  logic               even_parity;
  logic [6:0]         sample_column;
  logic [6:0]         next_column;

  logic signed [12:0] row;
  logic               row_above_frame;
  logic               row_at_end;
  logic [10:0]        row0;
  logic [10:0]        row1;
  logic [4:0]         slot0;
  logic [4:0]         slot1;

  assign x = issue_index[2:0];
  assign y = issue_index[5:3];
  assign column_step = shift_x[8:6];
  assign row_step = shift_y[8:6];

  // COLUMNS
  // Each macro keeps one word, so a word is read when the column that the
  // sample takes from that macro first crosses into it. The column of parity
  // j0 moves at odd x and the other one at even x.
  assign first_column = 7'(8 * tile) + 7'd4 + 7'(signed'(column_step));
  assign even_parity = first_column[0];
  assign even_column = first_column + 7'(x) + 7'(x[0]);
  assign odd_column = first_column + 7'd1 + {3'b000, x[2:1], 1'b0};
  assign even_read = x == 3'd0 || (x[0] && !even_column[1]);
  assign odd_read = x == 3'd0 || (!x[0] && !odd_column[1]);
  assign sample_column = first_column + 7'(x);
  assign next_column = sample_column + 7'd1;

  // ROWS
  // A sample at the frame's edge reads the two rows inside the frame, and
  // the interpolator weights the edge row alone.
  assign row = 13'(11'(8 * cfg_band)) + 13'(y) + 13'(signed'(row_step));
  assign row_above_frame = row < 13'sd0;
  assign row_at_end = row >= signed'({2'b00, cfg_lines}) - 13'sd1;

  assign row0 = row_above_frame ? 11'd0 : row_at_end ? cfg_lines - 11'd2 : row[10:0];
  assign row1 = row0 + 11'd1;
  assign slot0 = cfg_base + row0[4:0];
  assign slot1 = cfg_base + row1[4:0];

  // MODEL READ REGISTERS
  logic [3:0] read_request;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_request[m] = (m[1] == slot0[0] || m[1] == slot1[0])
                        && (m[0] == even_parity ? even_read : odd_read);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_rd_en <= '0;
    end else begin
      model_rd_en <= issue_valid && !abort ? read_request : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      logic [4:0] slot;
      logic [6:0] column;

      slot = m[1] == slot0[0] ? slot0 : slot1;
      column = m[0] == even_parity ? even_column : odd_column;
      model_rd_addr[m] <= {slot[4:1], column[6:2]};
    end
  end

  // SAMPLE TOKEN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= issue_index;
    read_residual <= issue_residual;
    read_row_parity0 <= slot0[0];
    read_row_edge <= {row_at_end, row_above_frame};
    read_row_parity1 <= slot1[0];
    read_column_parity <= sample_column[0];
    read_half0 <= sample_column[1];
    read_half1 <= next_column[1];
  end

  // RANGE READS
  // Word w of a pass is read in the phase-0 cycle among the address cycles of
  // samples 4w to 4w+3. Two words are then live at most, one per slot. The
  // read is decided a cycle ahead, so it takes the tile of that next cycle.
  logic [3:0] range_word;

  assign range_word = issue_next_index[5:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_rd_en <= 1'b0;
    end else begin
      range_rd_en <= issue_next && !abort && range_phase == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    range_rd_addr <= {next_half, range_word[3:1], next_tile, range_word[0]};
    range_rd_slot <= range_word[0];
  end

endmodule
