// Decapsulation buffer: fabric ingress into bank pairs, per-port readers toward the partitions.
module dec_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // INGRESS STREAM FROM THE FABRIC SIDE
  input  logic [255:0]      ing_data,
  input  logic              ing_valid,
  output logic              ing_ready,
  input  logic              ing_sop,
  input  logic              ing_eop,
  input  logic [4:0]        ing_empty,
  input  logic [1:0]        ing_port,
  input  logic [2:0]        ing_priority,
  input  logic              ing_bad,

  // THRESHOLDS IN CELLS
  input  logic [7:0]        xoff_cells,
  input  logic [7:0]        xon_cells,
  input  logic [7:0]        shared_xoff_cells,
  input  logic [7:0]        pfc_enable,       // lossless priorities

  // PAUSE REQUESTS
  output logic [31:0]       queue_xoff,
  output logic              shared_xoff,

  // STREAMS TO THE PARTITIONS
  output logic [3:0][255:0] dec_data,
  output logic [3:0]        dec_valid,
  input  logic [3:0]        dec_ready,
  output logic [3:0]        dec_sop,
  output logic [3:0]        dec_eop,
  output logic [3:0][4:0]   dec_empty,

  // EVENTS FOR THE COUNTERS
  output logic              dropped_frame   // refused or out of cells, one pulse per frame
);

  localparam int MAX_FRAME_BEATS = 72;   // nine cells, above the largest legal frame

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
  logic              alloc_available;
  logic [6:0]        alloc_cell;
  logic              take;
  logic [4:0]        take_queue;
  logic              take_chain;
  logic [6:0]        take_previous;
  logic              link;
  logic [4:0]        link_queue;
  logic [6:0]        link_first;
  logic [6:0]        link_last;
  logic [13:0]       link_meta;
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
  logic [31:0]       queue_full;
  logic [7:0]        free_cells_unused;
  logic [7:0]        writer_cells_unused;

  queue_manager #(
    .WRITERS    (1),
    .THRESHOLDS (1),
    .PORT_LIMIT (0)
  ) u_queues (
    .clk               (clk),
    .rst_n             (rst_n),
    .xoff_cells        (xoff_cells),
    .xon_cells         (xon_cells),
    .shared_xoff_cells (shared_xoff_cells),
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
    .queue_xoff        (queue_xoff),
    .queue_full        (queue_full),
    .shared_xoff       (shared_xoff),
    .free_cells        (free_cells_unused),
    .writer_cells      (writer_cells_unused)
  );

  // INGRESS READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= 1'b1;
    end
  end

  // INGRESS FRAME STATE
  logic       frame_active;
  logic       frame_dropping;
  logic       frame_counted;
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
  logic       misaligned;
  logic       cell_needed;
  logic       oversize;
  logic       no_cell;
  logic       refused;
  logic       lost;
  logic       drop_beat;
  logic       cells_after;
  logic [6:0] first_after;
  logic [6:0] cell_after;
  logic       write_valid;
  logic [7:0] write_row;

  assign orphan          = !ing_sop && !frame_active;
  assign beat_index      = ing_sop ? 7'd0 : frame_beat;
  assign beat_queue      = ing_sop ? {ing_port, ing_priority} : frame_queue;
  assign beat_start_pair = ing_sop ? fabric_pair : frame_start_pair;
  assign misaligned      = !ing_sop && fabric_pair != frame_start_pair + frame_beat[1:0];
  assign cell_needed     = beat_index[2:0] == 3'd0;
  assign oversize        = cell_needed && beat_index >= 7'(MAX_FRAME_BEATS);
  assign no_cell         = cell_needed && !oversize && !alloc_available;
  // Lossy priorities stay out of the shared headroom and out of full queues.
  assign refused         = ing_sop && !pfc_enable[ing_priority]
                           && (shared_xoff || queue_full[{ing_port, ing_priority}]);
  assign lost            = misaligned || oversize || no_cell || refused;
  assign drop_beat       = orphan || (!ing_sop && frame_dropping) || lost || (ing_eop && ing_bad);

  assign take          = ing_valid && !drop_beat && cell_needed;
  assign take_queue    = beat_queue;
  assign take_chain    = !ing_sop;
  assign take_previous = frame_cell;

  assign cells_after = take || (!ing_sop && frame_has_cells);
  assign first_after = ing_sop ? alloc_cell : frame_first;
  assign cell_after  = take ? alloc_cell : frame_cell;
  assign write_valid = ing_valid && !drop_beat;
  assign write_row   = {cell_after, beat_index[2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
    end else if (ing_valid && !orphan) begin
      frame_active <= !ing_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (ing_valid && !orphan) begin
      frame_beat       <= beat_index + 7'd1;
      frame_queue      <= beat_queue;
      frame_start_pair <= beat_start_pair;
      frame_first      <= first_after;
      frame_cell       <= cell_after;
      frame_has_cells  <= cells_after;
      frame_dropping   <= drop_beat;
      frame_counted    <= (!ing_sop && frame_counted) || lost;
    end
  end

  // FRAME END
  logic frame_end;
  logic needs_discard;

  assign frame_end     = ing_valid && !orphan && ing_eop;
  assign needs_discard = frame_end && drop_beat && cells_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link          <= 1'b0;
      dropped_frame <= 1'b0;
    end else begin
      link          <= frame_end && !drop_beat;
      dropped_frame <= frame_end && ((!ing_sop && frame_counted) || lost);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      link_queue <= beat_queue;
      link_first <= first_after;
      link_last  <= cell_after;
      link_meta  <= {beat_start_pair, beat_index + 7'd1, ing_empty};
    end
  end

  // DISCARD RECORDS
  // Dropped frames wait here for the walker, which frees one cell a cycle.
  // Ingress has no backpressure, and frames of two beats or more cannot fill
  // four records before the walker frees a nine-cell frame.
  logic [3:0][6:0] record_first;
  logic [3:0][6:0] record_last;
  logic [3:0][4:0] record_queue;
  logic [2:0]      record_write;
  logic [2:0]      record_read;
  logic            record_waiting;
  logic            walker_active;
  logic [6:0]      walker_cell;
  logic [6:0]      walker_last;
  logic [4:0]      walker_queue;
  logic            walker_load;

  assign record_waiting = record_write != record_read;
  assign walker_load    = !walker_active && record_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= '0;
      record_read  <= '0;
    end else begin
      if (needs_discard) begin
        record_write <= record_write + 3'd1;
      end
      if (walker_load) begin
        record_read <= record_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (needs_discard) begin
      record_first[record_write[1:0]] <= first_after;
      record_last[record_write[1:0]]  <= cell_after;
      record_queue[record_write[1:0]] <= beat_queue;
    end
  end

  assign discard       = walker_active;
  assign discard_cell  = walker_cell;
  assign discard_queue = walker_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_active <= 1'b0;
    end else if (walker_load) begin
      walker_active <= 1'b1;
    end else if (walker_active && walker_cell == walker_last) begin
      walker_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walker_load) begin
      walker_cell  <= record_first[record_read[1:0]];
      walker_last  <= record_last[record_read[1:0]];
      walker_queue <= record_queue[record_read[1:0]];
    end else if (walker_active) begin
      walker_cell <= discard_next;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(needs_discard && record_write == {~record_read[2], record_read[1:0]}))
    else $error("discard records overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(ing_valid && misaligned && frame_active))
    else $error("ingress beat outside its bank-pair slot");

  // PORT READERS
  logic [3:0]        read_issue;
  logic [3:0][7:0]   read_row;
  logic [3:0]        pop_request;
  logic [3:0]        pop_grant;
  logic [3:0]        reader_last;
  logic [3:0][4:0]   reader_queue;
  logic [1:0]        pop_turn;
  logic [3:0][255:0] bank_read_data;
  logic [3:0]        bank_read_valid;
  logic [3:0][1:0]   bank_read_tag;

  for (genvar p = 0; p < 4; p++) begin : g_reader
    // Scheduler
    logic [7:0] eligible;
    logic [7:0] upper;
    logic [2:0] last_served;
    logic [2:0] choice;
    logic       choice_valid;
    logic       active;
    logic [1:0] start_pair;
    logic [6:0] beats;
    logic [4:0] empty;
    logic [6:0] beat;
    logic [1:0] pair;
    logic       candidate;
    logic       needs_pop;
    logic [3:0] rob_busy;

    assign eligible = queue_ready[p*8 +: 8];

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        upper[i] = eligible[i] && 3'(i) > last_served;
      end
      choice = '0;
      for (int i = 7; i >= 0; i--) begin
        if (eligible[i]) begin
          choice = 3'(i);
        end
      end
      for (int i = 7; i >= 0; i--) begin
        if (upper[i]) begin
          choice = 3'(i);
        end
      end
    end

    assign choice_valid = (|eligible) && !active;

    // Reads
    assign pair           = start_pair + beat[1:0];
    assign reader_last[p] = beat == beats - 7'd1;
    assign needs_pop      = beat[2:0] == 3'd7 || reader_last[p];
    assign candidate      = active && port_active[p] && port_pair[p] == pair && !rob_busy[pair];
    assign pop_request[p] = candidate && needs_pop;
    assign read_issue[p]  = candidate && (!needs_pop || pop_grant[p]);
    assign read_row[p]    = {queue_head[reader_queue[p]], beat[2]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active      <= 1'b0;
        last_served <= 3'd7;
      end else if (choice_valid) begin
        active      <= 1'b1;
        last_served <= choice;
      end else if (read_issue[p] && reader_last[p]) begin
        active <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (choice_valid) begin
        reader_queue[p] <= {2'(p), choice};
        start_pair      <= queue_meta[{2'(p), choice}][13:12];
        beats           <= queue_meta[{2'(p), choice}][11:5];
        empty           <= queue_meta[{2'(p), choice}][4:0];
        beat            <= '0;
      end else if (read_issue[p]) begin
        beat <= beat + 7'd1;
      end
    end

    // Reorder buffer, one entry per bank pair
    logic [3:0][255:0] rob_data;
    logic [3:0]        rob_filled;
    logic [3:0]        rob_sop;
    logic [3:0]        rob_eop;
    logic [3:0][4:0]   rob_empty;
    logic [3:0][1:0]   rob_order;
    logic [1:0]        order_write;
    logic [1:0]        order_read;
    logic [1:0]        rob_head;
    logic              ready_copy;
    logic              send;

    assign rob_head = rob_order[order_read];
    assign send     = ready_copy && rob_busy[rob_head] && rob_filled[rob_head];

    for (genvar q = 0; q < 4; q++) begin : g_rob
      logic         rob_clock;
      logic [255:0] rob_entry;
      logic         capture;

      assign capture = bank_read_valid[q] && bank_read_tag[q] == 2'(p);

      clock_gate u_rob_gate (
        .clk_in      (clk),
        .enable      (capture),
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
        if (send) begin
          rob_busy[rob_head]   <= 1'b0;
          rob_filled[rob_head] <= 1'b0;
          order_read <= order_read + 2'd1;
        end
        for (int q = 0; q < 4; q++) begin
          if (bank_read_valid[q] && bank_read_tag[q] == 2'(p)) begin
            rob_filled[q] <= 1'b1;
          end
        end
        if (read_issue[p]) begin
          rob_busy[pair] <= 1'b1;
          order_write <= order_write + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (read_issue[p]) begin
        rob_order[order_write] <= pair;
        rob_sop[pair]          <= beat == 7'd0;
        rob_eop[pair]          <= reader_last[p];
        rob_empty[pair]        <= reader_last[p] ? empty : 5'd0;
      end
    end

    // Boundary flops
    logic         output_clock;
    logic [255:0] output_data;

    clock_gate u_output_gate (
      .clk_in      (clk),
      .enable      (send),
      .test_enable (scan_en),
      .clk_out     (output_clock)
    );

    always_ff @(posedge output_clock) begin
      output_data <= rob_data[rob_head];
    end

    assign dec_data[p] = output_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_copy   <= 1'b0;
        dec_valid[p] <= 1'b0;
      end else begin
        ready_copy   <= dec_ready[p];
        dec_valid[p] <= send;
      end
    end

    always_ff @(posedge clk) begin
      dec_sop[p]   <= rob_sop[rob_head];
      dec_eop[p]   <= rob_eop[rob_head];
      dec_empty[p] <= rob_empty[rob_head];
    end
  end

  // RELEASE PORT
  // The walker goes first because ingress cannot wait for it; readers take
  // turns for the pop of each cell they finish.
  always_comb begin
    pop_grant = '0;
    if (!walker_active) begin
      for (int i = 3; i >= 0; i--) begin
        if (pop_request[2'(pop_turn + 2'(i))]) begin
          pop_grant = 4'(1 << (2'(pop_turn + 2'(i))));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_turn <= '0;
    end else if (|pop_grant) begin
      pop_turn <= pop_turn + 2'd1;
    end
  end

  always_comb begin
    pop           = 1'b0;
    pop_queue     = '0;
    pop_frame_end = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (pop_grant[p]) begin
        pop           = 1'b1;
        pop_queue     = reader_queue[p];
        pop_frame_end = reader_last[p];
      end
    end
  end

  // BANK PAIRS
  for (genvar q = 0; q < 4; q++) begin : g_bank
    logic       fabric_write;
    logic [1:0] owner;
    logic       port_read;

    assign owner        = pair_port[q];
    assign fabric_write = write_valid && pair_fabric[q];
    assign port_read    = read_issue[owner] && !pair_fabric[q];

    bank_pair #(
      .TAG_BITS (2)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .request_valid (fabric_write || port_read),
      .request_write (fabric_write),
      .request_row   (fabric_write ? write_row : read_row[owner]),
      .request_data  (ing_data),
      .request_tag   (owner),
      .read_data     (bank_read_data[q]),
      .read_valid    (bank_read_valid[q]),
      .read_tag      (bank_read_tag[q])
    );
  end

endmodule
