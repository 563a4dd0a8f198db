// Region statistics update: applies the labeler's merges, runs and row ends in order.
module sdd_region_update #(
  parameter int LABEL_BITS  = 5,
  parameter int INDEX_BITS  = 4,
  parameter int AREA_BITS   = 20,
  parameter int VOLUME_BITS = 35
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   clear,

  // operations from the labeler, a row end when neither merge nor push
  input  logic                   op_valid,
  output logic                   op_ready,
  input  logic                   op_merge,
  input  logic [LABEL_BITS-1:0]  op_merge_loser,
  input  logic [LABEL_BITS-1:0]  op_merge_survivor,
  input  logic                   op_push,
  input  logic                   op_push_init,
  input  logic [LABEL_BITS-1:0]  op_push_label,
  input  logic [8:0]             op_start,
  input  logic [8:0]             op_end,
  input  logic [8:0]             op_count,
  input  logic [23:0]            op_sum,
  input  logic                   op_band_end,
  input  logic                   op_frame_end,

  // region table read port, shared with the record reader
  output logic [INDEX_BITS-1:0]  read_index,
  input  logic                   port_busy,
  input  logic [8:0]             read_first_column,
  input  logic [8:0]             read_last_column,
  input  logic [10:0]            read_first_row,
  input  logic [AREA_BITS-1:0]   read_area,
  input  logic [VOLUME_BITS-1:0] read_volume,
  input  logic [6:0]             read_runs,
  input  logic                   read_runs_row,

  // region table write port
  output logic                   stats_write,
  output logic [INDEX_BITS-1:0]  stats_write_index,
  output logic [8:0]             write_first_column,
  output logic [8:0]             write_last_column,
  output logic [10:0]            write_first_row,
  output logic [AREA_BITS-1:0]   write_area,
  output logic [VOLUME_BITS-1:0] write_volume,
  output logic [6:0]             write_runs,
  output logic                   write_runs_row,

  // band end into the record queue
  output logic                   band_push,
  output logic [8:0]             band_first_column,
  output logic [8:0]             band_last_column,
  output logic [10:0]            band_first_row,
  output logic [10:0]            band_last_row,
  output logic [AREA_BITS-1:0]   band_area,
  output logic [VOLUME_BITS-1:0] band_volume,
  output logic [9:0]             band_overflow_runs,
  output logic                   band_frame_end
);

  localparam logic [1:0] PHASE_MERGE_READ  = 2'd0;
  localparam logic [1:0] PHASE_MERGE_WRITE = 2'd1;
  localparam logic [1:0] PHASE_PUSH        = 2'd2;
  localparam logic [1:0] PHASE_ROW         = 2'd3;

  // The update is a two-stage pipeline. The issue stage reads the table into a
  // register, the write stage combines and writes, so the read multiplexer and
  // the adders sit in different cycles. A read of the entry that the write
  // stage is writing takes the written value.

  // OPERATION REGISTER
  logic                  busy;
  logic [1:0]            phase;
  logic                  then_push;
  logic                  load;
  logic                  issue;
  logic                  finish;
  logic                  needs_port;
  logic                  op_clk;

  // Entry indices are registered here, not derived from labels at the table.
  logic [INDEX_BITS-1:0] loser_index;
  logic [INDEX_BITS-1:0] survivor_index;
  logic                  survivor_overflow;
  logic                  push_init;
  logic [INDEX_BITS-1:0] push_index;
  logic                  push_overflow;
  logic [8:0]            run_start;
  logic [8:0]            run_end;
  logic [8:0]            run_count;
  logic [23:0]           run_sum;
  logic                  band_end;
  logic                  frame_end;

  assign load = op_valid && op_ready;

  // The operation register loads whenever it could take an operation, valid or
  // not, so its gate decodes registers only. Busy says whether it holds one.
  sdd_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_ready),
    .test_enable (test_enable),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    loser_index       <= INDEX_BITS'(op_merge_loser - 1'b1);
    survivor_index    <= INDEX_BITS'(op_merge_survivor - 1'b1);
    survivor_overflow <= op_merge_survivor == '0;
    push_init         <= op_push_init;
    push_index        <= INDEX_BITS'(op_push_label - 1'b1);
    push_overflow     <= op_push_label == '0;
    run_start         <= op_start;
    run_end           <= op_end;
    run_count         <= op_count;
    run_sum           <= op_sum;
    band_end          <= op_band_end;
    frame_end         <= op_frame_end;
  end

  // ISSUE STAGE
  // A merge reads the losing entry first and then folds it into the survivor.
  logic [INDEX_BITS-1:0] issue_index;
  logic                  issue_overflow;

  always_comb begin
    case (phase)
      PHASE_MERGE_READ: begin
        issue_index    = loser_index;
        issue_overflow = 1'b0;
      end
      PHASE_MERGE_WRITE: begin
        issue_index    = survivor_index;
        issue_overflow = survivor_overflow;
      end
      default: begin
        issue_index    = push_index;
        issue_overflow = push_overflow;
      end
    endcase
  end

  always_comb begin
    case (phase)
      PHASE_MERGE_READ:  needs_port = 1'b1;
      PHASE_MERGE_WRITE: needs_port = !survivor_overflow;
      PHASE_PUSH:        needs_port = !push_overflow && !push_init;
      default:           needs_port = 1'b0;
    endcase
  end

  assign issue      = busy && (!needs_port || !port_busy);
  assign finish     = issue && (phase == PHASE_ROW || phase == PHASE_PUSH ||
                                (phase == PHASE_MERGE_WRITE && !then_push));
  assign op_ready   = !busy || finish;
  assign read_index = issue_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      phase     <= PHASE_MERGE_READ;
      then_push <= 1'b0;
    end else if (clear) begin
      busy      <= 1'b0;
      phase     <= PHASE_MERGE_READ;
      then_push <= 1'b0;
    end else if (load) begin
      busy      <= 1'b1;
      then_push <= op_push;
      if (op_merge) begin
        phase <= PHASE_MERGE_READ;
      end else if (op_push) begin
        phase <= PHASE_PUSH;
      end else begin
        phase <= PHASE_ROW;
      end
    end else if (finish) begin
      busy <= 1'b0;
    end else if (issue && phase == PHASE_MERGE_READ) begin
      phase <= PHASE_MERGE_WRITE;
    end else if (issue && phase == PHASE_MERGE_WRITE) begin
      phase <= PHASE_PUSH;
    end
  end

  // WRITE STAGE REGISTER
  // Operand A is the target's statistics, or the neutral value for a new entry
  // or a fresh overflow record. Operand B is the run, or for a merge the losing
  // entry, which the register still holds from the read issued just before.
  localparam logic [8:0]  COLUMN_LAST = 9'h1FF;
  localparam logic [10:0] ROW_LAST    = 11'h7FF;

  logic                   job_valid;
  logic [1:0]             job_phase;
  logic                   job_overflow;
  logic [INDEX_BITS-1:0]  job_index;
  logic                   job_band_end;
  logic                   job_frame_end;
  logic [8:0]             a_first_column;
  logic [8:0]             a_last_column;
  logic [10:0]            a_first_row;
  logic [AREA_BITS-1:0]   a_area;
  logic [VOLUME_BITS-1:0] a_volume;
  logic [6:0]             a_runs;
  logic                   a_runs_row;
  logic [8:0]             b_first_column;
  logic [8:0]             b_last_column;
  logic [10:0]            b_first_row;
  logic [AREA_BITS-1:0]   b_area;
  logic [VOLUME_BITS-1:0] b_volume;
  logic [6:0]             b_runs;
  logic                   job_clk;

  logic                   overflow_fresh;
  logic                   overflow_fresh_next;
  logic [8:0]             overflow_first_column;
  logic [8:0]             overflow_last_column;
  logic [10:0]            overflow_first_row;
  logic [10:0]            overflow_last_row;
  logic [AREA_BITS-1:0]   overflow_area;
  logic [VOLUME_BITS-1:0] overflow_volume;
  logic [6:0]             overflow_row_runs;
  logic [9:0]             overflow_band_runs;

  logic                   combining;
  logic                   overflow_update;
  logic                   row_done;
  logic                   row_parity;
  logic                   forward;
  logic                   neutral;
  logic                   merge_operand;
  logic [6:0]             a_runs_current;

  assign forward       = combining && job_overflow == issue_overflow &&
                         (issue_overflow || job_index == issue_index);
  assign neutral       = (phase == PHASE_PUSH && push_init) || (issue_overflow && overflow_fresh_next);
  assign merge_operand = phase == PHASE_MERGE_WRITE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (clear) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= issue;
    end
  end

  sdd_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_phase     <= phase;
    job_overflow  <= issue_overflow;
    job_index     <= issue_index;
    job_band_end  <= band_end;
    job_frame_end <= frame_end;

    if (neutral) begin
      a_first_column <= COLUMN_LAST;
      a_last_column  <= '0;
      a_first_row    <= ROW_LAST;
      a_area         <= '0;
      a_volume       <= '0;
      a_runs         <= '0;
      a_runs_row     <= row_parity;
    end else if (forward) begin
      a_first_column <= write_first_column;
      a_last_column  <= write_last_column;
      a_first_row    <= write_first_row;
      a_area         <= write_area;
      a_volume       <= write_volume;
      a_runs         <= write_runs;
      a_runs_row     <= write_runs_row;
    end else if (issue_overflow) begin
      a_first_column <= overflow_first_column;
      a_last_column  <= overflow_last_column;
      a_first_row    <= overflow_first_row;
      a_area         <= overflow_area;
      a_volume       <= overflow_volume;
      a_runs         <= '0;
      a_runs_row     <= row_parity;
    end else begin
      a_first_column <= read_first_column;
      a_last_column  <= read_last_column;
      a_first_row    <= read_first_row;
      a_area         <= read_area;
      a_volume       <= read_volume;
      a_runs         <= read_runs;
      a_runs_row     <= read_runs_row;
    end

    b_first_column <= merge_operand ? a_first_column : run_start;
    b_last_column  <= merge_operand ? a_last_column : run_end;
    b_first_row    <= a_first_row;
    b_area         <= merge_operand ? a_area : AREA_BITS'(run_count);
    b_volume       <= merge_operand ? a_volume : VOLUME_BITS'(run_sum);
    b_runs         <= merge_operand ? a_runs_current : 7'd1;
  end

  // ROW COUNT
  logic [2:0]  row_offset;
  logic [7:0]  band_index;
  logic [10:0] row;

  assign row      = {band_index, row_offset};
  assign row_done = job_valid && job_phase == PHASE_ROW;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_offset <= '0;
      band_index <= '0;
      row_parity <= 1'b0;
    end else if (clear) begin
      row_offset <= '0;
      band_index <= '0;
      row_parity <= 1'b0;
    end else if (row_done) begin
      row_parity <= !row_parity;
      if (job_frame_end) begin
        row_offset <= '0;
        band_index <= '0;
      end else if (job_band_end) begin
        row_offset <= '0;
        band_index <= band_index + 1'b1;
      end else begin
        row_offset <= row_offset + 1'b1;
      end
    end
  end

  // COMBINE
  // A run count only holds for the row in which it was written.
  // The volume sum selects its upper half by the lower half's carry, so the
  // write stage holds two short carry chains instead of one 35-bit chain.
  localparam int VOLUME_LOW  = VOLUME_BITS / 2;
  localparam int VOLUME_HIGH = VOLUME_BITS - VOLUME_LOW;

  logic                   from_merge;
  logic [10:0]            b_row;
  logic [VOLUME_LOW:0]    volume_low;
  logic [VOLUME_HIGH-1:0] volume_high_carry;
  logic [VOLUME_HIGH-1:0] volume_high_plain;
  logic [VOLUME_HIGH-1:0] volume_high;

  assign volume_low        = {1'b0, a_volume[VOLUME_LOW-1:0]} + {1'b0, b_volume[VOLUME_LOW-1:0]};
  assign volume_high_plain = a_volume[VOLUME_BITS-1:VOLUME_LOW] + b_volume[VOLUME_BITS-1:VOLUME_LOW];
  assign volume_high_carry = volume_high_plain + 1'b1;
  assign volume_high       = volume_low[VOLUME_LOW] ? volume_high_carry : volume_high_plain;

  assign a_runs_current = (a_runs_row == row_parity) ? a_runs : '0;
  assign from_merge     = job_phase == PHASE_MERGE_WRITE;
  assign b_row          = from_merge ? b_first_row : row;
  assign combining      = job_valid && (job_phase == PHASE_MERGE_WRITE || job_phase == PHASE_PUSH);

  assign write_first_column = (b_first_column < a_first_column) ? b_first_column : a_first_column;
  assign write_last_column  = (b_last_column > a_last_column) ? b_last_column : a_last_column;
  assign write_first_row    = (b_row < a_first_row) ? b_row : a_first_row;
  assign write_area         = a_area + b_area;
  assign write_volume       = {volume_high, volume_low[VOLUME_LOW-1:0]};
  assign write_runs         = a_runs_current + b_runs;
  assign write_runs_row     = row_parity;

  assign stats_write       = combining && !job_overflow;
  assign stats_write_index = job_index;

  // OVERFLOW ENTRY
  logic overflow_clk;

  assign overflow_update = combining && job_overflow;

  always_comb begin
    overflow_fresh_next = overflow_fresh;
    if (overflow_update) begin
      overflow_fresh_next = 1'b0;
    end else if (row_done && job_band_end) begin
      overflow_fresh_next = 1'b1;
    end
  end

  sdd_clock_gate u_overflow_gate (
    .clk         (clk),
    .enable      (overflow_update),
    .test_enable (test_enable),
    .gated_clk   (overflow_clk)
  );

  always_ff @(posedge overflow_clk) begin
    overflow_first_column <= write_first_column;
    overflow_last_column  <= write_last_column;
    overflow_first_row    <= write_first_row;
    overflow_last_row     <= row;
    overflow_area         <= write_area;
    overflow_volume       <= write_volume;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_fresh     <= 1'b1;
      overflow_row_runs  <= '0;
      overflow_band_runs <= '0;
    end else if (clear) begin
      overflow_fresh     <= 1'b1;
      overflow_row_runs  <= '0;
      overflow_band_runs <= '0;
    end else begin
      overflow_fresh <= overflow_fresh_next;
      if (overflow_update) begin
        overflow_row_runs <= overflow_row_runs + b_runs;
      end else if (row_done) begin
        overflow_row_runs <= '0;
        if (job_band_end) begin
          overflow_band_runs <= '0;
        end else begin
          overflow_band_runs <= band_overflow_runs;
        end
      end
    end
  end

  // BAND END
  assign band_push          = row_done && job_band_end;
  assign band_first_column  = overflow_first_column;
  assign band_last_column   = overflow_last_column;
  assign band_first_row     = overflow_first_row;
  assign band_last_row      = overflow_last_row;
  assign band_area          = overflow_area;
  assign band_volume        = overflow_volume;
  assign band_overflow_runs = overflow_band_runs + 10'(overflow_row_runs);
  assign band_frame_end     = job_frame_end;

endmodule
