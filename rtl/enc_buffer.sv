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

  // QUEUE MANAGER
  logic [3:0]        alloc_available;
  logic [3:0][6:0]   alloc_cell;
  logic [3:0]        take;
  logic [3:0][4:0]   take_queue;
  logic [3:0]        take_chain;
  logic [3:0][6:0]   take_previous;
  logic [3:0]        link;
  logic [3:0][4:0]   link_queue;
  logic [3:0][6:0]   link_first;
  logic [3:0][6:0]   link_last;
  logic [3:0][13:0]  link_meta;
  logic              pop;
  logic [4:0]        pop_queue;
  logic              pop_frame_end;
  logic              discard;
  logic [6:0]        discard_cell;
  logic [4:0]        discard_queue;
  logic [6:0]        discard_next;
  logic [31:0]       queue_ready;
  logic [31:0][6:0]  queue_head;
  logic [31:0][13:0] queue_meta;
  logic [31:0]       queue_xoff_unused;
  logic [31:0]       queue_full_unused;
  logic              shared_xoff_unused;
  logic [7:0]        free_cells_unused;
  logic [3:0][7:0]   port_cells;

  queue_manager #(
    .WRITERS    (4),
    .THRESHOLDS (0),
    .PORT_LIMIT (PORT_CELL_MAX)
  ) u_queues (
    .clk               (clk),
    .rst_n             (rst_n),
    .xoff_cells        (8'd0),
    .xon_cells         (8'd0),
    .shared_xoff_cells (8'd0),
    .alloc_available   (alloc_available),
    .alloc_cell        (alloc_cell),
    .take              (take),
    .take_queue        (take_queue),
    .take_chain        (take_chain),
    .take_previous     (take_previous),
    .link              (link),
    .link_queue        (link_queue),
    .link_first        (link_first),
    .link_last         (link_last),
    .link_meta         (link_meta),
    .pop               (pop),
    .pop_queue         (pop_queue),
    .pop_frame_end     (pop_frame_end),
    .discard           (discard),
    .discard_cell      (discard_cell),
    .discard_queue     (discard_queue),
    .discard_next      (discard_next),
    .queue_ready       (queue_ready),
    .queue_head        (queue_head),
    .queue_meta        (queue_meta),
    .queue_xoff        (queue_xoff_unused),
    .queue_full        (queue_full_unused),
    .shared_xoff       (shared_xoff_unused),
    .free_cells        (free_cells_unused),
    .writer_cells      (port_cells)
  );

  // SHARED REQUESTS BETWEEN THE PORTS AND THE EGRESS
  logic [3:0]            write_valid;      // port writes its head beat this cycle
  logic [3:0][7:0]       write_row;
  logic [3:0][3:0][255:0] staged_data;     // [port][pair]
  logic                  read_issue;       // egress reads the fabric pair this cycle
  logic [7:0]            read_row;
  logic                  egress_pop;
  logic                  egress_active;
  logic [4:0]            egress_queue;
  logic [3:0]            egress_credit;
  logic [3:0]            walker_credit;
  logic                  walker_busy;
  logic [3:0]            discard_pending;
  logic [3:0]            discard_accept;
  logic [3:0][6:0]       discard_first;
  logic [3:0][6:0]       discard_last;
  logic [3:0][4:0]       discard_queue_port;
  logic [3:0]            discard_credit;
  logic [3:0]            flush_q;

  // PORT WRITE PATHS
  for (genvar p = 0; p < 4; p++) begin : g_port
    // Boundary flops
    logic         in_valid;
    logic [255:0] in_data;
    logic         in_sop;
    logic         in_eop;
    logic [4:0]   in_empty;
    logic [2:0]   in_priority;
    logic         in_bad;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid   <= 1'b0;
        flush_q[p] <= 1'b0;
      end else begin
        in_valid   <= enc_valid[p];
        flush_q[p] <= enc_flush[p];
      end
    end

    always_ff @(posedge clk) begin
      in_data     <= enc_data[p];
      in_sop      <= enc_sop[p];
      in_eop      <= enc_eop[p];
      in_empty    <= enc_empty[p];
      in_priority <= enc_priority[p];
      in_bad      <= enc_bad[p];
    end

    // Staging entries, one per bank pair
    logic [3:0]      entry_valid;
    logic [3:0]      entry_sop;
    logic [3:0]      entry_eop;
    logic [3:0][4:0] entry_empty;
    logic [3:0][2:0] entry_priority;
    logic [3:0]      entry_bad;
    logic [1:0]      in_pointer;
    logic [1:0]      out_pointer;
    logic            advance;

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic         entry_clock;
      logic [255:0] entry_data;

      clock_gate u_entry_gate (
        .clk_in      (clk),
        .enable      (in_valid && in_pointer == 2'(e)),
        .test_enable (scan_en),
        .clk_out     (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_data <= in_data;
      end

      assign staged_data[p][e] = entry_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= '0;
        in_pointer  <= '0;
        out_pointer <= '0;
      end else begin
        if (in_valid) begin
          entry_valid[in_pointer] <= 1'b1;
          in_pointer <= in_pointer + 2'd1;
        end
        if (advance) begin
          entry_valid[out_pointer] <= 1'b0;
          out_pointer <= out_pointer + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        entry_sop[in_pointer]      <= in_sop;
        entry_eop[in_pointer]      <= in_eop;
        entry_empty[in_pointer]    <= in_eop ? in_empty : 5'd0;
        entry_priority[in_pointer] <= in_priority;
        entry_bad[in_pointer]      <= in_bad;
      end
    end

    // Ready: a beat reaches the boundary flop up to three cycles after the
    // sender saw ready, so ready stays low unless a beat for each of the last
    // three ready cycles and one more fit in the staging entries.
    logic [2:0] staged_count;
    logic [2:0] staged_next;
    logic [1:0] ready_history;

    always_comb begin
      staged_next = 3'd0;
      for (int e = 0; e < 4; e++) begin
        staged_next = staged_next + 3'(entry_valid[e]);
      end
      staged_next = staged_next + 3'(in_valid) - 3'(advance);
    end

    assign staged_count = staged_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enc_ready[p]  <= 1'b0;
        ready_history <= '0;
      end else begin
        enc_ready[p]  <= 4'(staged_count) + 4'(enc_ready[p]) + 4'(ready_history[0])
                         + 4'(ready_history[1]) <= 4'd3;
        ready_history <= {ready_history[0], enc_ready[p]};
      end
    end

    // Head beat
    logic       head_valid;
    logic       head_sop;
    logic       head_eop;
    logic [4:0] head_empty;
    logic [2:0] head_priority;
    logic       head_bad;

    assign head_valid    = entry_valid[out_pointer];
    assign head_sop      = entry_sop[out_pointer];
    assign head_eop      = entry_eop[out_pointer];
    assign head_empty    = entry_empty[out_pointer];
    assign head_priority = entry_priority[out_pointer];
    assign head_bad      = entry_bad[out_pointer];

    // Frame state
    logic       frame_active;
    logic       frame_dropping;
    logic       frame_credit;
    logic       frame_excess;
    logic       frame_oversize;
    logic       frame_has_cells;
    logic [4:0] frame_queue;
    logic [1:0] frame_start_pair;
    logic [6:0] frame_first;
    logic [6:0] frame_cell;
    logic [6:0] frame_beat;

    logic       orphan;
    logic [6:0] beat_index;
    logic [4:0] beat_queue;
    logic [1:0] beat_start_pair;
    logic       cell_needed;
    logic       oversize;
    logic       excess;
    logic       dropping_before;
    logic       drop_beat;
    logic       slot_open;
    logic       cells_after;
    logic       needs_discard;
    logic [6:0] first_after;
    logic [6:0] cell_after;

    assign orphan          = !head_sop && !frame_active;
    assign beat_index      = head_sop ? 7'd0 : frame_beat;
    assign beat_queue      = head_sop ? {2'(p), head_priority} : frame_queue;
    assign beat_start_pair = head_sop ? out_pointer : frame_start_pair;
    assign dropping_before = !head_sop && frame_dropping;
    assign cell_needed     = beat_index[2:0] == 3'd0;
    assign oversize        = cell_needed && beat_index >= 7'(MAX_FRAME_BEATS);
    assign excess          = cell_needed && !oversize && !alloc_available[p];
    assign drop_beat       = orphan || dropping_before || flush_q[p] || oversize || excess
                             || (head_eop && head_bad);
    assign slot_open       = port_active[p] && port_pair[p] == out_pointer;

    assign take[p]          = head_valid && !drop_beat && cell_needed && slot_open;
    assign take_queue[p]    = beat_queue;
    assign take_chain[p]    = !head_sop;
    assign take_previous[p] = frame_cell;

    assign cells_after   = take[p] || (!head_sop && frame_has_cells);
    assign first_after   = head_sop ? alloc_cell[p] : frame_first;
    assign cell_after    = take[p] ? alloc_cell[p] : frame_cell;
    assign needs_discard = head_eop && !orphan && drop_beat && cells_after;

    assign advance = head_valid && (drop_beat || slot_open)
                     && !(needs_discard && discard_pending[p]);

    assign write_valid[p] = advance && !drop_beat;
    assign write_row[p]   = {cell_after, beat_index[2]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_active <= 1'b0;
      end else if (advance && !orphan) begin
        frame_active <= !head_eop;
      end
    end

    always_ff @(posedge clk) begin
      if (advance && !orphan) begin
        frame_beat       <= beat_index + 7'd1;
        frame_queue      <= beat_queue;
        frame_start_pair <= beat_start_pair;
        frame_first      <= first_after;
        frame_cell       <= cell_after;
        frame_has_cells  <= cells_after;
        frame_dropping   <= drop_beat;
        frame_credit     <= (head_sop || frame_credit) && !flush_q[p];
        frame_excess     <= (!head_sop && frame_excess) || excess;
        frame_oversize   <= (!head_sop && frame_oversize) || oversize;
      end
    end

    // Frame end: link, discard or credit at once
    logic frame_end;
    logic end_credit;
    logic end_excess;
    logic end_bad;

    assign frame_end  = advance && !orphan && head_eop;
    assign end_credit = (head_sop || frame_credit) && !flush_q[p];
    assign end_excess = (!head_sop && frame_excess) || excess;
    assign end_bad    = !end_excess && ((!head_sop && frame_oversize) || oversize || head_bad);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link[p] <= 1'b0;
      end else begin
        link[p] <= frame_end && !drop_beat;
      end
    end

    always_ff @(posedge clk) begin
      if (frame_end) begin
        link_queue[p] <= beat_queue;
        link_first[p] <= first_after;
        link_last[p]  <= cell_after;
        link_meta[p]  <= {beat_start_pair, beat_index + 7'd1, head_empty};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        discard_pending[p] <= 1'b0;
      end else if (frame_end && needs_discard) begin
        discard_pending[p] <= 1'b1;
      end else if (discard_accept[p]) begin
        discard_pending[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (frame_end && needs_discard) begin
        discard_first[p]      <= first_after;
        discard_last[p]       <= cell_after;
        discard_queue_port[p] <= beat_queue;
        discard_credit[p]     <= end_credit;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bad_frame[p]    <= 1'b0;
        excess_frame[p] <= 1'b0;
      end else begin
        bad_frame[p]    <= frame_end && drop_beat && end_credit && end_bad;
        excess_frame[p] <= frame_end && drop_beat && end_credit && end_excess;
      end
    end

    // Credit return
    logic       immediate_credit;
    logic [2:0] credit_pending;
    logic [2:0] credit_total;

    assign immediate_credit = frame_end && drop_beat && !cells_after && end_credit;
    assign credit_total = credit_pending + 3'(immediate_credit) + 3'(egress_credit[p])
                          + 3'(walker_credit[p]);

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
        enc_flushed[p] <= flush_q[p] && port_cells[p] == 8'd0 && entry_valid == '0
                          && !in_valid && !(egress_active && egress_queue[4:3] == 2'(p));
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && entry_valid[in_pointer]))
      else $error("port %0d staging overflow", p);
  end

  // DISCARD WALKER
  logic       walker_active;
  logic [6:0] walker_cell;
  logic [6:0] walker_last;
  logic [4:0] walker_queue;
  logic       walker_credit_flag;
  logic       flush_pop;
  logic [4:0] flush_queue;

  always_comb begin
    discard_accept = '0;
    if (!walker_active) begin
      for (int p = 3; p >= 0; p--) begin
        if (discard_pending[p]) begin
          discard_accept = 4'(1 << p);
        end
      end
    end
  end

  assign discard       = walker_active && !egress_pop && !flush_pop;
  assign discard_cell  = walker_cell;
  assign discard_queue = walker_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_active <= 1'b0;
    end else if (!walker_active) begin
      walker_active <= |discard_pending;
    end else if (discard && walker_cell == walker_last) begin
      walker_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!walker_active) begin
      for (int p = 0; p < 4; p++) begin
        if (discard_accept[p]) begin
          walker_cell        <= discard_first[p];
          walker_last        <= discard_last[p];
          walker_queue       <= discard_queue_port[p];
          walker_credit_flag <= discard_credit[p];
        end
      end
    end else if (discard) begin
      walker_cell <= discard_next;
    end
  end

  always_comb begin
    walker_credit = '0;
    if (discard && walker_cell == walker_last && walker_credit_flag) begin
      walker_credit[walker_queue[4:3]] = 1'b1;
    end
  end

  assign walker_busy = walker_active;

  // FLUSH
  // Queues of a flushing port are emptied a cell at a time, except the one
  // whose head frame is on egress: that frame finishes first.
  logic [31:0] flush_candidates;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      flush_candidates[q] = queue_ready[q] && flush_q[q / 8]
                            && !(egress_active && egress_queue == 5'(q));
    end
  end

  assign flush_queue = lowest_set(flush_candidates);

  assign flush_pop = (|flush_candidates) && !egress_pop;

  // EGRESS SCHEDULER
  logic [31:0] eligible;
  logic [4:0]  last_served;
  logic [31:0] upper;
  logic [4:0]  choice;
  logic        choice_valid;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      eligible[q] = queue_ready[q] && !paused[q % 8] && !flush_q[q / 8];
      upper[q]    = eligible[q] && 5'(q) > last_served;
    end
  end

  assign choice = (|upper) ? lowest_set(upper) : lowest_set(eligible);

  assign choice_valid = (|eligible) && !egress_active;

  // EGRESS READER
  logic [1:0] egress_start_pair;
  logic [6:0] egress_beats;
  logic [4:0] egress_empty;
  logic [6:0] egress_beat;
  logic       egress_flushed;
  logic [1:0] egress_pair;
  logic       egress_last;
  logic [3:0] rob_busy;

  assign egress_pair = egress_start_pair + egress_beat[1:0];
  assign egress_last = egress_beat == egress_beats - 7'd1;
  assign read_issue  = egress_active && egress_pair == fabric_pair && !rob_busy[egress_pair];
  assign read_row    = {queue_head[egress_queue], egress_beat[2]};
  assign egress_pop  = read_issue && (egress_beat[2:0] == 3'd7 || egress_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_active <= 1'b0;
      last_served   <= 5'd31;
    end else if (choice_valid) begin
      egress_active <= 1'b1;
      last_served   <= choice;
    end else if (read_issue && egress_last) begin
      egress_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (choice_valid) begin
      egress_queue      <= choice;
      egress_start_pair <= queue_meta[choice][13:12];
      egress_beats      <= queue_meta[choice][11:5];
      egress_empty      <= queue_meta[choice][4:0];
      egress_beat       <= '0;
      egress_flushed    <= flush_q[choice / 8];
    end else if (egress_active) begin
      egress_flushed <= egress_flushed || flush_q[egress_queue[4:3]];
      if (read_issue) begin
        egress_beat <= egress_beat + 7'd1;
      end
    end
  end

  always_comb begin
    egress_credit = '0;
    if (read_issue && egress_last && !egress_flushed && !flush_q[egress_queue[4:3]]) begin
      egress_credit[egress_queue[4:3]] = 1'b1;
    end
  end

  // RELEASE PORT
  assign pop           = egress_pop || flush_pop;
  assign pop_queue     = egress_pop ? egress_queue : flush_queue;
  assign pop_frame_end = egress_pop ? egress_last : 1'b1;

  // BANK PAIRS
  logic [3:0][255:0] bank_read_data;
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
      .scan_en       (scan_en),
      .request_valid (port_write || fabric_read),
      .request_write (port_write),
      .request_row   (port_write ? write_row[owner] : read_row),
      .request_data  (staged_data[owner][q]),
      .request_tag   (1'b0),
      .read_data     (bank_read_data[q]),
      .read_valid    (bank_read_valid[q]),
      .read_tag      (tag_unused)
    );

    assert property (@(posedge clk) disable iff (!rst_n)
      !(write_valid[owner] && !pair_fabric[q] && port_pair[owner] != 2'(q)))
      else $error("pair %0d written by a port that does not own it", q);
  end

  // REORDER BUFFER
  // One entry per bank pair, loaded straight from that pair's SRAM outputs.
  logic [3:0][255:0] rob_data;
  logic [3:0]        rob_filled;
  logic [3:0]        rob_sop;
  logic [3:0]        rob_eop;
  logic [3:0][4:0]   rob_empty;
  logic [3:0][1:0]   rob_order;
  logic [1:0]        order_write;
  logic [1:0]        order_read;
  logic [1:0]        rob_head;
  logic              egr_take;

  assign rob_head = rob_order[order_read];
  assign egr_take = egr_valid && egr_ready;

  for (genvar q = 0; q < 4; q++) begin : g_rob
    logic         rob_clock;
    logic [255:0] rob_entry;

    clock_gate u_rob_gate (
      .clk_in      (clk),
      .enable      (bank_read_valid[q]),
      .test_enable (scan_en),
      .clk_out     (rob_clock)
    );

    always_ff @(posedge rob_clock) begin
      rob_entry <= bank_read_data[q];
    end

    assign rob_data[q] = rob_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_busy    <= '0;
      rob_filled  <= '0;
      order_write <= '0;
      order_read  <= '0;
    end else begin
      if (egr_take) begin
        rob_busy[rob_head]   <= 1'b0;
        rob_filled[rob_head] <= 1'b0;
        order_read <= order_read + 2'd1;
      end
      for (int q = 0; q < 4; q++) begin
        if (bank_read_valid[q]) begin
          rob_filled[q] <= 1'b1;
        end
      end
      if (read_issue) begin
        rob_busy[egress_pair] <= 1'b1;
        order_write <= order_write + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      rob_order[order_write] <= egress_pair;
      rob_sop[egress_pair]   <= egress_beat == 7'd0;
      rob_eop[egress_pair]   <= egress_last;
      rob_empty[egress_pair] <= egress_last ? egress_empty : 5'd0;
    end
  end

  assign egr_valid = rob_busy[rob_head] && rob_filled[rob_head];
  assign egr_data  = rob_data[rob_head];
  assign egr_sop   = rob_sop[rob_head];
  assign egr_eop   = rob_eop[rob_head];
  assign egr_empty = rob_empty[rob_head];

endmodule
