// Per-port, per-priority queues of 256-byte cells with their free lists and occupancy.
module queue_manager #(
  parameter int WRITERS    = 1,   // writers, each with its own region of cells
  parameter int THRESHOLDS = 1,   // keep per-queue occupancy and XOFF state
  parameter int PORT_LIMIT = 0,   // cells a writer may hold, 0 for no limit
  parameter int LOCAL_FREE = 0    // each writer frees its own dropped frames whole
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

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

  // CELL INFORMATION FOR THE READERS
  input  logic [WRITERS-1:0]        mark,
  input  logic [WRITERS-1:0][6:0]   mark_cell,
  input  logic [WRITERS-1:0][10:0]  mark_info,        // start pair, last cell, last beat, empty

  // LINKING AT THE END OF A FRAME
  input  logic [WRITERS-1:0]        link,
  input  logic [WRITERS-1:0][4:0]   link_queue,
  input  logic [WRITERS-1:0][6:0]   link_first,
  input  logic [WRITERS-1:0][6:0]   link_last,

  // SHARED ACCESS, ONE A CYCLE
  input  logic                      access,
  input  logic [6:0]                access_lookup,    // cell whose next cell and information are read
  input  logic                      access_release,   // free access_cell
  input  logic                      access_advance,   // access_cell ends the head frame of access_queue
  input  logic [6:0]                access_cell,
  input  logic [4:0]                access_queue,
  output logic [6:0]                access_next,
  output logic [10:0]               access_info,

  // FRAME ENDS BY EACH WRITER, THE CYCLE AFTER THE LAST BEAT
  input  logic [WRITERS-1:0]        close,            // the open frame ends, linked or dropped
  input  logic [WRITERS-1:0]        close_free,       // the open frame is dropped, free its cells

  // STATE
  output logic [31:0]               queue_ready,
  output logic [31:0][6:0]          queue_head,       // first cell of the head frame
  output logic [31:0]               queue_xoff,
  output logic [31:0]               queue_full,       // occupancy at or above xoff_cells
  output logic                      shared_xoff,
  output logic [7:0]                free_cells,
  output logic [WRITERS-1:0][7:0]   writer_cells
);

  localparam int CELLS  = 128;
  localparam int REGION = CELLS / WRITERS;
  localparam int REGION_BITS = $clog2(REGION);
  localparam int WRITER_QUEUES = 32 / WRITERS;   // writer i links only queues of its own port
  localparam int WRITER_QUEUE_BITS = $clog2(WRITER_QUEUES);

  logic [CELLS-1:0]       free_map;
  logic [CELLS-1:0][6:0]  next_cell;
  logic [CELLS-1:0][REGION_BITS-1:0] next_offset;
  logic [CELLS-1:0][10:0] cell_info;
  logic [31:0][6:0]       queue_tail;

  // Lowest set bit of a region by a tree of 2:1 selects
  function automatic logic [REGION_BITS-1:0] lowest_free(logic [REGION-1:0] bits);
    logic [REGION_BITS:0][REGION-1:0]                  level_valid;
    logic [REGION_BITS:0][REGION-1:0][REGION_BITS-1:0] level_index;
    level_valid    = '0;
    level_index    = '0;
    level_valid[0] = bits;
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
    return level_index[REGION_BITS][0];
  endfunction

  // LOOKUPS
  // A frame's cells and the frames of one queue stay in one writer's region,
  // so the tables keep only the offset in the region.
  function automatic logic [6:0] in_region(int region, logic [REGION_BITS-1:0] offset);
    return 7'(region * REGION) | 7'(offset);
  endfunction

  assign access_next = in_region(int'(access_lookup) / REGION, next_offset[access_lookup]);
  assign access_info = cell_info[access_lookup];

  // OPEN FRAMES
  // Each writer marks the cells of its open frame, so that a dropped frame is
  // freed whole in the cycle after its last beat, with no walk along its chain.
  // A take in the closing cycle belongs to the next frame and stays marked.
  logic [CELLS-1:0]        open_map;
  logic [WRITERS-1:0][3:0] open_count;   // cells of the open frame, at most nine

  if (LOCAL_FREE != 0) begin : g_open
    for (genvar c = 0; c < CELLS; c++) begin : g_open_cell
      localparam int OWNER = c / REGION;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          open_map[c] <= 1'b0;
        end else if (take[OWNER] && alloc_cell[OWNER] == 7'(c)) begin
          open_map[c] <= 1'b1;
        end else if (close[OWNER]) begin
          open_map[c] <= 1'b0;
        end
      end
    end

    for (genvar i = 0; i < WRITERS; i++) begin : g_open_count
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          open_count[i] <= '0;
        end else if (close[i]) begin
          open_count[i] <= 4'(take[i]);
        end else begin
          open_count[i] <= open_count[i] + 4'(take[i]);
        end
      end

      assert property (@(posedge clk) disable iff (!rst_n) open_count[i] <= 4'd9)
        else $error("writer %0d holds more than nine cells in its open frame", i);
    end

    assert property (@(posedge clk) disable iff (!rst_n) (open_map & free_map) == '0)
      else $error("a cell of an open frame is also free");
  end else begin : g_no_open
    assign open_map   = '0;
    assign open_count = '0;
  end

  // RELEASES
  logic [CELLS-1:0]   released;
  logic [WRITERS-1:0] region_access;

  always_comb begin
    released = '0;
    if (access && access_release) begin
      released[access_cell] = 1'b1;
    end
    for (int c = 0; c < CELLS; c++) begin
      if (close_free[c / REGION] && open_map[c]) begin
        released[c] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WRITERS; i++) begin
      region_access[i] = access && access_release && int'(access_cell) / REGION == i;
    end
  end

  // ALLOCATION
  // Each writer holds a free cell of its region ready in a register, so a take
  // writes the SRAM row without waiting for a search of the free map. The spare
  // stays until it is taken, so one search of the other free cells serves both
  // a take and an empty spare.
  for (genvar i = 0; i < WRITERS; i++) begin : g_alloc
    logic [REGION-1:0]      region_free;
    logic [REGION-1:0]      region_other;
    logic [REGION_BITS-1:0] spare;
    logic                   spare_valid;
    logic [REGION_BITS-1:0] search;

    assign region_free  = free_map[i*REGION +: REGION];
    assign region_other = region_free & ~({{(REGION-1){1'b0}}, spare_valid} << spare);
    assign search       = lowest_free(region_other);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spare       <= '0;
        spare_valid <= 1'b1;
      end else if (take[i] || !spare_valid) begin
        spare       <= search;
        spare_valid <= |region_other;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !spare_valid || region_free[spare])
      else $error("writer %0d offers a spare cell that is not free", i);

    if (WRITERS == 1) begin : g_whole
      assign alloc_cell[i] = 7'(spare);
    end else begin : g_part
      assign alloc_cell[i] = {(7 - REGION_BITS)'(i), spare};
    end

    if (PORT_LIMIT > 0) begin : g_limit
      assign alloc_available[i] = spare_valid && (writer_cells[i] < 8'(PORT_LIMIT));
    end else begin : g_free
      assign alloc_available[i] = spare_valid;
    end
  end

  // FREE MAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int c = 0; c < CELLS; c++) begin
        if (released[c]) begin
          free_map[c] <= 1'b1;
        end
      end
      for (int i = 0; i < WRITERS; i++) begin
        if (take[i]) begin
          free_map[alloc_cell[i]] <= 1'b0;
        end
      end
    end
  end

  // CELL COUNTS
  localparam int HELD_BITS = $clog2(REGION + 1);

  for (genvar i = 0; i < WRITERS; i++) begin : g_count
    logic [HELD_BITS-1:0] held;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= held + HELD_BITS'(take[i]) - HELD_BITS'(region_access[i])
                - (close_free[i] ? HELD_BITS'(open_count[i]) : HELD_BITS'(0));
      end
    end

    assign writer_cells[i] = 8'(held);
  end

  // Takes reach the free count and the occupancy one cycle later, from
  // registers, because the take decision ends a long ingress path.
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

  if (THRESHOLDS != 0) begin : g_free_count
    // Every possible count and its compare are formed from the early terms and
    // the takes only select.
    logic [WRITERS:0][7:0] free_choice;
    logic [WRITERS:0]      shared_choice;

    always_comb begin
      for (int k = 0; k <= WRITERS; k++) begin
        free_choice[k]   = free_cells + 8'(access && access_release) - 8'(k);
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
  end else begin : g_no_free_count
    assign free_cells  = '0;
    assign shared_xoff = 1'b0;
  end

  // CHAIN, INFORMATION AND LINK REGISTERS
  // These writes land one cycle after they are asked for, which takes the late
  // take decision off the tables' write enables.
  logic [WRITERS-1:0]       chain_q;
  logic [WRITERS-1:0][REGION_BITS-1:0] chain_previous_q;   // offsets in the writer's region
  logic [WRITERS-1:0][REGION_BITS-1:0] chain_cell_q;
  logic [WRITERS-1:0]       mark_q;
  logic [WRITERS-1:0][REGION_BITS-1:0] mark_cell_q;
  logic [WRITERS-1:0][10:0] mark_info_q;
  logic [WRITERS-1:0]       link_q;
  logic [WRITERS-1:0][WRITER_QUEUE_BITS-1:0] link_queue_q;
  logic [WRITERS-1:0][6:0]  link_first_q;
  logic [WRITERS-1:0][6:0]  link_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_q <= '0;
      mark_q  <= '0;
      link_q  <= '0;
    end else begin
      chain_q <= take & take_chain;
      mark_q  <= mark;
      link_q  <= link;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WRITERS; i++) begin
      chain_previous_q[i] <= take_previous[i][REGION_BITS-1:0];
      chain_cell_q[i]     <= alloc_cell[i][REGION_BITS-1:0];
      mark_cell_q[i]      <= mark_cell[i][REGION_BITS-1:0];
    end
    mark_info_q      <= mark_info;
    for (int i = 0; i < WRITERS; i++) begin
      link_queue_q[i] <= link_queue[i][WRITER_QUEUE_BITS-1:0];
    end
    link_first_q     <= link_first;
    link_last_q      <= link_last;
  end

  // NEXT-CELL AND INFORMATION TABLES
  // Each entry has one writer, the owner of its region: a take chains the new
  // cell after the previous one, a link chains a frame after a queue's tail.
  logic [31:0] queue_empty_now;

  // A take's chain and a link of one writer never meet in one cycle: a chain
  // needs a ninth beat of a frame that starts after the linked frame's end. So
  // each writer writes at most one entry a cycle, at one address.
  logic [WRITERS-1:0]      next_enable;
  logic [WRITERS-1:0][REGION_BITS-1:0] next_address;
  logic [WRITERS-1:0][6:0] next_write;

  for (genvar i = 0; i < WRITERS; i++) begin : g_next_write
    logic [WRITER_QUEUE_BITS-1:0]     own_queue;
    logic [WRITER_QUEUES-1:0][6:0]    own_tails;
    logic [WRITER_QUEUES-1:0]         own_empty;

    assign own_queue = link_queue_q[i];
    assign own_tails = queue_tail[i*WRITER_QUEUES +: WRITER_QUEUES];
    assign own_empty = queue_empty_now[i*WRITER_QUEUES +: WRITER_QUEUES];

    assign next_enable[i]  = chain_q[i] || (link_q[i] && !own_empty[own_queue]);
    assign next_address[i] = chain_q[i] ? chain_previous_q[i] : own_tails[own_queue][REGION_BITS-1:0];
    assign next_write[i]   = chain_q[i] ? 7'(chain_cell_q[i]) : link_first_q[i];
  end

  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    localparam int OWNER = c / REGION;

    logic        next_clock;
    logic        info_clock;
    logic [REGION_BITS-1:0] next_entry;
    logic [10:0] info_entry;

    clock_gate u_next_gate (
      .clk_in      (clk),
      .enable      (next_enable[OWNER] && next_address[OWNER] == REGION_BITS'(c % REGION)),
      .test_enable (scan_en),
      .clk_out     (next_clock)
    );

    always_ff @(posedge next_clock) begin
      next_entry <= next_write[OWNER][REGION_BITS-1:0];
    end

    clock_gate u_info_gate (
      .clk_in      (clk),
      .enable      (mark_q[OWNER] && mark_cell_q[OWNER] == REGION_BITS'(c % REGION)),
      .test_enable (scan_en),
      .clk_out     (info_clock)
    );

    always_ff @(posedge info_clock) begin
      info_entry <= mark_info_q[OWNER];
    end

    assign next_offset[c] = next_entry;
    assign next_cell[c]   = in_region(OWNER, next_entry);
    assign cell_info[c] = info_entry;
  end

  // QUEUES
  for (genvar q = 0; q < 32; q++) begin : g_queue
    localparam int LINKER = q / WRITER_QUEUES;

    logic advance_hit;
    logic advance_empty;
    logic link_hit;

    assign advance_hit   = access && access_advance && access_queue == 5'(q);
    assign advance_empty = advance_hit && access_cell == queue_tail[q];
    assign queue_empty_now[q] = !queue_ready[q] || advance_empty;
    assign link_hit      = link_q[LINKER] && link_queue_q[LINKER] == WRITER_QUEUE_BITS'(q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_ready[q] <= 1'b0;
      end else if (link_hit) begin
        queue_ready[q] <= 1'b1;
      end else if (advance_empty) begin
        queue_ready[q] <= 1'b0;
      end
    end

    logic       head_clock;
    logic       tail_clock;
    logic [REGION_BITS-1:0] head_entry;
    logic [REGION_BITS-1:0] tail_entry;

    clock_gate u_head_gate (
      .clk_in      (clk),
      .enable      ((link_hit && queue_empty_now[q]) || advance_hit),
      .test_enable (scan_en),
      .clk_out     (head_clock)
    );

    always_ff @(posedge head_clock) begin
      head_entry <= (link_hit && queue_empty_now[q]) ? link_first_q[LINKER][REGION_BITS-1:0]
                                                      : access_next[REGION_BITS-1:0];
    end

    clock_gate u_tail_gate (
      .clk_in      (clk),
      .enable      (link_hit),
      .test_enable (scan_en),
      .clk_out     (tail_clock)
    );

    always_ff @(posedge tail_clock) begin
      tail_entry <= link_last_q[LINKER][REGION_BITS-1:0];
    end

    assign queue_head[q] = in_region(LINKER, head_entry);
    assign queue_tail[q] = in_region(LINKER, tail_entry);
  end

  // OCCUPANCY AND XOFF
  // Thresholds are kept for one writer, whose takes step one queue at a time.
  if (THRESHOLDS != 0) begin : g_occupancy
    // Releases reach the occupancy one cycle after the access, from registers,
    // as takes do. At most one queue then steps up and one steps down in a
    // cycle, so both new counts and their threshold tests are formed once, and
    // each queue loads one of them. Every queue compares its present count with
    // the thresholds, and the step corrects the result: up by one reaches a
    // threshold one above, down by one leaves a threshold met exactly.
    logic             released;
    logic [4:0]       released_queue;
    logic [7:0]       xoff_exact;
    logic [7:0]       xon_exact;
    logic [7:0]       xoff_below;
    logic [7:0]       xon_below;
    logic [31:0][7:0] occupancy;
    logic [31:0]      grow;
    logic [31:0]      shrink;
    logic [7:0]       grow_occupancy;
    logic [7:0]       shrink_occupancy;
    logic [7:0]       grow_count;
    logic [7:0]       shrink_count;
    logic             grow_meets_xoff;
    logic             grow_meets_xon;
    logic             shrink_leaves_xoff;
    logic             shrink_leaves_xon;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        released <= 1'b0;
      end else begin
        released <= access && access_release;
      end
    end

    always_ff @(posedge clk) begin
      released_queue <= access_queue;
      xoff_exact     <= xoff_cells;
      xon_exact      <= xon_cells;
      xoff_below     <= xoff_cells - 8'd1;
      xon_below      <= xon_cells - 8'd1;
    end

    assign grow             = taken[0] ? 32'(1) << taken_queue[0] : 32'd0;
    assign shrink           = released ? 32'(1) << released_queue : 32'd0;
    assign grow_occupancy   = occupancy[taken_queue[0]];
    assign shrink_occupancy = occupancy[released_queue];
    assign grow_count       = grow_occupancy + 8'd1;
    assign shrink_count     = shrink_occupancy - 8'd1;

    // A zero threshold is met at any count, so the step up needs no test there.
    assign grow_meets_xoff    = grow_occupancy == xoff_below;
    assign grow_meets_xon     = grow_occupancy == xon_below;
    assign shrink_leaves_xoff = shrink_occupancy == xoff_exact;
    assign shrink_leaves_xon  = shrink_occupancy == xon_exact;

    for (genvar q = 0; q < 32; q++) begin : g_queue_count
      logic       at_xoff;
      logic       at_xon;
      logic       reach_xoff;
      logic       reach_xon;
      logic       count_clock;
      logic [7:0] count;

      assign at_xoff = count >= xoff_exact;
      assign at_xon  = count >= xon_exact;

      always_comb begin
        if (grow[q] && !shrink[q]) begin
          reach_xoff = at_xoff || grow_meets_xoff;
          reach_xon  = at_xon || grow_meets_xon;
        end else if (shrink[q] && !grow[q]) begin
          reach_xoff = at_xoff && !shrink_leaves_xoff;
          reach_xon  = at_xon && !shrink_leaves_xon;
        end else begin
          reach_xoff = at_xoff;
          reach_xon  = at_xon;
        end
      end

      clock_gate u_count_gate (
        .clk_in      (clk),
        .enable      (!rst_n || grow[q] != shrink[q]),
        .test_enable (scan_en),
        .clk_out     (count_clock)
      );

      always_ff @(posedge count_clock) begin
        if (!rst_n) begin
          count <= '0;
        end else begin
          count <= grow[q] ? grow_count : shrink_count;
        end
      end

      assign occupancy[q] = count;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          queue_xoff[q] <= 1'b0;
          queue_full[q] <= 1'b0;
        end else begin
          queue_full[q] <= reach_xoff;
          if (reach_xoff) begin
            queue_xoff[q] <= 1'b1;
          end else if (!reach_xon) begin
            queue_xoff[q] <= 1'b0;
          end
        end
      end

      // The full flag is the compare after the step, at the thresholds of that cycle
      assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $stable(xoff_exact) |->
        queue_full[q] == (occupancy[q] >= xoff_exact))
        else $error("queue %0d full flag differs from its occupancy", q);
    end

    assert property (@(posedge clk) disable iff (!rst_n) !released || shrink_occupancy != 8'd0)
      else $error("a cell released from an empty queue count");
  end else begin : g_no_occupancy
    assign queue_xoff = '0;
    assign queue_full = '0;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
    !(access && access_advance) || (access_release && access_lookup == access_cell))
    else $error("head advanced without its own lookup");
  assert property (@(posedge clk) disable iff (!rst_n)
    !(access && access_advance) || queue_ready[access_queue])
    else $error("head frame ended on an empty queue");
  assert property (@(posedge clk) disable iff (!rst_n)
    !(access && access_release) || !free_map[access_cell])
    else $error("a free cell released");

  for (genvar i = 0; i < WRITERS; i++) begin : g_writer_check
    assert property (@(posedge clk) disable iff (!rst_n) !take[i] || alloc_available[i])
      else $error("writer %0d takes a cell that is not available", i);
    assert property (@(posedge clk) disable iff (!rst_n) !(link[i] && take[i] && take_chain[i]))
      else $error("writer %0d links and chains in one cycle", i);
    assert property (@(posedge clk) disable iff (!rst_n) !(chain_q[i] && link_q[i]))
      else $error("writer %0d chains and links in one cycle", i);
    assert property (@(posedge clk) disable iff (!rst_n)
      !link[i] || int'(link_queue[i]) / WRITER_QUEUES == i)
      else $error("writer %0d links a queue of another writer", i);
    assert property (@(posedge clk) disable iff (!rst_n)
      !link[i] || (int'(link_first[i]) / REGION == i && int'(link_last[i]) / REGION == i))
      else $error("writer %0d links a frame outside its region", i);
    assert property (@(posedge clk) disable iff (!rst_n)
      !(take[i] && take_chain[i]) || int'(take_previous[i]) / REGION == i)
      else $error("writer %0d chains after a cell outside its region", i);
    assert property (@(posedge clk) disable iff (!rst_n) !mark[i] || int'(mark_cell[i]) / REGION == i)
      else $error("writer %0d marks a cell outside its region", i);
  end

endmodule
