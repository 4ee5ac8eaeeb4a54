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
  output logic              dropped_frame   // refused or out of cells and ending good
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
  logic              mark;
  logic [6:0]        mark_cell;
  logic [10:0]       mark_info;
  logic              link;
  logic [4:0]        link_queue;
  logic [6:0]        link_first;
  logic [6:0]        link_last;
  logic              access;
  logic [6:0]        access_lookup;
  logic              access_release;
  logic              access_advance;
  logic [6:0]        access_cell;
  logic [4:0]        access_queue;
  logic [6:0]        access_next;
  logic [10:0]       access_info;
  logic [31:0]       queue_ready;
  logic [31:0][6:0]  queue_head;
  logic [31:0]       queue_full;
  logic [7:0]        free_cells_unused;
  logic [7:0]        writer_cells_unused;

  queue_manager #(
    .WRITERS    (1),
    .THRESHOLDS (1),
    .PORT_LIMIT (0),
    .LOCAL_FREE (0)
  ) u_queues (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .xoff_cells        (xoff_cells),
    .xon_cells         (xon_cells),
    .shared_xoff_cells (shared_xoff_cells),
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
    .close             (1'b0),
    .close_free        (1'b0),
    .queue_ready       (queue_ready),
    .queue_head        (queue_head),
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

  // Readers learn the start pair from every cell and the frame's end from its last cell
  assign mark      = write_valid && (cell_needed || ing_eop);
  assign mark_cell = cell_after;
  assign mark_info = {beat_start_pair, ing_eop, ing_eop ? beat_index[2:0] : 3'd7,
                      ing_eop ? ing_empty : 5'd0};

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

  // A lost frame that ends bad counts only in the ingress error found at its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link          <= 1'b0;
      dropped_frame <= 1'b0;
    end else begin
      link          <= frame_end && !drop_beat;
      dropped_frame <= frame_end && !ing_bad && ((!ing_sop && frame_counted) || lost);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      link_queue <= beat_queue;
      link_first <= first_after;
      link_last  <= cell_after;
    end
  end

  // DISCARD RECORDS
  // Dropped frames wait here for the walker, which frees one cell a cycle and
  // has the shared access first. Ingress has no backpressure, and frames of two
  // beats or more cannot fill four records before the walker frees a nine-cell frame.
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
      walker_cell <= access_next;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(needs_discard && record_write == {~record_read[2], record_read[1:0]}))
    else $error("discard records overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(ing_valid && misaligned && frame_active))
    else $error("ingress beat outside its bank-pair slot");

  // PORT READERS
  // Each reader holds the cell it reads and the next one with its information,
  // fetched through the shared access, and reads its frame's beats in order in
  // its own slots while the partition's registered ready allows.
  typedef enum logic [1:0] {NEXT_NONE, NEXT_WANT, NEXT_HAVE} next_state_t;

  logic [3:0]        reader_request;
  logic [3:0]        reader_grant;
  logic [3:0][6:0]   reader_lookup;
  logic [3:0]        reader_release;
  logic [3:0]        reader_advance;
  logic [3:0][6:0]   reader_cell;
  logic [3:0][4:0]   reader_queue;
  logic [3:0]        read_issue;
  logic [3:0][7:0]   read_row;
  logic [1:0]        grant_turn;
  logic [3:0][255:0] bank_read_data_n;
  logic [3:0]        bank_read_valid;

  for (genvar p = 0; p < 4; p++) begin : g_reader
    // Scheduler
    logic [7:0] eligible;
    logic [7:0] upper;
    logic [2:0] last_served;
    logic [2:0] choice;
    logic       choice_valid;
    logic       active;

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

    // Cells
    next_state_t next_state;
    logic        current_valid;
    logic [6:0]  current_cell;
    logic        current_last;
    logic [2:0]  current_last_beat;
    logic [4:0]  current_empty;
    logic [6:0]  next_cell;
    logic [10:0] next_info;
    logic [6:0]  next_after;
    logic        release_pending;
    logic        release_advance;
    logic [6:0]  release_cell;
    logic [1:0]  start_pair;
    logic [6:0]  beat;
    logic        final_beat;
    logic        promote;
    logic        ready_copy;

    assign reader_request[p] = active && (next_state == NEXT_WANT || release_pending);
    assign reader_lookup[p]  = (release_pending && release_advance) ? release_cell : next_cell;
    assign reader_release[p] = release_pending;
    assign reader_advance[p] = release_pending && release_advance;
    assign reader_cell[p]    = release_cell;

    assign final_beat    = current_last ? beat[2:0] == current_last_beat : beat[2:0] == 3'd7;
    assign read_issue[p] = current_valid && ready_copy && port_active[p]
                           && port_pair[p] == start_pair + beat[1:0]
                           && !(final_beat && release_pending && !reader_grant[p]);
    assign read_row[p]   = {current_cell, beat[2]};
    assign promote       = next_state == NEXT_HAVE && (!current_valid || (read_issue[p] && final_beat));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active      <= 1'b0;
        last_served <= 3'd7;
      end else if (choice_valid) begin
        active      <= 1'b1;
        last_served <= choice;
      end else if (reader_grant[p] && release_pending && release_advance) begin
        active <= 1'b0;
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
        if (reader_grant[p] && next_state == NEXT_WANT && !(release_pending && release_advance)) begin
          next_state <= NEXT_HAVE;
        end
        if (reader_grant[p]) begin
          release_pending <= 1'b0;
        end
        if (read_issue[p] && final_beat) begin
          release_pending <= 1'b1;
          current_valid   <= 1'b0;
        end
        if (promote) begin
          current_valid <= 1'b1;
          next_state    <= next_info[8] ? NEXT_NONE : NEXT_WANT;
        end
      end
    end

    // Next cell fetch
    logic fetch_clk;

    clock_gate u_fetch_gate (
      .clk_in      (clk),
      .enable      (!choice_valid && reader_grant[p] && next_state == NEXT_WANT),
      .test_enable (scan_en),
      .clk_out     (fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
      next_info  <= access_info;
      next_after <= access_next;
    end

    always_ff @(posedge clk) begin
      if (choice_valid) begin
        reader_queue[p] <= {2'(p), choice};
        next_cell       <= queue_head[{2'(p), choice}];
        beat            <= '0;
      end else begin
        if (read_issue[p]) begin
          beat <= beat + 7'd1;
        end
        if (read_issue[p] && final_beat) begin
          release_cell    <= current_cell;
          release_advance <= current_last;
        end
        if (promote) begin
          current_cell      <= next_cell;
          current_last      <= next_info[8];
          current_last_beat <= next_info[7:5];
          current_empty     <= next_info[4:0];
          next_cell         <= next_after;
          if (!current_valid && beat == 7'd0) begin
            start_pair <= next_info[10:9];
          end
        end
      end
    end

    // Boundary flops, loaded straight from the SRAM outputs
    logic         land_valid;
    logic [1:0]   land_pair;
    logic         land_sop;
    logic         land_eop;
    logic [4:0]   land_empty;
    logic         output_clock;
    logic [255:0] output_data_n;   // complement, as read
    logic         output_sop;
    logic         output_eop;
    logic [4:0]   output_empty;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_copy   <= 1'b0;
        land_valid   <= 1'b0;
        dec_valid[p] <= 1'b0;
      end else begin
        ready_copy   <= dec_ready[p];
        land_valid   <= read_issue[p];
        dec_valid[p] <= land_valid;
      end
    end

    always_ff @(posedge clk) begin
      land_pair  <= port_pair[p];
      land_sop   <= beat == 7'd0;
      land_eop   <= current_last && final_beat;
      land_empty <= (current_last && final_beat) ? current_empty : 5'd0;
    end

    clock_gate u_output_gate (
      .clk_in      (clk),
      .enable      (land_valid),
      .test_enable (scan_en),
      .clk_out     (output_clock)
    );

    always_ff @(posedge output_clock) begin
      output_data_n <= bank_read_data_n[land_pair];
      output_sop    <= land_sop;
      output_eop    <= land_eop;
      output_empty  <= land_empty;
    end

    assign dec_data[p]  = ~output_data_n;
    assign dec_sop[p]   = output_sop;
    assign dec_eop[p]   = output_eop;
    assign dec_empty[p] = output_empty;

    assert property (@(posedge clk) disable iff (!rst_n) !(land_valid && !bank_read_valid[land_pair]))
      else $error("port %0d data without a read", p);
  end

  // SHARED ACCESS
  // The walker goes first because ingress cannot wait for it; readers take
  // turns for the rest.
  always_comb begin
    reader_grant = '0;
    if (!walker_active) begin
      for (int i = 3; i >= 0; i--) begin
        if (reader_request[2'(grant_turn + 2'(i))]) begin
          reader_grant = 4'(1 << (2'(grant_turn + 2'(i))));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_turn <= '0;
    end else if (|reader_grant) begin
      grant_turn <= grant_turn + 2'd1;
    end
  end

  always_comb begin
    access         = walker_active;
    access_lookup  = walker_cell;
    access_release = 1'b1;
    access_advance = 1'b0;
    access_cell    = walker_cell;
    access_queue   = walker_queue;
    for (int p = 0; p < 4; p++) begin
      if (reader_grant[p]) begin
        access         = 1'b1;
        access_lookup  = reader_lookup[p];
        access_release = reader_release[p];
        access_advance = reader_advance[p];
        access_cell    = reader_cell[p];
        access_queue   = reader_queue[p];
      end
    end
  end

  // BANK PAIRS
  for (genvar q = 0; q < 4; q++) begin : g_bank
    logic       fabric_write;
    logic [1:0] owner;
    logic       port_read;
    logic [1:0] tag_unused;

    assign owner        = pair_port[q];
    assign fabric_write = write_valid && pair_fabric[q];
    assign port_read    = read_issue[owner] && !pair_fabric[q];

    bank_pair #(
      .TAG_BITS (2)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .request_valid (fabric_write || port_read),
      .request_write (fabric_write),
      .request_row   (fabric_write ? write_row : read_row[owner]),
      .request_data  (ing_data),
      .request_tag   (owner),
      .read_data_n   (bank_read_data_n[q]),
      .read_valid    (bank_read_valid[q]),
      .read_tag      (tag_unused)
    );
  end

endmodule
