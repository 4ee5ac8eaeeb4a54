// Unit testbench of the encapsulation buffer: order, credit, pause, limit and flush.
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
    .egr_starting  (),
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
  } frame_t;

  function automatic logic [255:0] beat_data(frame_t frame, int beat);
    logic [31:0] word;
    logic [255:0] data;
    word = {frame.port, frame.priority_code, frame.sequence_number, 7'(beat), 8'h5A};
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = word ^ (32'h01010101 * i);
    end
    return data;
  endfunction

  frame_t send_queue [4][$];       // frames still to be sent by each port
  frame_t expect_queue [32][$];    // frames expected on egress per queue
  int     sent_frames [4];
  int     credits [4];
  int     excess_count;
  int     bad_count;
  int     received;
  int     errors;
  int     sequence_counter;
  logic   ignore_credit [4];
  int     started [4];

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
        send = ready_copy[p] && land_known[p] && slot[2] && (beat_of[p] == 0 || slot[1:0] == next_pair[p])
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

  assign enc_valid    = stage_valid;
  assign enc_data     = stage_data;
  assign enc_sop      = stage_sop;
  assign enc_eop      = stage_eop;
  assign enc_empty    = stage_empty;
  assign enc_priority = stage_priority;
  assign enc_bad      = stage_bad;

  // EGRESS CHECKER
  frame_t current;
  int     egress_beat;
  int     frame_start_cycle;
  int     cycle_count;
  int     full_frame_cycles;
  logic   backpressure;

  always_ff @(posedge clk) cycle_count <= cycle_count + 1;

  always_comb egr_ready = !backpressure || ($urandom % 3 != 0);

  always @(posedge clk) begin
    if (rst_n && egr_valid && egr_ready) begin
      logic [31:0] word;
      word = egr_data[31:0];
      if (egr_sop) begin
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
                 current.sequence_number, egress_beat, egr_data[31:0], beat_data(current, egress_beat) >> 224);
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
    if (rst_n) begin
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
  task automatic queue_frame(int port, int priority_code, int beats, logic bad, logic expected);
    frame_t frame;
    frame.port            = 2'(port);
    frame.priority_code   = 3'(priority_code);
    frame.sequence_number = 12'(sequence_counter++);
    frame.beats           = 7'(beats);
    frame.empty           = 5'($urandom % 32);
    frame.bad             = bad;
    send_queue[port].push_back(frame);
    sent_frames[port]++;
    if (expected) expect_queue[port * 8 + priority_code].push_back(frame);
  endtask

  task automatic wait_idle(int limit);
    int waited = 0;
    while (waited < limit) begin
      logic busy = 1'b0;
      for (int p = 0; p < 4; p++) if (send_queue[p].size() != 0) busy = 1'b1;
      for (int q = 0; q < 32; q++) if (expect_queue[q].size() != 0 && !paused[q % 8]) busy = 1'b1;
      if (!busy) break;
      @(posedge clk);
      waited++;
    end
    repeat (40) @(posedge clk);
  endtask

  initial begin
    errors = 0;
    received = 0;
    paused = '0;
    enc_flush = '0;
    backpressure = 1'b0;
    cycle_count = 0;
    for (int p = 0; p < 4; p++) begin
      ignore_credit[p] = 1'b0;
      started[p] = 0;
      credits[p] = 0;
      sent_frames[p] = 0;
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;   // between edges, so that no gated register sees it change at an edge

    // Mixed sizes from every port with bad frames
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
      enc_flush[1] = 1'b0;
      sent_frames[1] -= 2;
      started[1] -= 2;
    end
    paused[6] = 1'b0;
    queue_frame(1, 6, 12, 1'b0, 1'b1);
    wait_idle(3000);

    // Totals
    for (int p = 0; p < 4; p++) begin
      if (credits[p] != sent_frames[p]) begin
        $display("UNIT FAIL port %0d credits %0d for %0d frames", p, credits[p], sent_frames[p]);
        errors++;
      end
    end
    for (int q = 0; q < 32; q++) begin
      if (expect_queue[q].size() != 0) begin
        $display("UNIT FAIL queue %0d kept %0d frames", q, expect_queue[q].size());
        errors++;
      end
    end
    $display("frames %0d, bad %0d, excess %0d", received, bad_count, excess_count);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
