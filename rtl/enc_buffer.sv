// Encapsulation buffer: port streams into bank pairs, per-queue egress to the fabric side.
module enc_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // STREAMS FROM THE PARTITIONS
  input  logic [3:0][255:0] enc_data,
  input  logic [3:0]        enc_valid,
  output logic [3:0]        enc_ready,
  input  logic [3:0]        enc_sop,
  input  logic [3:0]        enc_eop,
  input  logic [3:0][4:0]   enc_empty,
  input  logic [3:0][2:0]   enc_priority,
  input  logic [3:0]        enc_bad,
  input  logic [3:0]        enc_flush,
  output logic [3:0]        enc_flushed,
  output logic [3:0]        enc_slot_sync,  // pulse at cycle 0 of each port's own calendar
  output logic [3:0]        credit_return,

  // PAUSE STATE FROM RECEIVED PFC
  input  logic [7:0]        paused,

  // EGRESS STREAM TO THE FABRIC SIDE
  output logic [255:0]      egr_data,
  output logic              egr_valid,
  input  logic              egr_ready,
  output logic              egr_sop,
  output logic              egr_eop,
  output logic [4:0]        egr_empty,
  output logic              egr_starting,   // a first beat lands in the egress queue next cycle
  input  logic              egr_hold,       // a control frame goes first: start no frame

  // EVENTS FOR THE COUNTERS
  output logic [3:0]        bad_frame,      // freed as bad, one pulse per frame
  output logic [3:0]        excess_frame    // dropped over the port's cell limit
);

  import fcoe_pkg::*;

  localparam int MAX_FRAME_BEATS = 72;   // nine cells, above the largest legal frame

  // Lowest set bit of 32 by a tree of 2:1 selects
  function automatic logic [4:0] lowest_set(logic [31:0] bits);
    logic [5:0][31:0]      valid;
    logic [5:0][31:0][4:0] index;
    valid    = '0;
    index    = '0;
    valid[0] = bits;
    for (int l = 0; l < 5; l++) begin
      for (int n = 0; n < (32 >> (l + 1)); n++) begin
        valid[l+1][n] = valid[l][2*n] || valid[l][2*n+1];
        index[l+1][n] = valid[l][2*n] ? index[l][2*n] : (index[l][2*n+1] | 5'(1 << l));
      end
    end
    return index[5][0];
  endfunction

  // CALENDAR
  logic [3:0]      cycle;
  logic [1:0]      fabric_pair;
  logic [3:0][1:0] port_pair;
  logic [3:0]      port_active;
  logic [3:0][1:0] pair_port;
  logic [3:0]      pair_fabric;

  bank_calendar u_calendar (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .fabric_pair (fabric_pair),
    .port_pair   (port_pair),
    .port_active (port_active),
    .pair_port   (pair_port),
    .pair_fabric (pair_fabric)
  );

  // Port p's own calendar starts in cycle 4p
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_slot_sync <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        enc_slot_sync[p] <= cycle == 4'(4 * p - 1);
      end
    end
  end

  // QUEUE MANAGER
  logic [3:0]        alloc_available;
  logic [3:0][6:0]   alloc_cell;
  logic [3:0]        take;
  logic [3:0][4:0]   take_queue;
  logic [3:0]        take_chain;
  logic [3:0][6:0]   take_previous;
  logic [3:0]        mark;
  logic [3:0][6:0]   mark_cell;
  logic [3:0][10:0]  mark_info;
  logic [3:0]        link;
  logic [3:0][4:0]   link_queue;
  logic [3:0][6:0]   link_first;
  logic [3:0][6:0]   link_last;
  logic              access;
  logic [6:0]        access_lookup;
  logic              access_release;
  logic              access_advance;
  logic [6:0]        access_cell;
  logic [4:0]        access_queue;
  logic [6:0]        access_next;
  logic [10:0]       access_info;
  logic [3:0]        close;
  logic [3:0]        drop;
  logic [31:0]       queue_ready;
  logic [31:0][6:0]  queue_head;
  logic [31:0]       queue_xoff_unused;
  logic [31:0]       queue_full_unused;
  logic              shared_xoff_unused;
  logic [7:0]        free_cells_unused;
  logic [3:0][7:0]   port_cells;

  queue_manager #(
    .WRITERS    (4),
    .THRESHOLDS (0),
    .PORT_LIMIT (PORT_CELL_MAX),
    .LOCAL_FREE (1)
  ) u_queues (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .xoff_cells        (8'd0),
    .xon_cells         (8'd0),
    .shared_xoff_cells (8'd0),
    .alloc_available   (alloc_available),
    .alloc_cell        (alloc_cell),
    .take              (take),
    .take_queue        (take_queue),
    .take_chain        (take_chain),
    .take_previous     (take_previous),
    .mark              (mark),
    .mark_cell         (mark_cell),
    .mark_info         (mark_info),
    .link              (link),
    .link_queue        (link_queue),
    .link_first        (link_first),
    .link_last         (link_last),
    .access            (access),
    .access_lookup     (access_lookup),
    .access_release    (access_release),
    .access_advance    (access_advance),
    .access_cell       (access_cell),
    .access_queue      (access_queue),
    .access_next       (access_next),
    .access_info       (access_info),
    .close             (close),
    .close_free        (drop),
    .queue_ready       (queue_ready),
    .queue_head        (queue_head),
    .queue_xoff        (queue_xoff_unused),
    .queue_full        (queue_full_unused),
    .shared_xoff       (shared_xoff_unused),
    .free_cells        (free_cells_unused),
    .writer_cells      (port_cells)
  );

  // SHARED STATE
  logic [3:0]             write_valid;
  logic [3:0][7:0]        write_row;
  logic [3:0][255:0]      write_data;
  logic [3:0]             flush_q;
  logic [3:0]             egress_credit;
  logic                   egress_active;
  logic [4:0]             egress_queue;
  logic                   flush_active;
  logic [4:0]             flush_queue;

  // PORT WRITE PATHS
  // A port presents each beat so that it reaches the boundary flop in a slot of
  // the pair it belongs to, and the beat is written from there in that cycle.
  for (genvar p = 0; p < 4; p++) begin : g_port
    // Boundary flops
    logic         in_valid;
    logic         in_sop;
    logic         in_eop;
    logic [4:0]   in_empty;
    logic [2:0]   in_priority;
    logic         in_bad;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid     <= 1'b0;
        flush_q[p]   <= 1'b0;
        enc_ready[p] <= 1'b0;
      end else begin
        in_valid     <= enc_valid[p];
        flush_q[p]   <= enc_flush[p];
        enc_ready[p] <= !flush_q[p];
      end
    end

    always_ff @(posedge clk) begin
      write_data[p] <= enc_data[p];
      in_sop        <= enc_sop[p];
      in_eop        <= enc_eop[p];
      in_empty      <= enc_empty[p];
      in_priority   <= enc_priority[p];
      in_bad        <= enc_bad[p];
    end

    // Frame state
    logic       frame_active;
    logic       frame_dropping;
    logic       frame_credit;
    logic       frame_excess;
    logic       frame_oversize;
    logic [4:0] frame_queue;
    logic [1:0] frame_start_pair;
    logic [4:0] frame_first;   // offsets in the port's region of cells
    logic [4:0] frame_cell;
    logic [6:0] frame_beat;

    logic       orphan;
    logic [6:0] beat_index;
    logic [4:0] beat_queue;
    logic [1:0] beat_start_pair;
    logic       misaligned;
    logic       cell_needed;
    logic       oversize;
    logic       excess;
    logic       drop_beat;
    logic [6:0] first_after;
    logic [6:0] cell_after;

    assign orphan          = !in_sop && !frame_active;
    assign beat_index      = in_sop ? 7'd0 : frame_beat;
    assign beat_queue      = in_sop ? {2'(p), in_priority} : frame_queue;
    assign beat_start_pair = in_sop ? port_pair[p] : frame_start_pair;
    assign misaligned      = !port_active[p] || port_pair[p] != beat_start_pair + beat_index[1:0];
    assign cell_needed     = beat_index[2:0] == 3'd0;
    assign oversize        = cell_needed && beat_index >= 7'(MAX_FRAME_BEATS);
    assign excess          = cell_needed && !oversize && !alloc_available[p];
    assign drop_beat       = orphan || (!in_sop && frame_dropping) || flush_q[p] || misaligned
                             || oversize || excess || (in_eop && in_bad);

    assign take[p]          = in_valid && !drop_beat && cell_needed;
    assign take_queue[p]    = beat_queue;
    assign take_chain[p]    = !in_sop;
    assign take_previous[p] = {2'(p), frame_cell};

    assign first_after = in_sop ? alloc_cell[p] : {2'(p), frame_first};
    assign cell_after  = take[p] ? alloc_cell[p] : {2'(p), frame_cell};

    assign write_valid[p] = in_valid && !drop_beat;
    assign write_row[p]   = {cell_after, beat_index[2]};

    // Readers learn the start pair from every cell and the frame's end from its last cell
    assign mark[p]      = write_valid[p] && (cell_needed || in_eop);
    assign mark_cell[p] = cell_after;
    assign mark_info[p] = {beat_start_pair, in_eop, in_eop ? beat_index[2:0] : 3'd7,
                           in_eop ? in_empty : 5'd0};

    // A flush clears the partition's pipeline, so the last beat of a frame open here
    // never comes. The frame is closed in the first cycle without a beat and freed whole.
    logic flush_cut;

    assign flush_cut = flush_q[p] && frame_active && !in_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_active <= 1'b0;
      end else if (in_valid && !orphan) begin
        frame_active <= !in_eop;
      end else if (flush_cut) begin
        frame_active <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid && !orphan) begin
        frame_beat       <= beat_index + 7'd1;
        frame_queue      <= beat_queue;
        frame_start_pair <= beat_start_pair;
        frame_first      <= first_after[4:0];
        frame_cell       <= cell_after[4:0];
        frame_dropping   <= drop_beat;
        frame_credit     <= (in_sop || frame_credit) && !flush_q[p];
        frame_excess     <= (!in_sop && frame_excess) || excess;
        frame_oversize   <= (!in_sop && frame_oversize) || oversize;
      end
    end

    // Frame end: link, or free and credit
    logic frame_end;
    logic end_credit;
    logic end_excess;
    logic end_bad;
    logic end_drop;

    assign frame_end  = in_valid && !orphan && in_eop;
    assign end_credit = (in_sop || frame_credit) && !flush_q[p];
    assign end_excess = (!in_sop && frame_excess) || excess;
    assign end_bad    = !end_excess && ((!in_sop && frame_oversize) || oversize || in_bad || misaligned);
    assign end_drop   = frame_end && drop_beat;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link[p]         <= 1'b0;
        bad_frame[p]    <= 1'b0;
        excess_frame[p] <= 1'b0;
      end else begin
        link[p]         <= frame_end && !drop_beat;
        bad_frame[p]    <= end_drop && end_credit && end_bad;
        excess_frame[p] <= end_drop && end_credit && end_excess;
      end
    end

    always_ff @(posedge clk) begin
      if (frame_end) begin
        link_queue[p] <= beat_queue;
        link_first[p] <= first_after;
        link_last[p]  <= cell_after;
      end
    end

    // Dropped frames
    // The queue manager frees every cell of a dropped frame in the cycle after
    // its last beat, so its credit leaves in the cycle after that.
    logic free_credit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop[p] <= 1'b0;
      end else begin
        drop[p] <= end_drop || flush_cut;
      end
    end

    always_ff @(posedge clk) begin
      free_credit <= end_credit;
    end

    assign close[p] = link[p] || drop[p];

    // Credit return
    // Every source is a register, and a second credit in one cycle waits in the
    // pending count for the next.
    logic [2:0] credit_pending;
    logic [2:0] credit_total;

    assign credit_total = credit_pending + 3'(drop[p] && free_credit) + 3'(egress_credit[p]);

    // The partition restarts credit after a flush, so nothing owed before it is sent.
    always_ff @(posedge clk) begin
      if (!rst_n || flush_q[p]) begin
        credit_pending   <= '0;
        credit_return[p] <= 1'b0;
      end else begin
        credit_return[p] <= credit_total != 3'd0;
        credit_pending   <= (credit_total == 3'd0) ? 3'd0 : credit_total - 3'd1;
      end
    end

    // Flushed state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enc_flushed[p] <= 1'b0;
      end else begin
        enc_flushed[p] <= flush_q[p] && port_cells[p] == 8'd0 && !in_valid
                          && !(egress_active && egress_queue[4:3] == 2'(p));
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && misaligned && !flush_q[p]))
      else $error("port %0d beat outside a slot of its pair", p);
  end

  // EGRESS SCHEDULER
  logic [31:0] eligible;
  logic [4:0]  last_served;
  logic [31:0] upper;
  logic [4:0]  choice;
  logic        choice_valid;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      eligible[q] = queue_ready[q] && !paused[q % 8] && !flush_q[q / 8]
                    && !(flush_active && flush_queue == 5'(q));
      upper[q]    = eligible[q] && 5'(q) > last_served;
    end
  end

  assign choice = (|upper) ? lowest_set(upper) : lowest_set(eligible);

  assign choice_valid = (|eligible) && !egress_active;

  // EGRESS READER
  // The reader holds the cell it reads and the next one with its information,
  // fetched through the shared access while the present cell is read, so a
  // frame leaves at one beat a cycle. It reads the fabric-side pair of each
  // cycle, in order from the frame's start pair. A chosen frame whose first
  // beat is not yet read when its priority becomes paused is put back: nothing
  // of it has been read or released, so it stays at the head of its queue and
  // the scheduler chooses again in the next cycle.
  typedef enum logic [1:0] {NEXT_NONE, NEXT_WANT, NEXT_HAVE} next_state_t;

  logic        current_valid;
  logic [6:0]  current_cell;
  logic        current_last;
  logic [2:0]  current_last_beat;
  logic [4:0]  current_empty;
  next_state_t next_state;
  logic [6:0]  next_cell;
  logic [10:0] next_info;
  logic [6:0]  next_after;
  logic        release_pending;
  logic [6:0]  release_cell;
  logic        release_advance;
  logic [1:0]  start_pair;
  logic [6:0]  egress_beat;
  logic        egress_flushed;
  logic        egress_request;
  logic        final_beat;
  logic        read_issue;
  logic [7:0]  read_row;
  logic        room;
  logic        promote;
  logic        put_back;

  assign put_back       = egress_active && egress_beat == 7'd0 && paused[egress_queue[2:0]];
  assign egress_request = egress_active && (next_state == NEXT_WANT || release_pending);
  assign final_beat     = current_last ? egress_beat[2:0] == current_last_beat : egress_beat[2:0] == 3'd7;
  assign read_issue     = current_valid && fabric_pair == start_pair + egress_beat[1:0] && room
                          && !((egr_hold || paused[egress_queue[2:0]]) && egress_beat == 7'd0);
  assign read_row       = {current_cell, egress_beat[2]};
  assign promote        = next_state == NEXT_HAVE && (!current_valid || (read_issue && final_beat));

  // The reader has the shared access first, so its requests are always granted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_active <= 1'b0;
      last_served   <= 5'd31;
    end else if (choice_valid) begin
      egress_active <= 1'b1;
      last_served   <= choice;
    end else if (egress_request && release_pending && release_advance) begin
      egress_active <= 1'b0;
    end else if (put_back) begin
      egress_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid   <= 1'b0;
      next_state      <= NEXT_NONE;
      release_pending <= 1'b0;
    end else if (choice_valid) begin
      current_valid   <= 1'b0;
      next_state      <= NEXT_WANT;
      release_pending <= 1'b0;
    end else begin
      if (egress_request && next_state == NEXT_WANT && !(release_pending && release_advance)) begin
        next_state <= NEXT_HAVE;
      end
      if (egress_request) begin
        release_pending <= 1'b0;
      end
      if (read_issue && final_beat) begin
        release_pending <= 1'b1;
        current_valid   <= 1'b0;
      end
      if (promote) begin
        current_valid <= 1'b1;
        next_state    <= next_info[8] ? NEXT_NONE : NEXT_WANT;
      end
      if (put_back) begin
        current_valid <= 1'b0;
        next_state    <= NEXT_NONE;
      end
    end
  end

  // Next cell fetch
  logic fetch_clk;

  clock_gate u_fetch_gate (
    .clk_in      (clk),
    .enable      (!choice_valid && egress_request && next_state == NEXT_WANT),
    .test_enable (scan_en),
    .clk_out     (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    next_info  <= access_info;
    next_after <= access_next;
  end

  always_ff @(posedge clk) begin
    if (choice_valid) begin
      egress_queue   <= choice;
      next_cell      <= queue_head[choice];
      egress_beat    <= '0;
      egress_flushed <= flush_q[choice / 8];
    end else begin
      egress_flushed <= egress_flushed || flush_q[egress_queue[4:3]];
      if (read_issue) begin
        egress_beat <= egress_beat + 7'd1;
      end
      if (read_issue && final_beat) begin
        release_cell    <= current_cell;
        release_advance <= current_last;
      end
      if (promote) begin
        current_cell      <= next_cell;
        current_last      <= next_info[8];
        current_last_beat <= next_info[7:5];
        current_empty     <= next_info[4:0];
        next_cell         <= next_after;
        if (!current_valid && egress_beat == 7'd0) begin
          start_pair <= next_info[10:9];
        end
      end
    end
  end

  always_comb begin
    egress_credit = '0;
    if (egress_request && release_pending && release_advance && !egress_flushed
        && !flush_q[egress_queue[4:3]]) begin
      egress_credit[egress_queue[4:3]] = 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(read_issue && final_beat && release_pending && !egress_request))
    else $error("egress finished a cell before the last one was released");

  // FLUSH
  // Queues of a flushing port are emptied a cell at a time, except the one
  // whose head frame is on egress: that frame finishes first.
  logic [31:0] flush_candidates;
  logic [6:0]  flush_cell;
  logic        flush_step;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      flush_candidates[q] = queue_ready[q] && flush_q[q / 8]
                            && !(egress_active && egress_queue == 5'(q));
    end
  end

  assign flush_step = flush_active && !egress_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
    end else if (!flush_active) begin
      flush_active <= |flush_candidates;
    end else if (flush_step && access_info[8]) begin
      flush_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!flush_active) begin
      flush_queue <= lowest_set(flush_candidates);
      flush_cell  <= queue_head[lowest_set(flush_candidates)];
    end else if (flush_step) begin
      flush_cell <= access_next;
    end
  end

  // SHARED ACCESS
  always_comb begin
    if (egress_request) begin
      access         = 1'b1;
      access_lookup  = (release_pending && release_advance) ? release_cell : next_cell;
      access_release = release_pending;
      access_advance = release_pending && release_advance;
      access_cell    = release_cell;
      access_queue   = egress_queue;
    end else begin
      access         = flush_step;
      access_lookup  = flush_cell;
      access_release = 1'b1;
      access_advance = access_info[8];
      access_cell    = flush_cell;
      access_queue   = flush_queue;
    end
  end

  // BANK PAIRS
  logic [3:0][255:0] bank_read_data_n;
  logic [3:0]        bank_read_valid;

  for (genvar q = 0; q < 4; q++) begin : g_bank
    logic       port_write;
    logic [1:0] owner;
    logic       fabric_read;
    logic       tag_unused;

    assign owner       = pair_port[q];
    assign port_write  = !pair_fabric[q] && write_valid[owner];
    assign fabric_read = read_issue && pair_fabric[q];

    bank_pair #(
      .TAG_BITS (1)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .request_valid (port_write || fabric_read),
      .request_write (port_write),
      .request_row   (port_write ? write_row[owner] : read_row),
      .request_data  (write_data[owner]),
      .request_tag   (1'b0),
      .read_data_n   (bank_read_data_n[q]),
      .read_valid    (bank_read_valid[q]),
      .read_tag      (tag_unused)
    );
  end

  // EGRESS QUEUE
  // Three entries, because a read is issued before the fabric side's ready for
  // the cycle its data lands is known: one beat leaving, one landing, one read.
  logic [2:0][255:0] out_data;
  logic [2:0]        out_sop;
  logic [2:0]        out_eop;
  logic [2:0][4:0]   out_empty;
  logic [1:0]        out_write;
  logic [1:0]        out_read;
  logic [1:0]        out_count;
  logic              land_valid;
  logic [1:0]        land_pair;
  logic              land_sop;
  logic              land_eop;
  logic [4:0]        land_empty;
  logic              egr_take;

  assign room     = 3'(out_count) + 3'(land_valid) <= 3'd2;
  assign egr_take = egr_valid && egr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    land_pair  <= fabric_pair;
    land_sop   <= egress_beat == 7'd0;
    land_eop   <= current_last && final_beat;
    land_empty <= (current_last && final_beat) ? current_empty : 5'd0;
  end

  for (genvar e = 0; e < 3; e++) begin : g_out
    logic         entry_clock;
    logic [255:0] entry_data_n;   // complement, as read
    logic         entry_sop;
    logic         entry_eop;
    logic [4:0]   entry_empty;

    clock_gate u_entry_gate (
      .clk_in      (clk),
      .enable      (land_valid && out_write == 2'(e)),
      .test_enable (scan_en),
      .clk_out     (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data_n <= bank_read_data_n[land_pair];
      entry_sop    <= land_sop;
      entry_eop    <= land_eop;
      entry_empty  <= land_empty;
    end

    assign out_data[e]  = ~entry_data_n;
    assign out_sop[e]   = entry_sop;
    assign out_eop[e]   = entry_eop;
    assign out_empty[e] = entry_empty;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write <= '0;
      out_read  <= '0;
      out_count <= '0;
    end else begin
      if (land_valid) begin
        out_write <= (out_write == 2'd2) ? 2'd0 : out_write + 2'd1;
      end
      if (egr_take) begin
        out_read <= (out_read == 2'd2) ? 2'd0 : out_read + 2'd1;
      end
      out_count <= out_count + 2'(land_valid) - 2'(egr_take);
    end
  end

  assign egr_starting = land_valid && land_sop;

  assign egr_valid = out_count != 2'd0;
  assign egr_data  = out_data[out_read];
  assign egr_sop   = out_sop[out_read];
  assign egr_eop   = out_eop[out_read];
  assign egr_empty = out_empty[out_read];

  assert property (@(posedge clk) disable iff (!rst_n) !(land_valid && !bank_read_valid[land_pair]))
    else $error("egress data without a read");

endmodule
