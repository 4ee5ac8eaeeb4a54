// Unit testbench of encapsulation egress through fabric_tx: control frames merged next to data frames.
module egress_tb;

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
  logic [3:0]        enc_slot_sync;
  logic [3:0]        credit_return;
  logic [255:0]      egr_data;
  logic              egr_valid;
  logic              egr_ready;
  logic              egr_sop;
  logic              egr_eop;
  logic [4:0]        egr_empty;
  logic              egr_starting;
  logic              egr_hold;
  logic              pfc_request;
  logic [127:0]      pfc_times;
  logic              pfc_grant;
  logic              pfc_started;
  logic              response_valid;
  logic              response_grant;
  logic              response_started;
  logic [255:0]      fabric_out_data;
  logic              fabric_out_valid;
  logic              fabric_out_sop;
  logic              fabric_out_eop;
  logic [4:0]        fabric_out_empty;
  logic              fabric_out_ready;

  localparam logic [47:0] PFC_DESTINATION      = 48'h0180C2000001;
  localparam logic [47:0] RESPONSE_DESTINATION = 48'h02000000A5C3;

  enc_buffer u_enc_buffer (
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
    .enc_flush     (4'd0),
    .enc_flushed   (),
    .enc_slot_sync (enc_slot_sync),
    .credit_return (credit_return),
    .paused        (8'd0),
    .egr_data      (egr_data),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_sop       (egr_sop),
    .egr_eop       (egr_eop),
    .egr_empty     (egr_empty),
    .egr_starting  (egr_starting),
    .egr_hold      (egr_hold),
    .bad_frame     (),
    .excess_frame  ()
  );

  fabric_tx u_fabric_tx (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .egr_data             (egr_data),
    .egr_valid            (egr_valid),
    .egr_sop              (egr_sop),
    .egr_eop              (egr_eop),
    .egr_empty            (egr_empty),
    .egr_ready            (egr_ready),
    .egr_starting         (egr_starting),
    .egr_hold             (egr_hold),
    .pfc_request          (pfc_request),
    .pfc_times            (pfc_times),
    .pfc_grant            (pfc_grant),
    .pfc_started          (pfc_started),
    .response_valid       (response_valid),
    .response_destination (RESPONSE_DESTINATION),
    .response_sequence    (16'h1234),
    .response_opcode      (8'h81),
    .response_target      (8'd4),
    .response_address     (8'h10),
    .response_data        (32'hCAFE0001),
    .response_status      (8'h00),
    .response_grant       (response_grant),
    .response_started     (response_started),
    .adapter_mac          (48'h0200FC0E0001),
    .fabric_out_data      (fabric_out_data),
    .fabric_out_valid     (fabric_out_valid),
    .fabric_out_sop       (fabric_out_sop),
    .fabric_out_eop       (fabric_out_eop),
    .fabric_out_empty     (fabric_out_empty),
    .fabric_out_ready     (fabric_out_ready)
  );

  // FRAME RECORDS
  typedef struct packed {
    logic [1:0]  port;
    logic [2:0]  priority_code;
    logic [11:0] sequence_number;
    logic [6:0]  beats;
    logic [4:0]  empty;
  } frame_t;

  function automatic logic [255:0] beat_data(frame_t frame, int beat);
    logic [31:0] word;
    logic [255:0] data;
    word = {frame.port, frame.priority_code, frame.sequence_number, 7'(beat), 8'h5A};
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = word ^ (32'h01010101 * i);
    return data;
  endfunction

  frame_t send_queue [4][$];
  frame_t expect_queue [32][$];
  int     started [4];
  int     credits [4];
  int     sent_frames [4];
  int     sequence_counter = 0;
  int     errors = 0;
  longint cycle_count = 0;

  always @(posedge clk) cycle_count <= cycle_count + 1;

  always @(posedge clk) begin
    if (rst_n)
      for (int p = 0; p < 4; p++)
        if (credit_return[p]) credits[p]++;
  end

  // PARTITION MODELS
  // Each sender loads a beat only when it reaches the top's boundary flop two cycles later in a
  // slot of its pair, from registered copies of ready and the slot pulse.
  logic [3:0]        ready_copy;
  logic [3:0]        sync_copy;
  logic [3:0]        stage_valid;
  logic [3:0][255:0] stage_data;
  logic [3:0]        stage_sop;
  logic [3:0]        stage_eop;
  logic [3:0][4:0]   stage_empty;
  logic [3:0][2:0]   stage_priority;
  int                beat_of [4];
  logic [3:0][3:0]   land_cycle;
  logic [3:0]        land_known;
  logic [3:0][1:0]   next_pair;

  function automatic logic [2:0] land_slot(logic [3:0] position);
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
               && send_queue[p].size() > 0 && (beat_of[p] != 0 || started[p] - credits[p] < 3);
        stage_valid[p] <= send;
        if (send) begin
          frame = send_queue[p][0];
          next_pair[p]      <= slot[1:0] + 2'd1;
          stage_data[p]     <= beat_data(frame, beat_of[p]);
          stage_sop[p]      <= beat_of[p] == 0;
          stage_eop[p]      <= beat_of[p] == int'(frame.beats) - 1;
          stage_empty[p]    <= (beat_of[p] == int'(frame.beats) - 1) ? frame.empty : 5'd0;
          stage_priority[p] <= frame.priority_code;
          if (beat_of[p] == 0)
            started[p]++;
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
  assign enc_bad      = '0;

  // CONTROL SOURCES
  // A request is withdrawn in the cycle after its grant, as pfc and config_unit do
  int pfc_delay = -1;        // cycles from a frame's link to its PFC request, -1 for none
  int response_delay = -1;
  int pfc_asked = 0;
  int response_asked = 0;
  int control_sent = 0;
  int control_started = 0;
  longint pfc_request_cycle = -1;

  always @(posedge clk) begin
    if (rst_n)
      control_started += int'(pfc_started) + int'(response_started);
  end

  always @(posedge clk) begin
    #0.2;
    if (rst_n && pfc_request && pfc_grant)
      pfc_request = 1'b0;
    if (rst_n && response_valid && response_grant)
      response_valid = 1'b0;
  end

  task automatic raise_pfc();
    pfc_times   = {8{16'($urandom)}};
    pfc_request = 1'b1;
    pfc_request_cycle = cycle_count;
    pfc_asked++;
  endtask

  task automatic raise_response();
    response_valid = 1'b1;
    response_asked++;
  endtask

  // Control requests follow a frame's link by a set number of cycles
  always @(posedge clk) begin
    if (rst_n && (|u_enc_buffer.link)) begin
      fork
        begin
          int wait_pfc;
          int wait_response;
          wait_pfc = pfc_delay;
          wait_response = response_delay;
          for (int c = 0; c <= 40 && (wait_pfc >= 0 || wait_response >= 0); c++) begin
            #0.3;
            if (c == wait_pfc) raise_pfc();
            if (c == wait_response && !response_valid) raise_response();
            if (c == wait_pfc) wait_pfc = -1;
            if (c == wait_response) wait_response = -1;
            @(posedge clk);
          end
        end
      join_none
    end
  end

  // PIN CHECKER
  // Inside a data frame every cycle with fabric_out_ready high must carry a beat; in the runs
  // with a stalling sink such cycles are counted as realignment instead.
  logic   stalling = 1'b0;
  logic   in_data = 1'b0;
  logic   in_control = 1'b0;
  frame_t current;
  int     data_beat;
  int     data_frames = 0;
  int     gap_cycles = 0;         // with fabric_out_ready high throughout
  int     realign_cycles = 0;     // with a stalling sink
  int     realign_worst = 0;
  int     realign_run = 0;
  int     merged_before = 0;      // data frames whose first beat follows a control frame closely
  int     frame_cycles_worst = 0;
  int     pfc_idle_cycles = 0;
  longint last_control_end = -100;
  longint data_start;
  longint choice_cycle [$];
  int     choice_controls [$];    // control frames started on the pins before each choice
  int     control_starts = 0;
  int     choice_worst = 0;       // cycles from choice to pins, less 8 per control frame between
  int     choice_raw_worst = 0;

  always @(posedge clk) begin
    if (rst_n && u_enc_buffer.choice_valid) begin
      choice_cycle.push_back(cycle_count);
      choice_controls.push_back(control_starts);
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (in_data && fabric_out_ready && !fabric_out_valid) begin
        if (stalling) begin
          realign_cycles++;
          realign_run++;
          if (realign_run > realign_worst) realign_worst = realign_run;
        end else begin
          gap_cycles++;
          $display("UNIT FAIL cycle %0d: no beat inside data frame %0d at beat %0d with ready high",
                   cycle_count, current.sequence_number, data_beat);
          errors++;
        end
      end else begin
        realign_run = 0;
      end
      if (fabric_out_valid && fabric_out_ready) begin
        if (fabric_out_sop) begin
          if (in_data || in_control) begin
            $display("UNIT FAIL start beat inside a frame");
            errors++;
          end
          if (fabric_out_data[255:208] == PFC_DESTINATION ||
              fabric_out_data[255:208] == RESPONSE_DESTINATION) begin
            in_control = 1'b1;
            control_starts++;
            if (fabric_out_data[255:208] == PFC_DESTINATION && pfc_request_cycle >= 0) begin
              if (choice_cycle.size() == 0 && !in_data)
                pfc_idle_cycles = int'(cycle_count - pfc_request_cycle);
              pfc_request_cycle = -1;
            end
          end else begin
            logic [31:0] word;
            word = fabric_out_data[31:0];
            in_data    = 1'b1;
            data_beat  = 0;
            data_start = cycle_count;
            if (cycle_count - last_control_end <= 6)
              merged_before++;
            if (choice_cycle.size() != 0) begin
              int wait_cycles;
              int controls_between;
              wait_cycles = int'(cycle_count - choice_cycle.pop_front());
              controls_between = control_starts - choice_controls.pop_front();
              if (!stalling && wait_cycles > choice_raw_worst) choice_raw_worst = wait_cycles;
              if (!stalling && wait_cycles - 8 * controls_between > choice_worst)
                choice_worst = wait_cycles - 8 * controls_between;
            end
            if (expect_queue[word[31:27]].size() == 0) begin
              $display("UNIT FAIL unexpected data frame %h", word);
              errors++;
            end else begin
              current = expect_queue[word[31:27]].pop_front();
            end
          end
        end
        if (in_data) begin
          if (fabric_out_data !== beat_data(current, data_beat) ||
              fabric_out_eop !== (data_beat == int'(current.beats) - 1) ||
              (fabric_out_eop && fabric_out_empty !== current.empty)) begin
            $display("UNIT FAIL data frame %0d beat %0d differs", current.sequence_number, data_beat);
            errors++;
          end
          data_beat++;
          if (fabric_out_eop) begin
            in_data = 1'b0;
            data_frames++;
            if (!stalling && current.beats == 7'd69 &&
                int'(cycle_count - data_start) + 1 > frame_cycles_worst)
              frame_cycles_worst = int'(cycle_count - data_start) + 1;
          end
        end else if (in_control && fabric_out_eop) begin
          in_control = 1'b0;
          control_sent++;
          last_control_end = cycle_count;
        end
      end
    end
  end

  always @(posedge clk) begin
    #0.1;
    fabric_out_ready = !stalling || ($urandom_range(99) < 70);
  end

  // STIMULUS
  task automatic queue_frame(int port, int priority_code, int beats);
    frame_t frame;
    frame.port            = 2'(port);
    frame.priority_code   = 3'(priority_code);
    frame.sequence_number = 12'(sequence_counter++);
    frame.beats           = 7'(beats);
    frame.empty           = 5'($urandom % 32);
    send_queue[port].push_back(frame);
    expect_queue[port * 8 + priority_code].push_back(frame);
    sent_frames[port]++;
  endtask

  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 30) begin
      logic busy = 1'b0;
      for (int p = 0; p < 4; p++) if (send_queue[p].size() != 0) busy = 1'b1;
      for (int q = 0; q < 32; q++) if (expect_queue[q].size() != 0) busy = 1'b1;
      if (pfc_request || response_valid || fabric_out_valid || in_data || in_control) busy = 1'b1;
      quiet = busy ? 0 : quiet + 1;
      @(posedge clk);
    end
  endtask

  initial begin
    pfc_request    = 1'b0;
    pfc_times      = '0;
    response_valid = 1'b0;
    for (int p = 0; p < 4; p++) begin
      started[p] = 0;
      credits[p] = 0;
      sent_frames[p] = 0;
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // PFC frame of the reset, then one on idle egress
    wait_idle();
    @(posedge clk);
    #0.3;
    raise_pfc();
    wait_idle();
    $display("FIGURE pfc_idle_cycles %0d", pfc_idle_cycles);
    if (pfc_idle_cycles != 8) begin
      $display("UNIT FAIL PFC request reached the pins after %0d cycles on idle egress", pfc_idle_cycles);
      errors++;
    end

    // A PFC frame, a response, or both, requested at every offset from a full-size frame's link
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 16; delay++) begin
        for (int port = 0; port < 4; port++) begin
          pfc_delay      = (kind != 1) ? delay : -1;
          response_delay = (kind != 0) ? delay + kind - 1 : -1;
          queue_frame(port, delay % 8, 69);
          wait_idle();
        end
      end
    end
    pfc_delay = -1;
    response_delay = -1;

    // Back-to-back frames of every size with control frames in between
    pfc_delay = 3;
    for (int n = 0; n < 40; n++)
      queue_frame(n % 4, n % 8, 1 + $urandom % 69);
    wait_idle();
    pfc_delay = -1;

    $display("FIGURE frame_cycles_worst %0d", frame_cycles_worst);
    $display("FIGURE merged_before %0d", merged_before);
    $display("FIGURE choice_to_pins_worst %0d", choice_raw_worst);
    $display("FIGURE choice_to_pins_beyond_controls_worst %0d", choice_worst);
    if (merged_before < 20) begin
      $display("UNIT FAIL only %0d data frames followed a control frame closely", merged_before);
      errors++;
    end
    if (frame_cycles_worst != 69) begin
      $display("UNIT FAIL a full-size frame took %0d cycles on the pins", frame_cycles_worst);
      errors++;
    end
    if (choice_worst > 10) begin
      $display("UNIT FAIL a chosen frame reached the pins %0d cycles after its choice, beyond 8 for each control frame ahead",
               choice_worst);
      errors++;
    end

    // Stalling sink: data intact, realignment counted
    stalling = 1'b1;
    pfc_delay = 5;
    for (int n = 0; n < 60; n++)
      queue_frame(n % 4, n % 8, 1 + $urandom % 69);
    wait_idle();
    pfc_delay = -1;
    stalling = 1'b0;
    $display("FIGURE realign_cycles %0d", realign_cycles);
    $display("FIGURE realign_worst %0d", realign_worst);

    // Totals
    for (int p = 0; p < 4; p++) begin
      if (credits[p] != sent_frames[p]) begin
        $display("UNIT FAIL port %0d credits %0d for %0d frames", p, credits[p], sent_frames[p]);
        errors++;
      end
    end
    if (control_sent != control_started || control_sent == 0) begin
      $display("UNIT FAIL %0d control frames on the pins for %0d started", control_sent, control_started);
      errors++;
    end
    $display("data frames %0d, control frames %0d, gap cycles %0d", data_frames, control_sent, gap_cycles);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #400000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
