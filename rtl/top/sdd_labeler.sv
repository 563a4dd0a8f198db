// Region labeler: joins the four lanes' runs of each row and tracks regions by 8-connectivity.
module sdd_labeler #(
  parameter int REGION_ENTRIES = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             abort,

  // lane run streams
  input  logic [3:0]       run_valid,
  output logic [3:0]       run_ready,
  input  logic [3:0]       run_eor,
  input  logic [3:0]       run_band_end,
  input  logic [3:0]       run_frame_end,
  input  logic [3:0][6:0]  run_start,
  input  logic [3:0][6:0]  run_end,
  input  logic [3:0][6:0]  run_count,
  input  logic [3:0][21:0] run_sum,
  // not used: a join is found from the global columns, and a lane's merged
  // 16th run is labeled like any other run
  input  logic [3:0]       run_edge_west,
  input  logic [3:0]       run_edge_east,
  input  logic [3:0]       run_overflow,

  // record port to the scheduler
  output logic             record_valid,
  input  logic             record_ready,
  output logic             record_band_end,
  output logic [8:0]       record_first_column,
  output logic [8:0]       record_last_column,
  output logic [10:0]      record_first_row,
  output logic [10:0]      record_last_row,
  output logic [23:0]      record_area,
  output logic [39:0]      record_volume,
  output logic [15:0]      record_overflow_runs,
  output logic [15:0]      record_frame,
  output logic [7:0]       record_band
);

  // Label 0 is the overflow entry and labels 1 to REGION_ENTRIES the table
  // entries, so the lower label of two always survives a merge.
  localparam int LABEL_BITS  = $clog2(REGION_ENTRIES + 1);
  localparam int INDEX_BITS  = $clog2(REGION_ENTRIES);
  // A region never spans frames: at most 2,040 rows x 480 columns of heights.
  localparam int AREA_BITS   = 20;
  localparam int VOLUME_BITS = 35;
  // Unretired previous-row runs and pushed current-row runs, at most 16 + 16 in
  // the lane being joined and 16 in each other lane.
  localparam int RUN_SLOTS   = 80;
  localparam int QUEUE_WIDTH = 9 + 9 + 11 + 11 + AREA_BITS + VOLUME_BITS + 10 + 1;

  // LANE INPUT
  // Each row is taken from lane 0 to lane 3. Only lane 3's row end goes on.
  logic [1:0]  lane;
  logic [1:0]  fifo_count;
  logic        fifo_write_slot;
  logic        fifo_read_slot;
  logic        band_wait;
  logic        take;
  logic        accept;
  logic        fifo_write;
  logic        fifo_pop;
  logic [8:0]  lane_base;
  logic        closed_any;
  logic        lanes_aborting;

  // The lanes register the abort once, so a run they still offer in the cycle after it belongs
  // to the dropped band and is not taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_aborting <= 1'b0;
    end else begin
      lanes_aborting <= abort;
    end
  end

  assign take       = fifo_count != 2'd2 && !band_wait && !lanes_aborting;
  assign accept     = run_valid[lane] && take;
  assign fifo_write = accept && (!run_eor[lane] || lane == 2'd3);

  always_comb begin
    run_ready = '0;
    run_ready[lane] = take;
  end

  // BAND START
  // A band's first row waits in lane 0 until the previous band's row end has
  // been labeled and the record reader has freed every closed entry. The new
  // band then finds the same free entries whatever the record pacing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_wait <= 1'b0;
    end else if (abort) begin
      band_wait <= 1'b0;
    end else if (accept && lane == 2'd3 && run_eor[lane] && run_band_end[lane]) begin
      band_wait <= 1'b1;
    end else if (fifo_count == 2'd0 && !closed_any) begin
      band_wait <= 1'b0;
    end
  end

  always_comb begin
    case (lane)
      2'd0:    lane_base = 9'd0;
      2'd1:    lane_base = 9'd120;
      2'd2:    lane_base = 9'd240;
      default: lane_base = 9'd360;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane            <= '0;
      fifo_count      <= '0;
      fifo_write_slot <= 1'b0;
      fifo_read_slot  <= 1'b0;
    end else if (abort) begin
      lane            <= '0;
      fifo_count      <= '0;
      fifo_write_slot <= 1'b0;
      fifo_read_slot  <= 1'b0;
    end else begin
      if (accept && run_eor[lane]) begin
        lane <= lane + 1'b1;
      end
      if (fifo_write) begin
        fifo_write_slot <= !fifo_write_slot;
      end
      if (fifo_pop) begin
        fifo_read_slot <= !fifo_read_slot;
      end
      fifo_count <= fifo_count + 2'(fifo_write) - 2'(fifo_pop);
    end
  end

  logic [1:0]       slot_row_end;
  logic [1:0]       slot_band_end;
  logic [1:0]       slot_frame_end;
  logic [1:0][8:0]  slot_start;
  logic [1:0][8:0]  slot_end;
  logic [1:0][6:0]  slot_count;
  logic [1:0][21:0] slot_sum;

  for (genvar s = 0; s < 2; s++) begin : g_fifo
    logic        slot_clk;
    logic        row_end_q;
    logic        band_end_q;
    logic        frame_end_q;
    logic [8:0]  start_q;
    logic [8:0]  end_q;
    logic [6:0]  count_q;
    logic [21:0] sum_q;

    sdd_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write && fifo_write_slot == 1'(s)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      row_end_q   <= run_eor[lane];
      band_end_q  <= run_band_end[lane];
      frame_end_q <= run_frame_end[lane];
      start_q     <= lane_base + 9'(run_start[lane]);
      end_q       <= lane_base + 9'(run_end[lane]);
      count_q     <= run_count[lane];
      sum_q       <= run_sum[lane];
    end

    assign slot_row_end[s]   = row_end_q;
    assign slot_band_end[s]  = band_end_q;
    assign slot_frame_end[s] = frame_end_q;
    assign slot_start[s]     = start_q;
    assign slot_end[s]       = end_q;
    assign slot_count[s]     = count_q;
    assign slot_sum[s]       = sum_q;
  end

  logic        input_valid;
  logic        input_row_end;
  logic        input_band_end;
  logic        input_frame_end;
  logic [8:0]  input_start;
  logic [8:0]  input_end;
  logic [6:0]  input_count;
  logic [21:0] input_sum;
  logic        input_run;

  assign input_valid     = fifo_count != 2'd0;
  assign input_row_end   = slot_row_end[fifo_read_slot];
  assign input_band_end  = slot_band_end[fifo_read_slot];
  assign input_frame_end = slot_frame_end[fifo_read_slot];
  assign input_start     = slot_start[fifo_read_slot];
  assign input_end       = slot_end[fifo_read_slot];
  assign input_count     = slot_count[fifo_read_slot];
  assign input_sum       = slot_sum[fifo_read_slot];
  assign input_run       = input_valid && !input_row_end;

  // CURRENT RUN AND PREVIOUS-ROW HEAD
  logic                  current_valid;
  logic [8:0]            current_start;
  logic [8:0]            current_end;
  logic [8:0]            current_count;
  logic [23:0]           current_sum;
  logic [LABEL_BITS-1:0] current_label;
  logic                  current_labeled;
  logic                  current_scanned;

  logic                  head_valid;
  logic [8:0]            head_start;
  logic [8:0]            head_end;
  logic [LABEL_BITS-1:0] head_label;

  // SCAN
  // Previous-row runs are compared with the current run one per cycle. A run
  // left of it retires, a touching run that ends inside it retires after the
  // union, and a touching run that reaches further stays for the next run.
  logic [9:0] current_reach;
  logic [9:0] head_reach;
  logic       scanning;
  logic       head_left;
  logic       head_meets;
  logic       head_touch;
  logic       head_pop;
  logic       head_retain;
  logic       scan_done;

  assign current_reach = {1'b0, current_end} + 10'd1;
  assign head_reach    = {1'b0, head_end} + 10'd1;
  assign scanning      = current_valid && !current_scanned && head_valid;
  assign head_left     = head_reach < {1'b0, current_start};
  assign head_meets    = {1'b0, head_start} <= current_reach;
  assign head_touch    = scanning && !head_left && head_meets;
  assign head_pop      = scanning && (head_left || (head_meets && head_end <= current_end));
  assign head_retain   = head_touch && head_end > current_end;
  assign scan_done     = current_valid &&
                         (current_scanned || !head_valid || (!head_left && !head_meets) || head_retain);

  // UNION
  logic                  union_first;
  logic                  union_merge;
  logic                  head_lower;
  logic [LABEL_BITS-1:0] survivor;
  logic [LABEL_BITS-1:0] loser;
  logic [LABEL_BITS-1:0] label_after;
  logic                  labeled_after;

  assign union_first   = head_touch && !current_labeled;
  assign union_merge   = head_touch && current_labeled && head_label != current_label;
  assign head_lower    = head_label < current_label;
  assign survivor      = head_lower ? head_label : current_label;
  assign loser         = head_lower ? current_label : head_label;
  assign label_after   = union_first ? head_label : (union_merge ? survivor : current_label);
  assign labeled_after = current_labeled || union_first;

  // FINISH
  // Once the scan is done the next input decides: a run that starts in the next
  // column (a lane edge) extends the current run, anything else ends it.
  logic                  finish;
  logic                  extend;
  logic                  push;
  logic                  row_end;
  logic                  load;
  logic                  allocate;
  logic                  free_any;
  logic [LABEL_BITS-1:0] free_label;
  logic [LABEL_BITS-1:0] push_label;

  assign finish     = scan_done && input_valid;
  assign extend     = finish && input_run && {1'b0, input_start} == current_reach;
  assign push       = finish && !extend;
  assign row_end    = !current_valid && input_valid && input_row_end;
  assign load       = !current_valid && input_run;
  assign push_label = labeled_after ? label_after : free_label;
  assign allocate   = push && !labeled_after && free_any;

  // STALL
  logic op_needed;
  logic op_ready;
  logic stall;
  logic step;

  assign op_needed = union_merge || push || row_end;
  assign stall     = op_needed && !op_ready;
  assign step      = !stall && !abort;
  assign fifo_pop  = step && (extend || (push && input_run) || load || row_end);

  // Every table operation also needs the update, so the table's strobes take
  // op_ready directly. This keeps the scan's compares off the row end's path to
  // the entries.
  logic table_step;

  assign table_step = op_ready && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid   <= 1'b0;
      current_labeled <= 1'b0;
      current_scanned <= 1'b0;
    end else if (abort) begin
      current_valid   <= 1'b0;
      current_labeled <= 1'b0;
      current_scanned <= 1'b0;
    end else if (!stall) begin
      if (extend) begin
        current_labeled <= labeled_after;
        current_scanned <= 1'b0;
      end else if (push || load) begin
        current_valid   <= input_run;
        current_labeled <= 1'b0;
        current_scanned <= 1'b0;
      end else begin
        current_labeled <= labeled_after;
        if (head_retain) begin
          current_scanned <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      if (extend) begin
        current_end   <= input_end;
        current_count <= current_count + 9'(input_count);
        current_sum   <= current_sum + 24'(input_sum);
        current_label <= label_after;
      end else if (push || load) begin
        current_start <= input_start;
        current_end   <= input_end;
        current_count <= 9'(input_count);
        current_sum   <= 24'(input_sum);
      end else begin
        current_label <= label_after;
      end
    end
  end

  // ROW COUNT
  logic [2:0] band_tag;
  logic [2:0] row_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_tag   <= '0;
      row_offset <= '0;
    end else if (abort) begin
      band_tag   <= '0;
      row_offset <= '0;
    end else if (step && row_end) begin
      if (input_band_end) begin
        band_tag   <= band_tag + 1'b1;
        row_offset <= '0;
      end else begin
        row_offset <= row_offset + 1'b1;
      end
    end
  end

  // RUN LIST
  sdd_run_list #(
    .SLOTS      (RUN_SLOTS),
    .LABEL_BITS (LABEL_BITS)
  ) u_run_list (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .clear          (abort),
    .head_valid     (head_valid),
    .head_start     (head_start),
    .head_end       (head_end),
    .head_label     (head_label),
    .pop            (step && head_pop),
    .push           (step && push),
    .push_start     (current_start),
    .push_end       (current_end),
    .push_label     (push_label),
    .merge          (step && union_merge),
    .merge_loser    (loser),
    .row_end        (step && row_end),
    .frame_end      (input_frame_end)
  );

  // REGION TABLE
  logic                   pending_any;
  logic [INDEX_BITS-1:0]  pending_index;
  logic [2:0]             pending_offset;
  logic                   pending_seen;
  logic [2:0]             pending_tag;
  logic                   fetch;

  logic                   stats_write;
  logic [INDEX_BITS-1:0]  stats_write_index;
  logic [8:0]             write_first_column;
  logic [8:0]             write_last_column;
  logic [10:0]            write_first_row;
  logic [AREA_BITS-1:0]   write_area;
  logic [VOLUME_BITS-1:0] write_volume;
  logic [6:0]             write_runs;
  logic                   write_runs_row;

  logic [INDEX_BITS-1:0]  update_read_index;
  logic [INDEX_BITS-1:0]  read_index;
  logic [8:0]             read_first_column;
  logic [8:0]             read_last_column;
  logic [10:0]            read_first_row;
  logic [AREA_BITS-1:0]   read_area;
  logic [VOLUME_BITS-1:0] read_volume;
  logic [6:0]             read_runs;
  logic                   read_runs_row;

  // The record reader has the read port whenever it fetches.
  assign read_index = fetch ? pending_index : update_read_index;

  sdd_region_table #(
    .ENTRIES     (REGION_ENTRIES),
    .LABEL_BITS  (LABEL_BITS),
    .INDEX_BITS  (INDEX_BITS),
    .AREA_BITS   (AREA_BITS),
    .VOLUME_BITS (VOLUME_BITS)
  ) u_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .clear              (abort),
    .free_any           (free_any),
    .free_label         (free_label),
    .allocate           (table_step && allocate),
    .seen_set           (table_step && push && push_label != '0),
    .seen_label         (push_label),
    .merge              (table_step && union_merge),
    .merge_loser        (loser),
    .close              (table_step && row_end),
    .close_all          (input_frame_end),
    .close_tag          (band_tag),
    .close_offset       (row_offset),
    .closed_any         (closed_any),
    .pending_tag        (pending_tag),
    .pending_any        (pending_any),
    .pending_index      (pending_index),
    .pending_offset     (pending_offset),
    .pending_seen       (pending_seen),
    .release_entry      (fetch),
    .stats_write        (stats_write),
    .stats_write_index  (stats_write_index),
    .write_first_column (write_first_column),
    .write_last_column  (write_last_column),
    .write_first_row    (write_first_row),
    .write_area         (write_area),
    .write_volume       (write_volume),
    .write_runs         (write_runs),
    .write_runs_row     (write_runs_row),
    .read_index         (read_index),
    .read_first_column  (read_first_column),
    .read_last_column   (read_last_column),
    .read_first_row     (read_first_row),
    .read_area          (read_area),
    .read_volume        (read_volume),
    .read_runs          (read_runs),
    .read_runs_row      (read_runs_row)
  );

  // STATISTICS UPDATE
  logic                   band_push;
  logic [8:0]             band_first_column;
  logic [8:0]             band_last_column;
  logic [10:0]            band_first_row;
  logic [10:0]            band_last_row;
  logic [AREA_BITS-1:0]   band_area;
  logic [VOLUME_BITS-1:0] band_volume;
  logic [9:0]             band_overflow_runs;
  logic                   band_frame_end;

  sdd_region_update #(
    .LABEL_BITS  (LABEL_BITS),
    .INDEX_BITS  (INDEX_BITS),
    .AREA_BITS   (AREA_BITS),
    .VOLUME_BITS (VOLUME_BITS)
  ) u_update (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .clear              (abort),
    .op_valid           (step && op_needed),
    .op_ready           (op_ready),
    .op_merge           (union_merge),
    .op_merge_loser     (loser),
    .op_merge_survivor  (survivor),
    .op_push            (push),
    .op_push_init       (allocate),
    .op_push_label      (push_label),
    .op_start           (current_start),
    .op_end             (current_end),
    .op_count           (current_count),
    .op_sum             (current_sum),
    .op_band_end        (input_band_end),
    .op_frame_end       (input_frame_end),
    .read_index         (update_read_index),
    .port_busy          (fetch),
    .read_first_column  (read_first_column),
    .read_last_column   (read_last_column),
    .read_first_row     (read_first_row),
    .read_area          (read_area),
    .read_volume        (read_volume),
    .read_runs          (read_runs),
    .read_runs_row      (read_runs_row),
    .stats_write        (stats_write),
    .stats_write_index  (stats_write_index),
    .write_first_column (write_first_column),
    .write_last_column  (write_last_column),
    .write_first_row    (write_first_row),
    .write_area         (write_area),
    .write_volume       (write_volume),
    .write_runs         (write_runs),
    .write_runs_row     (write_runs_row),
    .band_push          (band_push),
    .band_first_column  (band_first_column),
    .band_last_column   (band_last_column),
    .band_first_row     (band_first_row),
    .band_last_row      (band_last_row),
    .band_area          (band_area),
    .band_volume        (band_volume),
    .band_overflow_runs (band_overflow_runs),
    .band_frame_end     (band_frame_end)
  );

  // RECORD QUEUE
  logic                   queue_valid;
  logic                   queue_pop;
  logic [QUEUE_WIDTH-1:0] queue_data;
  logic [8:0]             queue_first_column;
  logic [8:0]             queue_last_column;
  logic [10:0]            queue_first_row;
  logic [10:0]            queue_last_row;
  logic [AREA_BITS-1:0]   queue_area;
  logic [VOLUME_BITS-1:0] queue_volume;
  logic [9:0]             queue_overflow_runs;
  logic                   queue_frame_end;

  sdd_record_queue #(
    .DEPTH (4),
    .WIDTH (QUEUE_WIDTH)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (abort),
    .push        (band_push),
    .push_data   ({band_first_column, band_last_column, band_first_row, band_last_row,
                   band_area, band_volume, band_overflow_runs, band_frame_end}),
    .pop         (queue_pop),
    .head_valid  (queue_valid),
    .head_data   (queue_data)
  );

  assign {queue_first_column, queue_last_column, queue_first_row, queue_last_row,
          queue_area, queue_volume, queue_overflow_runs, queue_frame_end} = queue_data;

  // RECORD READER
  sdd_record_reader #(
    .AREA_BITS   (AREA_BITS),
    .VOLUME_BITS (VOLUME_BITS)
  ) u_reader (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (test_enable),
    .clear                (abort),
    .queue_valid          (queue_valid),
    .queue_pop            (queue_pop),
    .queue_first_column   (queue_first_column),
    .queue_last_column    (queue_last_column),
    .queue_first_row      (queue_first_row),
    .queue_last_row       (queue_last_row),
    .queue_area           (queue_area),
    .queue_volume         (queue_volume),
    .queue_overflow_runs  (queue_overflow_runs),
    .queue_frame_end      (queue_frame_end),
    .pending_tag          (pending_tag),
    .pending_any          (pending_any),
    .pending_offset       (pending_offset),
    .pending_seen         (pending_seen),
    .fetch                (fetch),
    .read_first_column    (read_first_column),
    .read_last_column     (read_last_column),
    .read_first_row       (read_first_row),
    .read_area            (read_area),
    .read_volume          (read_volume),
    .record_valid         (record_valid),
    .record_ready         (record_ready),
    .record_band_end      (record_band_end),
    .record_first_column  (record_first_column),
    .record_last_column   (record_last_column),
    .record_first_row     (record_first_row),
    .record_last_row      (record_last_row),
    .record_area          (record_area),
    .record_volume        (record_volume),
    .record_overflow_runs (record_overflow_runs),
    .record_frame         (record_frame),
    .record_band          (record_band)
  );

endmodule
