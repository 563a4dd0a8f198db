// Record scheduler: releases each band's records 8,192 cycles after its last range beat.
module sdd_record_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        abort,

  // bands from the splitter
  input  logic        band_last_beat,
  output logic        queue_full,

  // record port from the labeler
  input  logic        record_valid,
  output logic        record_ready,
  input  logic        record_band_end,
  input  logic [8:0]  record_first_column,
  input  logic [8:0]  record_last_column,
  input  logic [10:0] record_first_row,
  input  logic [10:0] record_last_row,
  input  logic [23:0] record_area,
  input  logic [39:0] record_volume,
  input  logic [15:0] record_overflow_runs,
  input  logic [15:0] record_frame,
  input  logic [7:0]  record_band,

  // status register
  input  logic        sticky_late,
  output logic        late,
  output logic        record_sent,
  output logic        band_sent,
  output logic [15:0] overflow_runs_add,

  // record stream
  output logic [63:0] m_rec_tdata,
  output logic        m_rec_tvalid,
  input  logic        m_rec_tready,
  output logic        m_rec_tlast
);

  // The splitter reports a band's last beat two cycles after its acceptance at the port,
  // one for the port registers and one for its own register, and the first
  // beat is loaded into the output register one cycle before it is offered.
  localparam logic [13:0] LAUNCH_OFFSET = 14'd8189;
  localparam int          BANDS         = 4;

  // CYCLE COUNT
  logic [13:0] cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 1'b1;
    end
  end

  // RESERVATIONS
  // A band holds a place from its last range beat until its trailer is emitted.
  // This bounds both the record queue and the timestamps to four bands.
  // The full flag is a register of its own, since it crosses the die to the
  // splitter's input ready.
  logic [2:0] reserved;
  logic [2:0] reserved_next;
  logic       trailer_emit;

  assign reserved_next = abort ? 3'd0 : reserved + 3'(band_last_beat) - 3'(trailer_emit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved   <= '0;
      queue_full <= 1'b0;
    end else begin
      reserved   <= reserved_next;
      queue_full <= reserved_next == 3'(BANDS);
    end
  end

  // TIMESTAMPS
  logic [BANDS-1:0][13:0] launch;
  logic [BANDS-1:0]       missed;
  logic [1:0]             stamp_head;
  logic [2:0]             stamp_count;
  logic [1:0]             stamp_tail;
  logic                   stamp_pop;
  logic [BANDS-1:0]       stamp_valid;
  logic [BANDS-1:0]       stamp_due;
  logic                   head_due;
  logic                   head_missed;

  assign stamp_tail = stamp_head + stamp_count[1:0];

  // The launch compare is registered one cycle ahead, so a release decision
  // comes from flops and the labeler's table read port sees it early.
  // A slot being written still holds the previous band's launch, which is not compared.
  for (genvar b = 0; b < BANDS; b++) begin : g_stamp
    logic write;
    logic due_next;

    assign write          = band_last_beat && stamp_tail == 2'(b);
    assign stamp_valid[b] = 3'(2'(b - stamp_head)) < stamp_count;
    assign stamp_due[b]   = stamp_valid[b] && due_next;

    always_ff @(posedge clk) begin
      if (write) begin
        launch[b] <= cycle + LAUNCH_OFFSET;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        due_next <= 1'b0;
      end else begin
        due_next <= !write && cycle + 1'b1 == launch[b];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        missed[b] <= 1'b0;
      end else if (write) begin
        missed[b] <= 1'b0;
      end else if (stamp_due[b]) begin
        missed[b] <= 1'b1;
      end
    end
  end

  assign head_due    = stamp_due[stamp_head];
  assign head_missed = missed[stamp_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_head  <= '0;
      stamp_count <= '0;
    end else if (abort) begin
      stamp_head  <= '0;
      stamp_count <= '0;
    end else begin
      if (stamp_pop) begin
        stamp_head <= stamp_head + 1'b1;
      end
      stamp_count <= stamp_count + 3'(band_last_beat) - 3'(stamp_pop);
    end
  end

  // BEAT EXPANSION
  // Regions give two beats, a band end the overflow record if used and the trailer.
  logic        first_pending;
  logic        band_late;
  logic [1:0]  beat;
  logic [7:0]  record_count;
  logic        overflow_used;
  logic        emit_trailer;
  logic        emit_record_end;
  logic        item_done;
  logic        release_ready;
  logic        space;
  logic        emit;
  logic        emit_on_time;
  logic        lands_in_output;
  logic        late_now;
  logic        missed_release;
  logic [63:0] emit_data;

  assign overflow_used   = record_overflow_runs != '0;
  assign emit_trailer    = record_band_end && (!overflow_used || beat == 2'd2);
  assign emit_record_end = beat == 2'd1;
  assign item_done       = emit_trailer || (!record_band_end && beat == 2'd1);
  assign release_ready   = !first_pending || (stamp_count != '0 && (head_due || head_missed));
  assign emit            = record_valid && space && release_ready;
  assign record_ready    = emit && item_done;
  assign trailer_emit    = emit && emit_trailer;
  assign stamp_pop       = emit && first_pending;

  // A band is on time when its first beat enters the output register in the
  // cycle before its release, so that the beat is offered in its release cycle.
  // Any other band due in that cycle has missed its release. A waiting band's
  // launch time comes round again with every wrap of the cycle count, so only
  // a band not yet marked missed can miss.
  assign emit_on_time   = head_due && !head_missed && lands_in_output;
  assign late_now       = first_pending ? !emit_on_time : band_late;
  assign missed_release = |(stamp_due & ~missed) && !(emit && first_pending && emit_on_time);

  always_comb begin
    if (emit_trailer) begin
      emit_data = {late_now, 15'd0, record_overflow_runs, record_count, record_band, record_frame};
    end else if (beat == 2'd0) begin
      emit_data = {record_band_end, 7'd0, record_frame, record_last_row, record_first_row,
                   record_last_column, record_first_column};
    end else begin
      emit_data = {record_volume, record_area};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b1;
      band_late     <= 1'b0;
      beat          <= '0;
      record_count  <= '0;
    end else if (abort) begin
      first_pending <= 1'b1;
      band_late     <= 1'b0;
      beat          <= '0;
      record_count  <= '0;
    end else begin
      if (emit && first_pending) begin
        band_late <= !emit_on_time;
      end
      if (emit) begin
        first_pending <= emit_trailer;
        if (item_done) begin
          beat <= '0;
        end else begin
          beat <= beat + 1'b1;
        end
        if (emit_trailer) begin
          record_count <= '0;
        end else if (beat == 2'd0) begin
          record_count <= record_count + 1'b1;
        end
      end
    end
  end

  // OUTPUT REGISTERS
  // The next-beat register keeps m_rec_tready off the paths into the labeler.
  logic        output_pop;
  logic        output_load;
  logic        next_valid;
  logic        next_load;
  logic        next_last;
  logic        next_record_end;
  logic        output_record_end;
  logic [63:0] next_data;
  logic        output_clk;
  logic        next_clk;
  logic [63:0] output_data;
  logic        output_last;
  logic        output_late;
  logic        output_sticky;
  logic [61:0] output_fields;

  assign space           = !next_valid;
  assign output_pop      = m_rec_tvalid && m_rec_tready;
  assign output_load     = (!m_rec_tvalid || m_rec_tready) && (next_valid || emit);
  assign lands_in_output = !m_rec_tvalid || m_rec_tready;
  assign next_load       = emit && m_rec_tvalid && !m_rec_tready;
  assign output_data     = next_valid ? next_data : emit_data;
  assign output_last     = next_valid ? next_last : emit_trailer;
  assign m_rec_tdata     = {output_late, output_sticky, output_fields};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_rec_tvalid      <= 1'b0;
      m_rec_tlast       <= 1'b0;
      output_record_end <= 1'b0;
      output_late       <= 1'b0;
      output_sticky     <= 1'b0;
      next_valid        <= 1'b0;
    end else if (abort) begin
      // A beat already offered stays until it transfers, and only the beats behind it are dropped.
      if (!m_rec_tvalid || m_rec_tready) begin
        m_rec_tvalid      <= 1'b0;
        m_rec_tlast       <= 1'b0;
        output_record_end <= 1'b0;
        output_late       <= 1'b0;
        output_sticky     <= 1'b0;
      end
      next_valid <= 1'b0;
    end else begin
      // A trailer's sticky bit is taken as it enters the output register. The
      // status register shows a missed release two cycles after it is found
      // here, so the two newer ones are added directly.
      if (output_load) begin
        m_rec_tvalid      <= 1'b1;
        m_rec_tlast       <= output_last;
        output_record_end <= next_valid ? next_record_end : emit_record_end;
        output_late       <= output_data[63];
        output_sticky     <= output_last ? (sticky_late || late || missed_release || output_data[63]) :
                                           output_data[62];
      end else if (output_pop) begin
        m_rec_tvalid <= 1'b0;
      end
      if (next_load) begin
        next_valid <= 1'b1;
      end else if (output_load) begin
        next_valid <= 1'b0;
      end
    end
  end

  sdd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  sdd_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (test_enable),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge output_clk) begin
    output_fields <= output_data[61:0];
  end

  always_ff @(posedge next_clk) begin
    next_data       <= emit_data;
    next_last       <= emit_trailer;
    next_record_end <= emit_record_end;
  end

  // COUNTERS
  // The late pulse marks each missed release, in the release cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_sent       <= 1'b0;
      band_sent         <= 1'b0;
      late              <= 1'b0;
      overflow_runs_add <= '0;
    end else begin
      record_sent <= output_pop && output_record_end;
      band_sent   <= output_pop && m_rec_tlast;
      late        <= missed_release;
      if (output_pop && m_rec_tlast) begin
        overflow_runs_add <= m_rec_tdata[47:32];
      end
    end
  end

endmodule
