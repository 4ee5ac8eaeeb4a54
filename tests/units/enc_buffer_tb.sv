// Unit testbench of the encapsulation buffer: write path, order, credit, pause, limit and flush.
module enc_buffer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic [3:0][255:0] enc_data;
  logic [3:0]        enc_valid;
  logic [3:0]        enc_ready;
  logic [3:0]        enc_sop;
  logic [3:0]        enc_eop;
  logic [3:0][4:0]   enc_empty;
  logic [3:0][2:0]   enc_priority;
  logic [3:0]        enc_bad;
  logic [3:0]        enc_flush;
  logic [3:0]        enc_flushed;
  logic [3:0]        enc_slot_sync;
  logic [3:0]        credit_return;
  logic [7:0]        paused;
  logic [255:0]      egr_data;
  logic              egr_valid;
  logic              egr_ready;
  logic              egr_sop;
  logic              egr_eop;
  logic [4:0]        egr_empty;
  logic              egr_starting;
  logic [3:0]        bad_frame;
  logic [3:0]        excess_frame;

  enc_buffer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .enc_data      (enc_data),
    .enc_valid     (enc_valid),
    .enc_ready     (enc_ready),
    .enc_sop       (enc_sop),
    .enc_eop       (enc_eop),
    .enc_empty     (enc_empty),
    .enc_priority  (enc_priority),
    .enc_bad       (enc_bad),
    .enc_flush     (enc_flush),
    .enc_flushed   (enc_flushed),
    .enc_slot_sync (enc_slot_sync),
    .credit_return (credit_return),
    .paused        (paused),
    .egr_data      (egr_data),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_sop       (egr_sop),
    .egr_eop       (egr_eop),
    .egr_empty     (egr_empty),
    .egr_starting  (egr_starting),
    .egr_hold      (1'b0),
    .bad_frame     (bad_frame),
    .excess_frame  (excess_frame)
  );

  // FRAME RECORDS
  typedef struct packed {
    logic [1:0]  port;
    logic [2:0]  priority_code;
    logic [11:0] sequence_number;
    logic [6:0]  beats;
    logic [4:0]  empty;
    logic        bad;
    logic [31:0] salt;
  } frame_t;

  // Lane 0 names the frame and beat for the checker. The other lanes mix in the frame's
  // own random salt, so that every data bit changes between frames.
  function automatic logic [255:0] beat_data(frame_t frame, int beat);
    logic [31:0] word;
    logic [255:0] data;
    word = {frame.port, frame.priority_code, frame.sequence_number, 7'(beat), 8'h5A};
    data[31:0] = word;
    for (int i = 1; i < 8; i++) begin
      data[32*i +: 32] = word ^ ((frame.salt << i) | (frame.salt >> (32 - i))) ^ (32'h01010101 * i);
    end
    return data;
  endfunction

  frame_t send_queue [4][$];       // frames still to be sent by each port
  frame_t expect_queue [32][$];    // frames expected on egress per queue
  int     sent_frames [4];         // frames that must be credited
  int     credits [4];
  int     excess_count;
  int     bad_count;
  int     bad_expected;
  int     received;
  int     errors;
  int     sequence_counter;
  logic   ignore_credit [4];
  int     started [4];
  logic   direct_mode;

  // PARTITION MODELS
  // Each sender keeps a registered copy of ready and of the slot pulse, and
  // loads its output registers only for a beat that reaches the boundary flop
  // two cycles later in a slot of the pair it belongs to, as a partition does.
  logic [3:0] ready_copy;
  logic [3:0] sync_copy;
  logic [3:0] stage_valid;
  logic [3:0][255:0] stage_data;
  logic [3:0] stage_sop, stage_eop, stage_bad;
  logic [3:0][4:0] stage_empty;
  logic [3:0][2:0] stage_priority;
  int         beat_of [4];
  logic [3:0][3:0] land_cycle;
  logic [3:0] land_known;
  logic [3:0][1:0] next_pair;

  function automatic logic [2:0] land_slot(logic [3:0] position);
    // active bit and pair of a port's own calendar position
    case (position[3:2])
      2'd0:    return {1'b0, 2'd0};
      2'd1:    return {1'b1, 2'(position[1:0] + 2'd1)};
      2'd2:    return {1'b1, 2'(position[1:0] + 2'd3)};
      default: return {1'b1, 2'(position[1:0] + 2'd2)};
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_copy  <= '0;
      sync_copy   <= '0;
      land_known  <= '0;
      stage_valid <= '0;
      for (int p = 0; p < 4; p++) beat_of[p] <= 0;
    end else begin
      ready_copy <= enc_ready;
      sync_copy  <= enc_slot_sync;
      for (int p = 0; p < 4; p++) begin
        logic       send;
        logic [2:0] slot;
        frame_t     frame;
        if (sync_copy[p]) begin
          land_cycle[p] <= 4'd4;
          land_known[p] <= 1'b1;
        end else begin
          land_cycle[p] <= land_cycle[p] + 4'd1;
        end
        slot = land_slot(land_cycle[p]);
        send = !direct_mode && ready_copy[p] && land_known[p] && slot[2]
               && (beat_of[p] == 0 || slot[1:0] == next_pair[p])
               && send_queue[p].size() > 0 && ($urandom % 4 != 0)
               && (beat_of[p] != 0 || ignore_credit[p] || started[p] - credits[p] < 3);
        stage_valid[p] <= send;
        if (send) begin
          frame = send_queue[p][0];
          next_pair[p]      <= slot[1:0] + 2'd1;
          stage_data[p]     <= beat_data(frame, beat_of[p]);
          stage_sop[p]      <= beat_of[p] == 0;
          stage_eop[p]      <= beat_of[p] == int'(frame.beats) - 1;
          stage_empty[p]    <= (beat_of[p] == int'(frame.beats) - 1) ? frame.empty : 5'd0;
          stage_priority[p] <= frame.priority_code;
          stage_bad[p]      <= frame.bad && beat_of[p] == int'(frame.beats) - 1;
          if (beat_of[p] == 0) begin
            started[p]++;
          end
          if (beat_of[p] == int'(frame.beats) - 1) begin
            void'(send_queue[p].pop_front());
            beat_of[p] <= 0;
          end else begin
            beat_of[p] <= beat_of[p] + 1;
          end
        end
      end
    end
  end

  // DIRECT PORT DRIVER
  // Drives the pins from the testbench's own copy of the calendar, counted from the end of
  // reset, so that a beat can land in any slot of its pair from the first counted cycle on.
  // A beat on the pins in cycle t lands in the boundary flop, and is written, in cycle t + 1.
  logic [3:0]        top_cycle;
  int                since_reset;
  logic              obey_interface;     // ready two cycles back and a slot pulse seen
  int                valid_percent [4];
  int                start_gap [4];      // most idle cycles before a port starts a frame
  int                window;             // frames a port may have uncredited
  logic [3:0]        drive_valid;
  logic [3:0][255:0] drive_data;
  logic [3:0]        drive_sop;
  logic [3:0]        drive_eop;
  logic [3:0][4:0]   drive_empty;
  logic [3:0][2:0]   drive_priority;
  logic [3:0]        drive_bad;
  int                drive_beat [4];
  logic [1:0]        drive_pair [4];
  int                hold_start [4];
  logic [3:0]        ready_back1;
  logic [3:0]        ready_back2;
  logic [3:0]        synced;
  int                first_land [4];     // cycle after reset of each port's first beat
  int                slot_hits [4][16];  // beats by port and landing cycle
  logic [3:0]        reset_beat;         // send the next frame, of one beat, in this reset cycle

  // Flush plans: 1 raises enc_flush with a beat, 2 in the cycle after it, when that beat is
  // written, and 3 with the frame's last beat. Each waits for a beat that another port
  // sends in the same cycle.
  int                flush_plan [4];
  int                flush_from [4];     // first beat index that may raise it
  int                flush_raised [4];   // cycle after reset, -1 before
  logic [3:0]        flush_next;
  logic [3:0]        flush_other;        // another port sent a beat with the flushed port's last one

  always @(posedge clk) begin
    if (!rst_n) begin
      top_cycle   <= '0;
      since_reset <= 0;
    end else begin
      top_cycle   <= top_cycle + 4'd1;
      since_reset <= since_reset + 1;
    end
  end

  always @(negedge clk) begin
    #0.1;
    drive_valid = '0;
    drive_sop   = '0;
    drive_eop   = '0;
    drive_bad   = '0;
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        drive_beat[p] = 0;
        hold_start[p] = 0;
        first_land[p] = -1;
        // Only a one-beat frame: the rest of a longer one would arrive as beats outside
        // their slots, which the buffer asserts on
        if (direct_mode && reset_beat[p] && send_queue[p].size() != 0) begin
          frame_t frame;
          frame = send_queue[p].pop_front();
          drive_valid[p]    = 1'b1;
          drive_data[p]     = beat_data(frame, 0);
          drive_sop[p]      = 1'b1;
          drive_eop[p]      = 1'b1;
          drive_empty[p]    = frame.empty;
          drive_priority[p] = frame.priority_code;
        end
      end
      synced     = '0;
      flush_next = '0;
    end else begin
      logic [3:0] land_at;
      logic [3:0] present;
      logic [1:0] pair [4];
      logic [3:0] flush_now;

      // The slot pulse must agree with the testbench's calendar
      for (int p = 0; p < 4; p++) begin
        if (since_reset >= 1 && enc_slot_sync[p] !== (top_cycle == 4'(4 * p))) begin
          $display("UNIT FAIL slot pulse of port %0d is %b in calendar cycle %0d", p, enc_slot_sync[p], top_cycle);
          errors++;
        end
        if (enc_slot_sync[p]) synced[p] = 1'b1;
      end

      land_at   = top_cycle + 4'd1;
      present   = '0;
      flush_now = '0;
      for (int p = 0; p < 4; p++) begin
        logic [2:0] slot;
        logic       go;
        slot    = land_slot(4'(land_at - 4'(4 * p)));
        pair[p] = slot[1:0];
        go = direct_mode && slot[2] && !enc_flush[p] && !flush_next[p]
             && (!obey_interface || (ready_back2[p] && synced[p]));
        if (drive_beat[p] == 0) begin
          go = go && send_queue[p].size() != 0 && hold_start[p] == 0
               && (ignore_credit[p] || started[p] - credits[p] < window);
        end else begin
          go = go && slot[1:0] == drive_pair[p];
        end
        present[p] = go && int'($urandom % 100) < valid_percent[p];
        if (hold_start[p] > 0) hold_start[p]--;
      end

      // Flush plans
      for (int p = 0; p < 4; p++) begin
        if (flush_next[p]) begin
          flush_now[p]  = 1'b1;
          flush_next[p] = 1'b0;
        end else if (present[p] && flush_plan[p] != 0 && drive_beat[p] >= flush_from[p]) begin
          logic last;
          logic other;
          last  = drive_beat[p] == int'(send_queue[p][0].beats) - 1;
          other = |(present & ~(4'b1 << p));
          case (flush_plan[p])
            1:       flush_now[p] = other && !last;
            2:       begin
              flush_next[p]  = other && !last;
              flush_other[p] = other;
            end
            default: begin
              flush_now[p] = other && last;
              present[p]   = !last || other;   // hold the last beat for a cycle with company
            end
          endcase
        end
      end

      for (int p = 0; p < 4; p++) begin
        if (present[p]) begin
          frame_t frame;
          logic   last;
          frame = send_queue[p][0];
          last  = drive_beat[p] == int'(frame.beats) - 1;
          drive_valid[p]    = 1'b1;
          drive_data[p]     = beat_data(frame, drive_beat[p]);
          drive_sop[p]      = drive_beat[p] == 0;
          drive_eop[p]      = last;
          drive_empty[p]    = last ? frame.empty : 5'd0;
          drive_priority[p] = frame.priority_code;
          drive_bad[p]      = last && frame.bad;
          drive_pair[p]     = pair[p] + 2'd1;
          slot_hits[p][land_at]++;
          if (drive_beat[p] == 0) begin
            started[p]++;
            if (first_land[p] < 0) first_land[p] = since_reset + 1;
          end
          if (last) begin
            void'(send_queue[p].pop_front());
            drive_beat[p] = 0;
            hold_start[p] = start_gap[p] == 0 ? 0 : int'($urandom % (start_gap[p] + 1));
          end else begin
            drive_beat[p]++;
          end
        end
      end

      // A flushed frame is abandoned: the partition clears its pipeline
      for (int p = 0; p < 4; p++) begin
        if (flush_now[p]) begin
          enc_flush[p]    = 1'b1;
          flush_raised[p] = since_reset;
          if (drive_valid[p]) flush_other[p] = |(drive_valid & ~(4'b1 << p));
          flush_plan[p]   = 0;
          if (drive_beat[p] != 0 || drive_eop[p]) begin
            if (!drive_eop[p]) void'(send_queue[p].pop_front());
            drive_beat[p] = 0;
            started[p]--;
            sent_frames[p]--;
          end
        end
      end
    end
    ready_back2 = ready_back1;
    ready_back1 = rst_n ? enc_ready : 4'b0;
  end

  assign enc_valid    = direct_mode ? drive_valid    : stage_valid;
  assign enc_data     = direct_mode ? drive_data     : stage_data;
  assign enc_sop      = direct_mode ? drive_sop      : stage_sop;
  assign enc_eop      = direct_mode ? drive_eop      : stage_eop;
  assign enc_empty    = direct_mode ? drive_empty    : stage_empty;
  assign enc_priority = direct_mode ? drive_priority : stage_priority;
  assign enc_bad      = direct_mode ? drive_bad      : stage_bad;

  // EGRESS CHECKER
  frame_t current;
  int     egress_beat;
  int     frame_start_cycle;
  int     cycle_count;
  int     full_frame_cycles;
  logic   backpressure;
  logic   egress_open = 1'b0;

  always_ff @(posedge clk) cycle_count <= cycle_count + 1;

  always_comb egr_ready = !backpressure || ($urandom % 3 != 0);

  always @(posedge clk) begin
    if (rst_n && egr_valid && egr_ready) begin
      logic [31:0] word;
      word = egr_data[31:0];
      if (egr_sop) begin
        egress_open = 1'b1;
        egress_beat = 0;
        frame_start_cycle = cycle_count;
        if (expect_queue[{word[31:30], word[29:27]}].size() == 0) begin
          $display("UNIT FAIL unexpected frame port %0d priority %0d", word[31:30], word[29:27]);
          errors++;
        end else begin
          current = expect_queue[{word[31:30], word[29:27]}].pop_front();
        end
      end
      if (egr_data !== beat_data(current, egress_beat)) begin
        $display("UNIT FAIL data port %0d seq %0d beat %0d: got %h want %h", current.port,
                 current.sequence_number, egress_beat, egr_data, beat_data(current, egress_beat));
        errors++;
      end
      if (egr_eop !== (egress_beat == int'(current.beats) - 1)) begin
        $display("UNIT FAIL eop port %0d seq %0d beat %0d", current.port, current.sequence_number, egress_beat);
        errors++;
      end
      if (egr_eop && egr_empty !== current.empty) begin
        $display("UNIT FAIL empty port %0d seq %0d", current.port, current.sequence_number);
        errors++;
      end
      if (paused[current.priority_code] && egr_sop) begin
        $display("UNIT FAIL paused priority %0d sent", current.priority_code);
        errors++;
      end
      if (egr_eop) begin
        egress_open = 1'b0;
        received++;
        if (current.beats == 7'd69 && !backpressure) begin
          full_frame_cycles = cycle_count - frame_start_cycle + 1;
        end
      end
      egress_beat++;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (credit_return[p]) credits[p]++;
        if (excess_frame[p]) excess_count++;
        if (bad_frame[p]) bad_count++;
      end
    end
  end

  // CALENDAR WAIT
  int last_offer [4][4];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) for (int q = 0; q < 4; q++) last_offer[p][q] = 0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (dut.u_calendar.port_active[p]) begin
          int q;
          q = int'(dut.u_calendar.port_pair[p]);
          if (last_offer[p][q] != 0 && cycle_count - last_offer[p][q] > 9) begin
            $display("UNIT FAIL port %0d waited %0d cycles for pair %0d", p, cycle_count - last_offer[p][q] - 1, q);
            errors++;
          end
          last_offer[p][q] = cycle_count;
        end
      end
    end
  end

  // STIMULUS
  function automatic frame_t make_frame(int port, int priority_code, int beats, logic bad);
    frame_t frame;
    frame.port            = 2'(port);
    frame.priority_code   = 3'(priority_code);
    frame.sequence_number = 12'(sequence_counter++);
    frame.beats           = 7'(beats);
    frame.empty           = 5'($urandom % 32);
    frame.bad             = bad;
    frame.salt            = $urandom;
    return frame;
  endfunction

  task automatic queue_frame(int port, int priority_code, int beats, logic bad, logic expected);
    frame_t frame;
    frame = make_frame(port, priority_code, beats, bad);
    send_queue[port].push_back(frame);
    sent_frames[port]++;
    if (bad) bad_expected++;
    if (expected) expect_queue[port * 8 + priority_code].push_back(frame);
  endtask

  task automatic wait_idle(int limit);
    int waited = 0;
    while (waited < limit) begin
      logic busy;
      busy = egress_open;
      for (int p = 0; p < 4; p++) if (send_queue[p].size() != 0) busy = 1'b1;
      for (int q = 0; q < 32; q++) if (expect_queue[q].size() != 0 && !paused[q % 8]) busy = 1'b1;
      if (!busy) break;
      @(posedge clk);
      waited++;
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic clear_slot_hits();
    for (int p = 0; p < 4; p++) for (int t = 0; t < 16; t++) slot_hits[p][t] = 0;
  endtask

  // Records start afresh in reset, so that one case's failure does not spill into the next
  task automatic clear_records();
    for (int p = 0; p < 4; p++) begin
      send_queue[p].delete();
      ignore_credit[p] = 1'b0;
      started[p]       = 0;
      credits[p]       = 0;
      sent_frames[p]   = 0;
      flush_plan[p]    = 0;
      flush_raised[p]  = -1;
    end
    for (int q = 0; q < 32; q++) expect_queue[q].delete();
    enc_flush    = '0;
    paused       = '0;
    backpressure = 1'b0;
    egress_open  = 1'b0;
    bad_count    = 0;
    bad_expected = 0;
    excess_count = 0;
    clear_slot_hits();
  endtask

  // Reset is released between edges, so that no gated register sees it change at an edge
  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    clear_records();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic set_direct(int percent, int gap);
    for (int p = 0; p < 4; p++) begin
      valid_percent[p] = percent;
      start_gap[p]     = gap;
    end
  endtask

  task automatic check_credits(string name);
    for (int p = 0; p < 4; p++) begin
      if (credits[p] != sent_frames[p]) begin
        $display("UNIT FAIL %s: port %0d credits %0d for %0d frames", name, p, credits[p], sent_frames[p]);
        errors++;
      end
    end
    for (int q = 0; q < 32; q++) begin
      if (expect_queue[q].size() != 0) begin
        $display("UNIT FAIL %s: queue %0d kept %0d frames", name, q, expect_queue[q].size());
        errors++;
      end
    end
    if (bad_count != bad_expected) begin
      $display("UNIT FAIL %s: %0d bad frames counted for %0d", name, bad_count, bad_expected);
      errors++;
    end
  endtask

  // Every port must have sent a beat into each of its 12 slots of the calendar
  task automatic check_slot_hits(string name);
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 16; t++) begin
        logic [2:0] slot;
        slot = land_slot(4'(t - 4 * p));
        if (slot[2] && slot_hits[p][t] == 0) begin
          $display("UNIT FAIL %s: port %0d never wrote pair %0d in cycle %0d", name, p, slot[1:0], t);
          errors++;
        end
        if (!slot[2] && slot_hits[p][t] != 0) begin
          $display("UNIT FAIL %s: port %0d sent %0d beats outside its slots", name, p, slot_hits[p][t]);
          errors++;
        end
      end
    end
  endtask

  int case_errors;

  task automatic begin_case();
    case_errors = errors;
  endtask

  task automatic end_case(string name);
    if (errors == case_errors) begin
      $display("CASE %s passed", name);
    end else begin
      $display("CASE %s failed with %0d errors", name, errors - case_errors);
    end
  endtask

  initial begin
    errors = 0;
    received = 0;
    cycle_count = 0;
    direct_mode = 1'b1;
    obey_interface = 1'b0;
    window = 3;
    reset_beat = '0;
    set_direct(100, 0);
    clear_records();

    // First counted cycle
    // A one-beat frame on every port in the last reset cycle is discarded with the reset.
    // Frames on the pins in the cycle the reset is released land in cycle 1, the first
    // counted cycle and a slot of ports 1 to 3, and port 0's in cycle 4, its first slot.
    // Note that a partition would not send this early (ready is still low).
    begin_case();
    for (int p = 0; p < 4; p++) begin
      send_queue[p].push_back(make_frame(p, 7, 1, 1'b0));
      queue_frame(p, p, 9 + 3 * p, 1'b0, 1'b1);
      queue_frame(p, 4 + p, 2, 1'b0, 1'b1);
      queue_frame(p, p, 1, 1'b0, 1'b1);
    end
    repeat (4) @(negedge clk);
    reset_beat = 4'hF;
    @(negedge clk);
    reset_beat = '0;
    rst_n = 1'b1;
    wait_idle(3000);
    for (int p = 0; p < 4; p++) begin
      if (first_land[p] != (p == 0 ? 4 : 1)) begin
        $display("UNIT FAIL port %0d first beat landed in cycle %0d", p, first_land[p]);
        errors++;
      end
    end
    check_credits("first counted cycle");
    end_case("first_counted_cycle");

    // First slot a partition may use
    // After a reset the ports keep to the interface: each starts in its first slot after its
    // slot pulse, with ready high two cycles before.
    begin_case();
    obey_interface = 1'b1;
    apply_reset(5);
    for (int p = 0; p < 4; p++) begin
      queue_frame(p, 3, 6 + p, 1'b0, 1'b1);
      queue_frame(p, 5, 1, 1'b0, 1'b1);
    end
    wait_idle(3000);
    for (int p = 0; p < 4; p++) begin
      if (first_land[p] != (p == 0 ? 20 : 4 * p + 4)) begin
        $display("UNIT FAIL port %0d first beat landed in cycle %0d", p, first_land[p]);
        errors++;
      end
    end
    check_credits("first slot");
    end_case("first_slot_after_reset");

    // Mixed sizes from every port with bad frames
    begin_case();
    direct_mode = 1'b0;
    apply_reset(5);
    for (int n = 0; n < 40; n++) begin
      for (int p = 0; p < 4; p++) begin
        logic bad;
        bad = ($urandom % 8) == 0;
        queue_frame(p, $urandom % 8, 1 + $urandom % 69, bad, !bad);
      end
    end
    wait_idle(20000);

    // Full-size frames from one port without backpressure
    for (int n = 0; n < 3; n++) queue_frame(2, 5, 69, 1'b0, 1'b1);
    wait_idle(5000);
    $display("FIGURE full_frame_cycles %0d", full_frame_cycles);
    if (full_frame_cycles != 69) begin
      $display("UNIT FAIL full-size frame took %0d cycles on egress", full_frame_cycles);
      errors++;
    end

    // Egress backpressure
    backpressure = 1'b1;
    for (int n = 0; n < 30; n++) begin
      for (int p = 0; p < 4; p++) queue_frame(p, $urandom % 8, 1 + $urandom % 40, 1'b0, 1'b1);
    end
    wait_idle(20000);
    backpressure = 1'b0;

    // Pause holds a priority; the port limit drops the excess frame but credits it
    paused[3] = 1'b1;
    ignore_credit[0] = 1'b1;
    for (int n = 0; n < 3; n++) queue_frame(0, 3, 69, 1'b0, 1'b1);
    queue_frame(0, 3, 69, 1'b0, 1'b0);
    queue_frame(1, 4, 10, 1'b0, 1'b1);
    wait_idle(5000);
    if (excess_count != 1) begin
      $display("UNIT FAIL excess count %0d", excess_count);
      errors++;
    end
    if (expect_queue[3].size() != 3) begin
      $display("UNIT FAIL paused frames left %0d", expect_queue[3].size());
      errors++;
    end
    paused[3] = 1'b0;
    ignore_credit[0] = 1'b0;
    wait_idle(5000);

    // Flush discards stored frames without credit
    paused[6] = 1'b1;
    for (int n = 0; n < 2; n++) queue_frame(1, 6, 30, 1'b0, 1'b0);
    wait_idle(3000);
    begin
      int credits_before;
      credits_before = credits[1];
      @(negedge clk);
      enc_flush[1] = 1'b1;
      repeat (100) @(posedge clk);
      if (!enc_flushed[1]) begin
        $display("UNIT FAIL port 1 not flushed");
        errors++;
      end
      if (credits[1] != credits_before) begin
        $display("UNIT FAIL flushed frames credited");
        errors++;
      end
      @(negedge clk);
      enc_flush[1] = 1'b0;
      sent_frames[1] -= 2;
      started[1] -= 2;
    end
    paused[6] = 1'b0;
    queue_frame(1, 6, 12, 1'b0, 1'b1);
    wait_idle(3000);
    check_credits("partition model");
    end_case("partition_model");

    // Back-to-back frames at full rate
    // Every port sends three frames without a gap in every usable slot, so each pair takes
    // beats of every port in turn. Three frames of at most nine cells stay within the limit.
    begin_case();
    direct_mode = 1'b1;
    apply_reset(5);
    set_direct(100, 0);
    for (int burst = 0; burst < 12; burst++) begin
      for (int p = 0; p < 4; p++) begin
        hold_start[p] = int'($urandom % 16);
        for (int n = 0; n < 3; n++) begin
          int beats;
          case (burst % 4)
            0:       beats = 69;
            1:       beats = 1 + int'($urandom % 8);
            2:       beats = 4 * (1 + int'($urandom % 17));
            default: beats = 1 + int'($urandom % 69);
          endcase
          queue_frame(p, $urandom % 8, beats, 1'b0, 1'b1);
        end
      end
      wait_idle(5000);
    end
    check_slot_hits("full rate");
    check_credits("full rate");
    end_case("full_rate_all_ports");

    // Flush with writes in the same cycle
    // Each port in turn is flushed while the others send at full rate, with a beat on its
    // pins, in the cycle after a beat, or with its last beat. The other ports' frames must
    // arrive whole, and the cut frame is freed with no credit.
    begin_case();
    apply_reset(5);
    set_direct(100, 2);
    for (int plan = 1; plan <= 3; plan++) begin
      for (int p = 0; p < 4; p++) begin
        int credits_before;
        int bad_before;
        int excess_before;
        int waited;
        logic other_sent;
        for (int o = 0; o < 4; o++) begin
          if (o != p) begin
            for (int n = 0; n < 3; n++) queue_frame(o, $urandom % 8, 8 + $urandom % 40, 1'b0, 1'b1);
          end
        end
        credits_before = credits[p];
        bad_before     = bad_count;
        excess_before  = excess_count;
        flush_from[p]  = plan == 3 ? 0 : 3 + int'($urandom % 8);
        flush_plan[p]  = plan;
        flush_raised[p] = -1;
        queue_frame(p, $urandom % 8, plan == 3 ? 2 + int'($urandom % 20) : 40, 1'b0, 1'b0);
        waited = 0;
        while (!enc_flush[p] && waited < 2000) begin
          @(negedge clk);
          waited++;
        end
        if (!enc_flush[p]) begin
          $display("UNIT FAIL flush plan %0d of port %0d never raised", plan, p);
          errors++;
          flush_plan[p] = 0;
        end else begin
          other_sent = flush_other[p];
          if (!other_sent) begin
            $display("UNIT FAIL flush plan %0d of port %0d raised without another port's beat", plan, p);
            errors++;
          end
          waited = 0;
          while (!(enc_flushed[p] && since_reset - flush_raised[p] >= 31) && waited < 500) begin
            @(negedge clk);
            waited++;
          end
          if (!enc_flushed[p]) begin
            $display("UNIT FAIL port %0d not flushed after plan %0d", p, plan);
            errors++;
          end
          if (credits[p] != credits_before) begin
            $display("UNIT FAIL port %0d credited %0d frames in flush plan %0d", p, credits[p] - credits_before, plan);
            errors++;
          end
          if (bad_count != bad_before || excess_count != excess_before) begin
            $display("UNIT FAIL flush plan %0d of port %0d counted a bad or excess frame", plan, p);
            errors++;
          end
          enc_flush[p] = 1'b0;
          waited = 0;
          while (enc_flushed[p] && waited < 10) begin
            @(negedge clk);
            waited++;
          end
          if (enc_flushed[p]) begin
            $display("UNIT FAIL port %0d kept enc_flushed after the flush", p);
            errors++;
          end
          $display("flush plan %0d port %0d in cycle %0d, other port's beat %0b", plan, p,
                   flush_raised[p], other_sent);
        end
        queue_frame(p, $urandom % 8, 1 + $urandom % 30, 1'b0, 1'b1);
        wait_idle(5000);
      end
    end
    check_credits("flush");
    end_case("flush_with_writes");

    // Random valid patterns
    // Ports send in random slots of their pairs with random gaps, frame sizes and bad
    // frames, against random egress backpressure.
    begin_case();
    apply_reset(5);
    backpressure = 1'b1;
    for (int p = 0; p < 4; p++) begin
      valid_percent[p] = 30 + int'($urandom % 70);
      start_gap[p]     = int'($urandom % 12);
    end
    for (int n = 0; n < 60; n++) begin
      for (int p = 0; p < 4; p++) begin
        logic bad;
        bad = ($urandom % 10) == 0;
        queue_frame(p, $urandom % 8, 1 + $urandom % 69, bad, !bad);
      end
      if (n % 20 == 19) begin
        wait_idle(20000);
        for (int p = 0; p < 4; p++) valid_percent[p] = 10 + int'($urandom % 91);
      end
    end
    wait_idle(20000);
    backpressure = 1'b0;
    check_slot_hits("random");
    check_credits("random");
    end_case("random_valid");

    $display("frames %0d on egress", received);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
