// Circular list of the runs of the previous and the current row, with their region labels.
module sdd_run_list #(
  parameter int SLOTS      = 80,
  parameter int LABEL_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  clear,

  // previous row, read at the head
  output logic                  head_valid,
  output logic [8:0]            head_start,
  output logic [8:0]            head_end,
  output logic [LABEL_BITS-1:0] head_label,
  input  logic                  pop,

  // current row, written at the tail
  input  logic                  push,
  input  logic [8:0]            push_start,
  input  logic [8:0]            push_end,
  input  logic [LABEL_BITS-1:0] push_label,

  // relabel after a merge: slots holding the loser take push_label
  input  logic                  merge,
  input  logic [LABEL_BITS-1:0] merge_loser,

  // the current row becomes the previous row
  input  logic                  row_end,
  input  logic                  frame_end
);

  localparam int POINTER_BITS = $clog2(SLOTS);

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] mark;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] head_next;
  logic [POINTER_BITS-1:0] tail_next;

  logic [SLOTS-1:0][8:0]            slot_start;
  logic [SLOTS-1:0][8:0]            slot_end;
  logic [SLOTS-1:0][LABEL_BITS-1:0] slot_label;

  // POINTERS
  // The previous row occupies head to mark, the current row mark to tail.
  assign head_next = (head == POINTER_BITS'(SLOTS - 1)) ? '0 : head + 1'b1;
  assign tail_next = (tail == POINTER_BITS'(SLOTS - 1)) ? '0 : tail + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      mark <= '0;
      tail <= '0;
    end else if (clear) begin
      head <= '0;
      mark <= '0;
      tail <= '0;
    end else if (row_end) begin
      head <= frame_end ? tail : mark;
      mark <= tail;
    end else begin
      if (pop) begin
        head <= head_next;
      end
      if (push) begin
        tail <= tail_next;
      end
    end
  end

  assign head_valid = head != mark;

  // DELAYED SLOT UPDATES
  // Writes and relabels reach the slots one cycle after the labeler decides them, so
  // every slot's gate enable decodes registers only. Both are delayed alike, so they
  // still land in order. The data registers load in every cycle, so that no gate
  // takes the labeler's late decision as its enable.
  logic                    write_pending;
  logic [POINTER_BITS-1:0] write_slot;
  logic [8:0]              write_start;
  logic [8:0]              write_end;
  logic                    relabel_pending;
  logic [LABEL_BITS-1:0]   relabel_loser;
  logic [LABEL_BITS-1:0]   update_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending   <= 1'b0;
      relabel_pending <= 1'b0;
    end else begin
      write_pending   <= push;
      relabel_pending <= merge;
    end
  end

  always_ff @(posedge clk) begin
    write_slot    <= tail;
    write_start   <= push_start;
    write_end     <= push_end;
    relabel_loser <= merge_loser;
    update_label  <= push_label;
  end

  // SLOTS
  // A relabel writes the survivor, and a run pushed in the same cycle carries the
  // survivor too, so every slot loads update_label whether written or relabeled.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                  write;
    logic                  relabel;
    logic                  span_clk;
    logic                  label_clk;
    logic [8:0]            start_q;
    logic [8:0]            end_q;
    logic [LABEL_BITS-1:0] label_q;

    assign write   = write_pending && write_slot == POINTER_BITS'(s);
    assign relabel = relabel_pending && label_q == relabel_loser;

    sdd_clock_gate u_span_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_enable),
      .gated_clk   (span_clk)
    );

    sdd_clock_gate u_label_gate (
      .clk         (clk),
      .enable      (write || relabel),
      .test_enable (test_enable),
      .gated_clk   (label_clk)
    );

    always_ff @(posedge span_clk) begin
      start_q <= write_start;
      end_q   <= write_end;
    end

    always_ff @(posedge label_clk) begin
      label_q <= update_label;
    end

    assign slot_start[s] = start_q;
    assign slot_end[s]   = end_q;
    assign slot_label[s] = label_q;
  end

  // MARK SLOT COPY
  // A copy of the current row's first slot, kept with the same writes and relabels
  // as the slot itself, so that a row end hands the head its fields from registers.
  logic [8:0]            mark_start;
  logic [8:0]            mark_end;
  logic [LABEL_BITS-1:0] mark_label;
  logic                  mark_written;
  logic                  mark_relabeled;
  logic [8:0]            mark_start_next;
  logic [8:0]            mark_end_next;
  logic [LABEL_BITS-1:0] mark_label_next;

  assign mark_written    = write_pending && write_slot == mark;
  assign mark_relabeled  = relabel_pending && mark_label == relabel_loser;
  assign mark_start_next = mark_written ? write_start : mark_start;
  assign mark_end_next   = mark_written ? write_end : mark_end;
  assign mark_label_next = (mark_written || mark_relabeled) ? update_label : mark_label;

  always_ff @(posedge clk) begin
    mark_start <= mark_start_next;
    mark_end   <= mark_end_next;
    mark_label <= mark_label_next;
  end

  // HEAD READ
  // The head's fields are registers, loaded a cycle ahead from the slot after the
  // head or from the mark copy. The slot after the head still lacks the pending
  // relabel, and a merge in the same cycle relabels it too, so both are applied on
  // the way in. A slot pushed in the last cycle belongs to the current row, which
  // the head reaches only after a row end, so the slot read never needs the
  // pending push.
  logic [8:0]            ahead_start;
  logic [8:0]            ahead_end;
  logic [LABEL_BITS-1:0] ahead_label_stored;
  logic [LABEL_BITS-1:0] ahead_label;

  assign ahead_start        = slot_start[head_next];
  assign ahead_end          = slot_end[head_next];
  assign ahead_label_stored = slot_label[head_next];
  assign ahead_label        = (relabel_pending && ahead_label_stored == relabel_loser) ? update_label : ahead_label_stored;

  always_ff @(posedge clk) begin
    if (row_end) begin
      head_start <= mark_start_next;
      head_end   <= mark_end_next;
      head_label <= mark_label_next;
    end else if (pop) begin
      head_start <= ahead_start;
      head_end   <= ahead_end;
      head_label <= (merge && ahead_label == merge_loser) ? push_label : ahead_label;
    end else if (merge && head_label == merge_loser) begin
      head_label <= push_label;
    end
  end

endmodule
