// Per-port, per-priority queues of 256-byte cells with their free lists and occupancy.
module queue_manager #(
  parameter int WRITERS    = 1,   // writers, each with its own region of cells
  parameter int THRESHOLDS = 1,   // keep per-queue occupancy and XOFF state
  parameter int PORT_LIMIT = 0    // cells a writer may hold, 0 for no limit
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // THRESHOLDS IN CELLS
  input  logic [7:0]                xoff_cells,
  input  logic [7:0]                xon_cells,
  input  logic [7:0]                shared_xoff_cells,

  // ALLOCATION
  output logic [WRITERS-1:0]        alloc_available,
  output logic [WRITERS-1:0][6:0]   alloc_cell,
  input  logic [WRITERS-1:0]        take,
  input  logic [WRITERS-1:0][4:0]   take_queue,
  input  logic [WRITERS-1:0]        take_chain,       // cell follows take_previous in its frame
  input  logic [WRITERS-1:0][6:0]   take_previous,

  // LINKING AT THE END OF A FRAME
  input  logic [WRITERS-1:0]        link,
  input  logic [WRITERS-1:0][4:0]   link_queue,
  input  logic [WRITERS-1:0][6:0]   link_first,
  input  logic [WRITERS-1:0][6:0]   link_last,
  input  logic [WRITERS-1:0][13:0]  link_meta,

  // RELEASE, ONE CELL A CYCLE
  input  logic                      pop,              // head cell of pop_queue
  input  logic [4:0]                pop_queue,
  input  logic                      pop_frame_end,
  input  logic                      discard,          // a cell of a frame never linked
  input  logic [6:0]                discard_cell,
  input  logic [4:0]                discard_queue,
  output logic [6:0]                discard_next,

  // STATE
  output logic [31:0]               queue_ready,
  output logic [31:0][6:0]          queue_head,
  output logic [31:0][13:0]         queue_meta,
  output logic [31:0]               queue_xoff,
  output logic [31:0]               queue_full,       // occupancy at or above xoff_cells
  output logic                      shared_xoff,
  output logic [7:0]                free_cells,
  output logic [WRITERS-1:0][7:0]   writer_cells
);

  localparam int CELLS  = 128;
  localparam int REGION = CELLS / WRITERS;
  localparam int REGION_BITS = $clog2(REGION);

  logic [CELLS-1:0]       free_map;
  logic [CELLS-1:0][6:0]  next_cell;
  logic [CELLS-1:0][13:0] next_meta;
  logic [31:0][6:0]       queue_tail;

  // RELEASE LOOKUP
  logic       release_valid;
  logic [6:0] release_cell;
  logic [4:0] release_queue;
  logic [6:0] release_next;
  logic [13:0] release_meta;
  int         release_region;

  assign release_valid = pop || discard;
  assign release_cell  = pop ? queue_head[pop_queue] : discard_cell;
  assign release_queue = pop ? pop_queue : discard_queue;
  assign release_next  = next_cell[release_cell];
  assign release_meta  = next_meta[release_cell];
  assign discard_next  = release_next;
  assign release_region = int'(release_cell) / REGION;

  // ALLOCATION
  for (genvar i = 0; i < WRITERS; i++) begin : g_alloc
    logic [REGION-1:0] region_free;
    logic [REGION_BITS-1:0] first_free;

    assign region_free = free_map[i*REGION +: REGION];

    // Lowest free cell by a tree of 2:1 selects, seven levels for 128 cells
    logic [REGION_BITS:0][REGION-1:0]                  level_valid;
    logic [REGION_BITS:0][REGION-1:0][REGION_BITS-1:0] level_index;

    always_comb begin
      level_valid    = '0;
      level_index    = '0;
      level_valid[0] = region_free;
      for (int l = 0; l < REGION_BITS; l++) begin
        for (int n = 0; n < (REGION >> (l + 1)); n++) begin
          level_valid[l+1][n] = level_valid[l][2*n] || level_valid[l][2*n+1];
          if (level_valid[l][2*n]) begin
            level_index[l+1][n] = level_index[l][2*n];
          end else begin
            level_index[l+1][n] = level_index[l][2*n+1] | REGION_BITS'(1 << l);
          end
        end
      end
      first_free = level_index[REGION_BITS][0];
    end

    if (WRITERS == 1) begin : g_whole
      assign alloc_cell[i] = 7'(first_free);
    end else begin : g_part
      assign alloc_cell[i] = {(7 - REGION_BITS)'(i), first_free};
    end

    if (PORT_LIMIT > 0) begin : g_limit
      assign alloc_available[i] = (|region_free) && (writer_cells[i] < 8'(PORT_LIMIT));
    end else begin : g_free
      assign alloc_available[i] = |region_free;
    end
  end

  // FREE MAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int i = 0; i < WRITERS; i++) begin
        if (take[i]) begin
          free_map[alloc_cell[i]] <= 1'b0;
        end
      end
      if (release_valid) begin
        free_map[release_cell] <= 1'b1;
      end
    end
  end

  // CELL COUNTS
  // Takes reach the free count and the occupancy one cycle later, from
  // registers, because the take decision ends a long ingress path. The free
  // map and the writer counts, which decide allocation, see them at once.
  localparam int COUNT_BITS = $clog2(WRITERS + 1);

  logic [WRITERS-1:0]      taken;
  logic [WRITERS-1:0][4:0] taken_queue;
  logic [COUNT_BITS-1:0]   take_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      taken <= take;
    end
  end

  always_ff @(posedge clk) begin
    taken_queue <= take_queue;
  end

  always_comb begin
    take_count = '0;
    for (int i = 0; i < WRITERS; i++) begin
      take_count = take_count + COUNT_BITS'(taken[i]);
    end
  end

  // The takes settle late in the cycle, so every possible count and its
  // compare are formed from the early terms and the takes only select.
  logic [WRITERS:0][7:0] free_choice;
  logic [WRITERS:0]      shared_choice;

  always_comb begin
    for (int k = 0; k <= WRITERS; k++) begin
      free_choice[k]   = free_cells + 8'(release_valid) - 8'(k);
      shared_choice[k] = free_choice[k] <= shared_xoff_cells;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells  <= 8'(CELLS);
      shared_xoff <= 1'b0;
    end else begin
      free_cells  <= free_choice[take_count];
      shared_xoff <= shared_choice[take_count];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_cells <= '0;
    end else begin
      for (int i = 0; i < WRITERS; i++) begin
        writer_cells[i] <= writer_cells[i] + 8'(take[i]) - 8'(release_valid && release_region == i);
      end
    end
  end

  // CHAIN AND LINK REGISTERS
  // Chain writes and links land one cycle after they are asked for, which
  // takes the late take decision off the next-cell table's write enables.
  logic [WRITERS-1:0]       chain_q;
  logic [WRITERS-1:0][6:0]  chain_previous_q;
  logic [WRITERS-1:0][6:0]  chain_cell_q;
  logic [WRITERS-1:0]       link_q;
  logic [WRITERS-1:0][4:0]  link_queue_q;
  logic [WRITERS-1:0][6:0]  link_first_q;
  logic [WRITERS-1:0][6:0]  link_last_q;
  logic [WRITERS-1:0][13:0] link_meta_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_q <= '0;
      link_q  <= '0;
    end else begin
      chain_q <= take & take_chain;
      link_q  <= link;
    end
  end

  always_ff @(posedge clk) begin
    chain_previous_q <= take_previous;
    chain_cell_q     <= alloc_cell;
    link_queue_q     <= link_queue;
    link_first_q     <= link_first;
    link_last_q      <= link_last;
    link_meta_q      <= link_meta;
  end

  // NEXT-CELL TABLE
  // Each entry has one writer, the owner of its region: a take chains the new
  // cell after the previous one, a link chains a frame after a queue's tail.
  logic [31:0] queue_empty_now;

  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    localparam int OWNER = c / REGION;

    logic chain_hit;
    logic link_hit;

    assign chain_hit = chain_q[OWNER] && chain_previous_q[OWNER] == 7'(c);
    assign link_hit  = link_q[OWNER] && !queue_empty_now[link_queue_q[OWNER]]
                       && queue_tail[link_queue_q[OWNER]] == 7'(c);

    always_ff @(posedge clk) begin
      if (chain_hit) begin
        next_cell[c] <= chain_cell_q[OWNER];
      end else if (link_hit) begin
        next_cell[c] <= link_first_q[OWNER];
      end
    end

    always_ff @(posedge clk) begin
      if (link_hit) begin
        next_meta[c] <= link_meta_q[OWNER];
      end
    end
  end

  // QUEUES
  for (genvar q = 0; q < 32; q++) begin : g_queue
    logic pop_hit;
    logic link_hit;
    int   linker;

    assign pop_hit = pop && pop_queue == 5'(q);
    assign queue_empty_now[q] = !queue_ready[q] || (pop_hit && queue_head[q] == queue_tail[q]);

    always_comb begin
      link_hit = 1'b0;
      linker   = 0;
      for (int i = 0; i < WRITERS; i++) begin
        if (link_q[i] && link_queue_q[i] == 5'(q)) begin
          link_hit = 1'b1;
          linker   = i;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_ready[q] <= 1'b0;
      end else if (link_hit) begin
        queue_ready[q] <= 1'b1;
      end else if (pop_hit && queue_head[q] == queue_tail[q]) begin
        queue_ready[q] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (link_hit && queue_empty_now[q]) begin
        queue_head[q] <= link_first_q[linker];
        queue_meta[q] <= link_meta_q[linker];
      end else if (pop_hit) begin
        queue_head[q] <= release_next;
        if (pop_frame_end) begin
          queue_meta[q] <= release_meta;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (link_hit) begin
        queue_tail[q] <= link_last_q[linker];
      end
    end
  end

  // OCCUPANCY AND XOFF
  if (THRESHOLDS != 0) begin : g_occupancy
    // Thresholds one below and one above are kept in registers, so the compare
    // runs on the present occupancy in parallel with the increment and only a
    // final select waits for the take and release decisions.
    logic [7:0] xoff_below, xoff_exact, xoff_above;
    logic [7:0] xon_below, xon_exact, xon_above;
    logic [31:0][7:0] occupancy;

    always_ff @(posedge clk) begin
      xoff_below <= (xoff_cells == 8'd0) ? 8'd0 : xoff_cells - 8'd1;
      xoff_exact <= xoff_cells;
      xoff_above <= (xoff_cells == 8'hFF) ? 8'hFF : xoff_cells + 8'd1;
      xon_below  <= (xon_cells == 8'd0) ? 8'd0 : xon_cells - 8'd1;
      xon_exact  <= xon_cells;
      xon_above  <= (xon_cells == 8'hFF) ? 8'hFF : xon_cells + 8'd1;
    end

    for (genvar q = 0; q < 32; q++) begin : g_queue_count
      logic grow;
      logic shrink;
      logic reach_xoff;
      logic reach_xon;

      always_comb begin
        grow = 1'b0;
        for (int i = 0; i < WRITERS; i++) begin
          if (taken[i] && taken_queue[i] == 5'(q)) begin
            grow = 1'b1;
          end
        end
      end

      assign shrink = release_valid && release_queue == 5'(q);

      always_comb begin
        if (grow && !shrink) begin
          reach_xoff = occupancy[q] >= xoff_below;
          reach_xon  = occupancy[q] >= xon_below;
        end else if (shrink && !grow) begin
          reach_xoff = occupancy[q] >= xoff_above;
          reach_xon  = occupancy[q] >= xon_above;
        end else begin
          reach_xoff = occupancy[q] >= xoff_exact;
          reach_xon  = occupancy[q] >= xon_exact;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          occupancy[q]  <= '0;
          queue_xoff[q] <= 1'b0;
          queue_full[q] <= 1'b0;
        end else begin
          occupancy[q]  <= grow ? occupancy[q] + 8'd1 - 8'(shrink) : occupancy[q] - 8'(shrink);
          queue_full[q] <= reach_xoff;
          if (reach_xoff) begin
            queue_xoff[q] <= 1'b1;
          end else if (!reach_xon) begin
            queue_xoff[q] <= 1'b0;
          end
        end
      end
    end
  end else begin : g_no_occupancy
    assign queue_xoff = '0;
    assign queue_full = '0;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && discard))
    else $error("pop and discard in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !pop || queue_ready[pop_queue])
    else $error("pop from an empty queue");

  for (genvar i = 0; i < WRITERS; i++) begin : g_writer_check
    assert property (@(posedge clk) disable iff (!rst_n) !take[i] || alloc_available[i])
      else $error("writer %0d takes a cell that is not available", i);
    assert property (@(posedge clk) disable iff (!rst_n) !(link[i] && take[i] && take_chain[i]))
      else $error("writer %0d links and chains in one cycle", i);
  end

endmodule
