// Ingress splitter: buffers the range and model streams and fans each beat out to its lanes.
module sdd_stream_splitter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // RANGE STREAM
  input  logic [31:0]      s_range_tdata,
  input  logic             s_range_tvalid,
  output logic             s_range_tready,
  input  logic             s_range_tlast,
  input  logic             s_range_tuser,

  // MODEL STREAM
  input  logic [31:0]      s_model_tdata,
  input  logic             s_model_tvalid,
  output logic             s_model_tready,
  input  logic             s_model_tlast,
  input  logic             s_model_tuser,

  // LANE BEATS
  output logic [3:0]       rng_valid,
  input  logic [3:0]       rng_ready,
  output logic [3:0][31:0] rng_data,
  output logic [3:0]       rng_sof,
  output logic [3:0]       rng_eol,
  output logic [3:0]       mdl_valid,
  input  logic [3:0]       mdl_ready,
  output logic [3:0][31:0] mdl_data,
  output logic [3:0]       mdl_sof,
  output logic [3:0]       mdl_eol,

  // LANE 3 RUN STREAM, OBSERVED
  input  logic             lane3_run_valid,
  input  logic             lane3_run_ready,
  input  logic             lane3_run_eor,
  input  logic             lane3_run_band_end,

  // RECORD SCHEDULER AND BIST
  input  logic             queue_full,
  input  logic             band_sent,
  input  logic             halt,
  input  logic             abort_inspection,

  // CONFIGURATION
  input  logic [7:0]       shadow_frame_bands,
  input  logic [14:0]      shadow_tolerance,
  input  logic [15:0]      shadow_det_threshold,
  output logic [7:0]       cfg_frame_bands,
  output logic [14:0]      cfg_tolerance,
  output logic [15:0]      cfg_det_threshold,

  // STATUS
  output logic             band_last_beat,
  output logic             frame_error,
  output logic             band_in_flight
);

  // Beats 60k-2 to 60k+61 hold lane k's columns 120k-4 to 120k+123.
  // Lane k's first and last beats are bytes k of these words.
  localparam logic [31:0] LANE_FIRST     = {8'd178, 8'd118, 8'd58, 8'd0};
  localparam logic [31:0] LANE_LAST      = {8'd239, 8'd181, 8'd121, 8'd61};
  localparam logic [7:0]  LINE_LAST_BEAT = 8'd239;

  typedef struct packed {
    logic [3:0]  eol;
    logic [3:0]  sof;
    logic [3:0]  need;
    logic [31:0] data;
  } lane_beat_t;

  logic                 tready;
  logic                 tready_next;

  logic                 port_range_valid;
  logic [31:0]          port_range_data;
  logic                 port_range_last;
  logic                 port_range_user;
  logic                 port_model_valid;
  logic [31:0]          port_model_data;
  logic                 port_model_last;
  logic                 port_model_user;

  logic                 range_push;
  logic                 range_keep;
  logic                 range_sync;
  logic [7:0]           range_beat;
  logic [2:0]           range_line;
  logic [7:0]           range_band;
  logic [7:0]           range_pos_beat;
  logic [2:0]           range_pos_line;
  logic [7:0]           range_pos_band;
  logic                 range_beat_end;
  logic                 range_line_end;
  logic                 range_band_end;
  logic                 range_frame_start;
  logic                 range_sync_next;
  logic [7:0]           range_beat_next;
  logic [2:0]           range_line_next;
  logic                 range_last_now;
  logic                 range_last_next;
  logic                 range_last_after;
  lane_beat_t           range_tag;
  logic                 range_tlast_error;
  logic                 range_tuser_error;
  logic                 band_last_accept;
  logic                 band_frame_end;
  logic [7:0]           band_frame_bands;
  logic [14:0]          band_tolerance;
  logic [15:0]          band_det_threshold;

  logic                 model_push;
  logic                 model_keep;
  logic                 model_sync;
  logic [7:0]           model_beat;
  logic                 model_first_line;
  logic [7:0]           model_pos_beat;
  logic                 model_pos_first_line;
  lane_beat_t           model_tag;
  logic                 model_tlast_error;

  logic                 range_head_valid;
  lane_beat_t           range_head;
  logic                 range_pop;
  logic [1:0]           range_count_next;
  logic                 range_room;
  logic                 range_stage_free;

  logic                 model_head_valid;
  lane_beat_t           model_head;
  logic                 model_pop;
  logic [1:0]           model_count_next;
  logic                 model_room;
  logic                 model_stage_free;

  logic                 lane3_band_streaming;
  logic                 lane3_band_started;
  logic                 lane3_band_done;
  logic [1:0]           lane3_pending;
  logic                 lane3_waits_last;
  logic                 release_last;
  logic [2:0]           bands_unsent;

  // PORT HANDSHAKE
  // One registered ready serves both streams, so they stall together.
  assign s_range_tready = tready;
  assign s_model_tready = tready;

  // PORT REGISTERS
  // Every stream input is taken into this bank beside the west pins, and only the bank
  // fans out along the ingress strip. The bank is loaded in every cycle without a clock
  // gate, so its clock arrives with the other port registers'.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_range_valid <= 1'b0;
      port_model_valid <= 1'b0;
    end else begin
      port_range_valid <= s_range_tvalid && tready;
      port_model_valid <= s_model_tvalid && tready;
    end
  end

  always_ff @(posedge clk) begin
    port_range_data <= s_range_tdata;
    port_range_last <= s_range_tlast;
    port_range_user <= s_range_tuser;
    port_model_data <= s_model_tdata;
    port_model_last <= s_model_tlast;
    port_model_user <= s_model_tuser;
  end

  // A beat in the bank was accepted at the port in the cycle before, and it always moves on.
  assign range_push = port_range_valid;
  assign model_push = port_model_valid;

  // RANGE POSITION
  // Until the first tuser the beats are taken and dropped.
  assign range_keep        = range_push && (range_sync || port_range_user);
  assign range_pos_beat    = range_sync ? range_beat : 8'd0;
  assign range_pos_line    = range_sync ? range_line : 3'd0;
  assign range_pos_band    = range_sync ? range_band : 8'd0;
  assign range_beat_end    = range_pos_beat == LINE_LAST_BEAT;
  assign range_line_end    = range_pos_line == 3'd7;
  assign range_band_end    = range_pos_band == band_frame_bands - 8'd1;
  assign range_frame_start = (range_pos_beat == 8'd0) && (range_pos_line == 3'd0) && (range_pos_band == 8'd0);

  assign range_sync_next = range_sync || range_keep;
  assign range_beat_next = !range_keep ? range_beat :
                           range_beat_end ? 8'd0 : range_pos_beat + 8'd1;
  assign range_line_next = !range_keep ? range_line :
                           !range_beat_end ? range_pos_line :
                           range_line_end ? 3'd0 : range_pos_line + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_sync <= 1'b0;
      range_beat <= 8'd0;
      range_line <= 3'd0;
      range_band <= 8'd0;
    end else if (abort_inspection) begin
      range_sync <= 1'b0;
      range_beat <= 8'd0;
      range_line <= 3'd0;
      range_band <= 8'd0;
    end else if (range_keep) begin
      range_sync <= range_sync_next;
      range_beat <= range_beat_next;
      range_line <= range_line_next;
      if (range_beat_end && range_line_end) begin
        range_band <= range_band_end ? 8'd0 : range_pos_band + 8'd1;
      end else begin
        range_band <= range_pos_band;
      end
    end
  end

  // RANGE CHECKS
  // The counters keep to the configured length whatever tlast and tuser say.
  assign range_tlast_error = range_keep && (port_range_last != range_beat_end);
  assign range_tuser_error = range_push && range_sync && (port_range_user != range_frame_start);
  assign band_last_accept  = range_keep && range_beat_end && range_line_end;

  // The scheduler stamps the band two cycles after acceptance at the port and allows for them.
  // A last beat that the port took in the cycle of a BIST start reaches the bank in the abort
  // cycle, so it is dropped here like the rest of the band.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_last_beat <= 1'b0;
      band_frame_end <= 1'b0;
    end else begin
      band_last_beat <= band_last_accept && !abort_inspection;
      band_frame_end <= range_band_end;
    end
  end

  // MODEL POSITION
  // Model frame starts follow tuser alone, because the model runs ahead of the band configuration.
  assign model_keep           = model_push && (model_sync || port_model_user);
  assign model_pos_beat       = model_sync ? model_beat : 8'd0;
  assign model_pos_first_line = (model_pos_beat == 8'd0) ? port_model_user : model_first_line;
  assign model_tlast_error    = model_keep && (port_model_last != (model_pos_beat == LINE_LAST_BEAT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_sync       <= 1'b0;
      model_beat       <= 8'd0;
      model_first_line <= 1'b0;
    end else if (abort_inspection) begin
      model_sync       <= 1'b0;
      model_beat       <= 8'd0;
      model_first_line <= 1'b0;
    end else if (model_keep) begin
      model_sync       <= 1'b1;
      model_beat       <= (model_pos_beat == LINE_LAST_BEAT) ? 8'd0 : model_pos_beat + 8'd1;
      model_first_line <= model_pos_first_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= range_tlast_error || range_tuser_error || model_tlast_error;
    end
  end

  // LANE TAGS
  // The differences wrap for beats left of a lane, which puts them out of its span.
  for (genvar k = 0; k < 4; k++) begin : g_tag
    localparam logic [7:0] FIRST = LANE_FIRST[8*k +: 8];
    localparam logic [7:0] LAST  = LANE_LAST[8*k +: 8];

    assign range_tag.need[k] = (range_pos_beat - FIRST) <= (LAST - FIRST);
    assign range_tag.sof[k]  = (range_pos_beat == FIRST) && (range_pos_line == 3'd0) && (range_pos_band == 8'd0);
    assign range_tag.eol[k]  = range_pos_beat == LAST;
    assign model_tag.need[k] = (model_pos_beat - FIRST) <= (LAST - FIRST);
    assign model_tag.sof[k]  = (model_pos_beat == FIRST) && model_pos_first_line;
    assign model_tag.eol[k]  = model_pos_beat == LAST;
  end

  assign range_tag.data = port_range_data;
  assign model_tag.data = port_model_data;

  // BUFFERS
  sdd_skid_buffer #(
    .WIDTH ($bits(lane_beat_t))
  ) u_range_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .flush       (abort_inspection),
    .push        (range_keep),
    .push_data   (range_tag),
    .pop         (range_pop),
    .head_valid  (range_head_valid),
    .head_data   (range_head),
    .count_next  (range_count_next)
  );

  sdd_skid_buffer #(
    .WIDTH ($bits(lane_beat_t))
  ) u_model_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .flush       (abort_inspection),
    .push        (model_keep),
    .push_data   (model_tag),
    .pop         (model_pop),
    .head_valid  (model_head_valid),
    .head_data   (model_head),
    .count_next  (model_count_next)
  );

  // LANE BEAT REGISTERS
  // Each lane's beat comes from its own register, so no lane pin waits for another lane's
  // ready or for halt. A lane takes its beat when it is ready, and the next beat loads once
  // every lane has taken the current one, so the lanes are never more than one beat apart.
  assign range_stage_free = &(~rng_valid | rng_ready);
  assign model_stage_free = &(~mdl_valid | mdl_ready);

  assign range_pop = range_head_valid && !halt && range_stage_free;
  assign model_pop = model_head_valid && !halt && model_stage_free;

  // Halt always precedes an abort, so a beat not yet taken is dropped with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rng_valid <= 4'd0;
      mdl_valid <= 4'd0;
    end else if (halt || abort_inspection) begin
      rng_valid <= 4'd0;
      mdl_valid <= 4'd0;
    end else begin
      rng_valid <= range_pop ? range_head.need : rng_valid & ~rng_ready;
      mdl_valid <= model_pop ? model_head.need : mdl_valid & ~mdl_ready;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic        range_clk;
    logic        model_clk;
    logic [31:0] range_data;
    logic [31:0] model_data;
    logic        range_sof;
    logic        range_eol;
    logic        model_sof;
    logic        model_eol;

    sdd_clock_gate u_range_gate (
      .clk         (clk),
      .enable      (range_pop && range_head.need[k]),
      .test_enable (test_enable),
      .gated_clk   (range_clk)
    );

    sdd_clock_gate u_model_gate (
      .clk         (clk),
      .enable      (model_pop && model_head.need[k]),
      .test_enable (test_enable),
      .gated_clk   (model_clk)
    );

    always_ff @(posedge range_clk) begin
      range_data <= range_head.data;
      range_sof  <= range_head.sof[k];
      range_eol  <= range_head.eol[k];
    end

    always_ff @(posedge model_clk) begin
      model_data <= model_head.data;
      model_sof  <= model_head.sof[k];
      model_eol  <= model_head.eol[k];
    end

    assign rng_data[k] = range_data;
    assign rng_sof[k]  = range_sof;
    assign rng_eol[k]  = range_eol;
    assign mdl_data[k] = model_data;
    assign mdl_sof[k]  = model_sof;
    assign mdl_eol[k]  = model_eol;
  end

  // LANE 3 BAND PROGRESS
  // Lane 3's row streamer starts a band only after that band's last tile, so the first run of a
  // band shows that its tiles are done. The band counts take the registered last beat, so the
  // input valid does not reach them; a halt is always followed by an abort, which clears them.
  // Until the count catches up, the beat in the range buffer keeps the band in flight.
  assign lane3_band_started = lane3_run_valid && !lane3_band_streaming;
  assign lane3_band_done    = lane3_run_valid && lane3_run_ready && lane3_run_eor && lane3_run_band_end;

  // The lanes take the abort one cycle late, so run activity is ignored while BIST holds the core.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane3_band_streaming <= 1'b0;
      lane3_pending        <= 2'd0;
    end else if (abort_inspection) begin
      lane3_band_streaming <= 1'b0;
      lane3_pending        <= 2'd0;
    end else if (!halt) begin
      lane3_band_streaming <= (lane3_band_streaming || lane3_band_started) && !lane3_band_done;
      lane3_pending        <= lane3_pending + {1'b0, band_last_beat} - {1'b0, lane3_band_started};
    end
  end

  // LAST BEAT OF A BAND
  // The band's last range beat is taken only when lane 3 can take it as soon as it arrives, so
  // the record deadline starts with its tiles. The ready is registered and lane 3 only shows its
  // readiness for that beat once the beat before it has arrived, so we release on either of
  // two proofs: lane 3 has begun to stream the previous band (no bubble at full rate), or the
  // bank, the buffer and lane 3's beat register are empty and lane 3 is ready while waiting
  // for exactly that beat.
  //
  // The ready for the next cycle is decided before the port bank shows whether a beat is
  // being accepted now, so the last beat is held back if it would be next in either case.
  // Only a cycle in which the source had no beat can cost a bubble, and only while the
  // release is withheld.
  assign range_last_now   = range_sync && (range_beat == LINE_LAST_BEAT) && (range_line == 3'd7);
  assign range_last_next  = range_sync_next && (range_beat_next == LINE_LAST_BEAT) && (range_line_next == 3'd7);
  assign range_last_after = range_sync_next && (range_beat_next == LINE_LAST_BEAT - 8'd1) && (range_line_next == 3'd7);
  assign lane3_waits_last = range_last_now && !range_push && !range_head_valid && !rng_valid[3] && rng_ready[3];
  assign release_last     = !queue_full && ((lane3_pending == 2'd0) || lane3_waits_last);

  // A beat can still arrive from the bank in the next cycle whenever the port is ready now,
  // so one entry of each buffer is kept for it.
  assign range_room = {1'b0, range_count_next} + 3'(tready) <= 3'd2;
  assign model_room = {1'b0, model_count_next} + 3'(tready) <= 3'd2;

  assign tready_next = !halt && !abort_inspection && range_room && model_room &&
                       (!(range_last_next || (tready && range_last_after)) || release_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready <= 1'b0;
    end else begin
      tready <= tready_next;
    end
  end

  // BAND CONFIGURATION
  // Copied from the shadow registers in the cycle after a band's last range beat is taken, the
  // frame length only at a frame's end, and continuously while the range stream waits for its
  // frame start. The copy is driven from registers alone, so it can sit away from the ports.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_frame_bands   <= 8'd10;
      band_tolerance     <= 15'd5;
      band_det_threshold <= 16'd1;
    end else if (!range_sync || abort_inspection) begin
      band_frame_bands   <= shadow_frame_bands;
      band_tolerance     <= shadow_tolerance;
      band_det_threshold <= shadow_det_threshold;
    end else if (band_last_beat) begin
      band_tolerance     <= shadow_tolerance;
      band_det_threshold <= shadow_det_threshold;
      if (band_frame_end) begin
        band_frame_bands <= shadow_frame_bands;
      end
    end
  end

  // The lanes' copy drives only their configuration pins, which face the spine, so it can be
  // placed there. It changes four cycles after the band's last beat is accepted at the port,
  // which is the earliest cycle in which a lane can take the next band's first beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_frame_bands   <= 8'd10;
      cfg_tolerance     <= 15'd5;
      cfg_det_threshold <= 16'd1;
    end else begin
      cfg_frame_bands   <= band_frame_bands;
      cfg_tolerance     <= band_tolerance;
      cfg_det_threshold <= band_det_threshold;
    end
  end

  // BAND IN FLIGHT
  // A band is in flight from its first range beat until its trailer has been sent. A trailer
  // counted in the cycle after the abort belongs to the dropped bands, so it is ignored as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bands_unsent <= 3'd0;
    end else if (abort_inspection) begin
      bands_unsent <= 3'd0;
    end else if (!halt) begin
      bands_unsent <= bands_unsent + {2'd0, band_last_beat} - {2'd0, band_sent};
    end
  end

  assign band_in_flight = range_keep || range_head_valid || (bands_unsent != 3'd0) ||
                          (range_sync && ((range_beat != 8'd0) || (range_line != 3'd0)));

endmodule
