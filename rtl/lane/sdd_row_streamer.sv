// Row streamer: reads a finished band row by row and sends its runs of defect heights.
module sdd_row_streamer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        abort,

  // band hand-over
  input  logic        start,
  input  logic        start_half,
  input  logic        frame_last,
  output logic        done,
  output logic        busy,

  // range port
  output logic        read_request,
  output logic [8:0]  read_addr,
  input  logic        read_grant,
  input  logic [63:0] read_data,

  // runs
  output logic        run_valid,
  input  logic        run_ready,
  output logic        run_eor,
  output logic        run_band_end,
  output logic        run_frame_end,
  output logic [6:0]  run_start,
  output logic [6:0]  run_end,
  output logic [6:0]  run_count,
  output logic [21:0] run_sum,
  output logic        run_edge_west,
  output logic        run_edge_east,
  output logic        run_overflow
);

  localparam int RUNS_PER_ROW = 16;
  localparam int QUEUE_SLOTS  = 15;

  typedef struct packed {
    logic        eor;
    logic        band_end;
    logic        frame_end;
    logic [6:0]  first;
    logic [6:0]  last;
    logic [6:0]  heights;
    logic [21:0] total;
    logic        edge_west;
    logic        edge_east;
    logic        overflow;
  } run_beat_t;

  // Queued form of a beat. A row end has no columns, so its band and frame end
  // flags ride in bits 0 and 1 of first. The edge flags follow from the columns,
  // and so does the height count of every run but a merged 16th run.
  typedef struct packed {
    logic        eor;
    logic [6:0]  first;
    logic [6:0]  last;
    logic [21:0] total;
    logic        overflow;
  } run_entry_t;

  typedef enum logic [1:0] {
    ENCODE_IDLE,
    ENCODE_PAIRS,
    ENCODE_CLOSE,
    ENCODE_EOR
  } encode_state_t;

  logic        band_half;
  logic        band_frame_last;

  // READ ISSUE
  logic        issuing;
  logic [2:0]  issue_row;
  logic [4:0]  issue_word;
  logic        grant_d1;
  logic        grant_d2;
  logic [63:0] word_entry [2];
  logic        word_write_pointer;
  logic        word_read_pointer;
  logic [1:0]  word_count;
  logic        word_pop;
  logic [2:0]  words_promised;

  // Reads are issued only against free places, so data that returns always has room.
  assign words_promised = {1'b0, word_count} + {2'b00, grant_d1} + {2'b00, grant_d2};
  assign read_request   = issuing && words_promised < 3'd2;
  assign read_addr      = {band_half, issue_row, issue_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing    <= 1'b0;
      issue_row  <= 3'd0;
      issue_word <= 5'd0;
      grant_d1   <= 1'b0;
      grant_d2   <= 1'b0;
    end else if (abort) begin
      issuing    <= 1'b0;
      issue_row  <= 3'd0;
      issue_word <= 5'd0;
      grant_d1   <= 1'b0;
      grant_d2   <= 1'b0;
    end else begin
      grant_d1 <= read_grant;
      grant_d2 <= grant_d1;
      if (start) begin
        issuing    <= 1'b1;
        issue_row  <= 3'd0;
        issue_word <= 5'd0;
      end else if (read_grant) begin
        if (issue_word == 5'd29) begin
          issue_word <= 5'd0;
          issue_row  <= issue_row + 3'd1;
          if (issue_row == 3'd7) begin
            issuing <= 1'b0;
          end
        end else begin
          issue_word <= issue_word + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      band_half       <= start_half;
      band_frame_last <= frame_last;
    end
    if (grant_d2) begin
      word_entry[word_write_pointer] <= read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count         <= 2'd0;
      word_write_pointer <= 1'b0;
      word_read_pointer  <= 1'b0;
    end else if (abort) begin
      word_count         <= 2'd0;
      word_write_pointer <= 1'b0;
      word_read_pointer  <= 1'b0;
    end else begin
      word_count <= word_count + {1'b0, grant_d2} - {1'b0, word_pop};
      if (grant_d2) begin
        word_write_pointer <= !word_write_pointer;
      end
      if (word_pop) begin
        word_read_pointer <= !word_read_pointer;
      end
    end
  end

  // RUN ENCODER
  encode_state_t encode_state;
  logic [2:0]    encode_row;
  logic [5:0]    pair;
  logic          queue_space;
  logic          step;
  logic [63:0]   word;

  logic          in_run;
  logic [6:0]    run_first;
  logic [6:0]    run_last;
  logic [6:0]    run_heights;
  logic [21:0]   run_total;
  logic [4:0]    runs;
  logic          run_gap;
  logic          run_merged;

  logic          next_in_run;
  logic [6:0]    next_first;
  logic [6:0]    next_last;
  logic [6:0]    next_heights;
  logic [21:0]   next_total;
  logic [4:0]    next_runs;
  logic          next_gap;
  logic          next_merged;
  logic          pair_emit;
  run_entry_t    pair_entry;
  logic          push;
  run_entry_t    push_entry;

  assign word = word_entry[word_read_pointer];

  always_comb begin
    case (encode_state)
      ENCODE_PAIRS: step = queue_space && word_count != 2'd0;
      ENCODE_CLOSE: step = queue_space;
      ENCODE_EOR:   step = queue_space;
      default:      step = 1'b0;
    endcase
  end

  assign word_pop = encode_state == ENCODE_PAIRS && step && pair[0];

  // Two columns are taken per cycle, and at most one run can end among them.
  always_comb begin
    logic [15:0] entry;
    logic [6:0]  column;

    next_in_run  = in_run;
    next_first   = run_first;
    next_last    = run_last;
    next_heights = run_heights;
    next_total   = run_total;
    next_runs    = runs;
    next_gap     = run_gap;
    next_merged  = run_merged;
    pair_emit    = 1'b0;
    pair_entry   = '0;

    for (int k = 0; k < 2; k++) begin
      entry  = word[32 * pair[0] + 16 * k +: 16];
      column = {pair, 1'b0} + 7'(k);
      if (entry[15]) begin
        if (!next_in_run) begin
          next_in_run  = 1'b1;
          next_first   = column;
          next_last    = column;
          next_heights = 7'd1;
          next_total   = 22'(entry[14:0]);
          next_runs    = next_runs + 5'd1;
        end else begin
          if (next_gap) begin
            next_merged = 1'b1;
          end
          next_last    = column;
          next_heights = next_heights + 7'd1;
          next_total   = next_total + 22'(entry[14:0]);
        end
      end else if (next_in_run) begin
        // The last allowed run stays open to the row end and takes every later defect.
        if (next_runs == 5'(RUNS_PER_ROW)) begin
          next_gap = 1'b1;
        end else begin
          pair_emit           = 1'b1;
          pair_entry.first    = next_first;
          pair_entry.last     = next_last;
          pair_entry.total    = next_total;
          next_in_run         = 1'b0;
        end
      end
    end
  end

  always_comb begin
    push       = 1'b0;
    push_entry = '0;
    case (encode_state)
      ENCODE_PAIRS: begin
        push       = step && pair_emit;
        push_entry = pair_entry;
      end
      ENCODE_CLOSE: begin
        push                = step && in_run;
        push_entry.first    = run_first;
        push_entry.last     = run_last;
        push_entry.total    = run_total;
        push_entry.overflow = run_merged;
      end
      ENCODE_EOR: begin
        push                = step;
        push_entry.eor      = 1'b1;
        push_entry.first[0] = encode_row == 3'd7;
        push_entry.first[1] = encode_row == 3'd7 && band_frame_last;
      end
      default: begin
        push = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      encode_state <= ENCODE_IDLE;
      encode_row   <= 3'd0;
      pair         <= 6'd0;
      done         <= 1'b0;
    end else if (abort) begin
      encode_state <= ENCODE_IDLE;
      encode_row   <= 3'd0;
      pair         <= 6'd0;
      done         <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        encode_state <= ENCODE_PAIRS;
        encode_row   <= 3'd0;
        pair         <= 6'd0;
      end else if (step) begin
        case (encode_state)
          ENCODE_PAIRS: begin
            if (pair == 6'd59) begin
              pair         <= 6'd0;
              encode_state <= ENCODE_CLOSE;
            end else begin
              pair <= pair + 6'd1;
            end
          end
          ENCODE_CLOSE: begin
            encode_state <= ENCODE_EOR;
          end
          ENCODE_EOR: begin
            encode_row <= encode_row + 3'd1;
            if (encode_row == 3'd7) begin
              encode_state <= ENCODE_IDLE;
              done         <= 1'b1;
            end else begin
              encode_state <= ENCODE_PAIRS;
            end
          end
          default: begin
            encode_state <= ENCODE_IDLE;
          end
        endcase
      end
    end
  end

  // run state of the current row
  logic row_clear;

  assign row_clear = start || (step && encode_state == ENCODE_EOR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_run      <= 1'b0;
      runs        <= 5'd0;
      run_gap     <= 1'b0;
      run_merged  <= 1'b0;
    end else if (abort || row_clear) begin
      in_run      <= 1'b0;
      runs        <= 5'd0;
      run_gap     <= 1'b0;
      run_merged  <= 1'b0;
    end else if (step && encode_state == ENCODE_PAIRS) begin
      in_run      <= next_in_run;
      runs        <= next_runs;
      run_gap     <= next_gap;
      run_merged  <= next_merged;
    end
  end

  always_ff @(posedge clk) begin
    if (step && encode_state == ENCODE_PAIRS) begin
      run_first   <= next_first;
      run_last    <= next_last;
      run_heights <= next_heights;
      run_total   <= next_total;
    end
  end

  // RUN QUEUE
  // The queue holds 16 beats, the head and 15 slots, so the encoder can take a
  // whole row of 16 runs while the labeler serves the other lanes. Only its row
  // end then waits, and it follows as soon as the labeler takes the row's first
  // run. A pushed beat waits one cycle in the stage register and is then
  // written to its slot, so every slot's gate decodes registers only. The head
  // drives the run ports from its register and loads the oldest beat, from a
  // slot or straight from the stage.
  logic                   stage_valid;
  run_entry_t             stage_entry;
  logic [6:0]             merged_heights;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [3:0]             slots_used;
  run_entry_t             slot_entry [QUEUE_SLOTS];
  run_entry_t             oldest;
  logic                   oldest_valid;
  logic [6:0]             oldest_heights;
  run_beat_t              out_head;
  logic                   out_head_valid;
  logic                   head_load;

  // A step can push one beat, and the pops of this cycle are not counted.
  assign queue_space = 5'(out_head_valid) + 5'(stage_valid) + 5'(slots_used) <= 5'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (abort) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    stage_entry <= push_entry;
  end

  // A merged run is a row's last run, so the 16 places never hold two of them.
  always_ff @(posedge clk) begin
    if (push && push_entry.overflow) begin
      merged_heights <= run_heights;
    end
  end

  for (genvar s = 0; s < QUEUE_SLOTS; s++) begin : g_slot
    logic       slot_clk;
    run_entry_t entry_q;

    sdd_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid && write_pointer == 4'(s)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry_q <= stage_entry;
    end

    assign slot_entry[s] = entry_q;
  end

  assign oldest_valid = slots_used != 4'd0 || stage_valid;
  assign oldest       = (slots_used != 4'd0) ? slot_entry[read_pointer] : stage_entry;
  assign head_load    = oldest_valid && (!out_head_valid || run_ready);

  always_comb begin
    if (oldest.eor) begin
      oldest_heights = 7'd0;
    end else if (oldest.overflow) begin
      oldest_heights = merged_heights;
    end else begin
      oldest_heights = oldest.last - oldest.first + 7'd1;
    end
  end

  // The stage is written to its slot even when the head takes it directly, and
  // the read pointer then passes that slot in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= 4'd0;
      read_pointer   <= 4'd0;
      slots_used     <= 4'd0;
      out_head_valid <= 1'b0;
    end else if (abort) begin
      write_pointer  <= 4'd0;
      read_pointer   <= 4'd0;
      slots_used     <= 4'd0;
      out_head_valid <= 1'b0;
    end else begin
      if (stage_valid) begin
        write_pointer <= (write_pointer == 4'(QUEUE_SLOTS - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (head_load) begin
        read_pointer <= (read_pointer == 4'(QUEUE_SLOTS - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      slots_used     <= slots_used + 4'(stage_valid) - 4'(head_load);
      out_head_valid <= head_load || (out_head_valid && !run_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      out_head.eor       <= oldest.eor;
      out_head.band_end  <= oldest.eor && oldest.first[0];
      out_head.frame_end <= oldest.eor && oldest.first[1];
      out_head.first     <= oldest.eor ? 7'd0 : oldest.first;
      out_head.last      <= oldest.last;
      out_head.heights   <= oldest_heights;
      out_head.total     <= oldest.total;
      out_head.edge_west <= !oldest.eor && oldest.first == 7'd0;
      out_head.edge_east <= !oldest.eor && oldest.last == 7'd119;
      out_head.overflow  <= oldest.overflow;
    end
  end

  assign run_valid     = out_head_valid;
  assign run_eor       = out_head.eor;
  assign run_band_end  = out_head.band_end;
  assign run_frame_end = out_head.frame_end;
  assign run_start     = out_head.first;
  assign run_end       = out_head.last;
  assign run_count     = out_head.heights;
  assign run_sum       = out_head.total;
  assign run_edge_west = out_head.edge_west;
  assign run_edge_east = out_head.edge_east;
  assign run_overflow  = out_head.overflow;

  assign busy = encode_state != ENCODE_IDLE || oldest_valid || out_head_valid;

endmodule
