// Unit testbench of the decapsulation buffer: order, pause thresholds and drops.
module dec_buffer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic [255:0]      ing_data;
  logic              ing_valid;
  logic              ing_ready;
  logic              ing_sop;
  logic              ing_eop;
  logic [4:0]        ing_empty;
  logic [1:0]        ing_port;
  logic [2:0]        ing_priority;
  logic              ing_bad;
  logic [7:0]        xoff_cells;
  logic [7:0]        xon_cells;
  logic [7:0]        shared_xoff_cells;
  logic [7:0]        pfc_enable;
  logic [31:0]       queue_xoff;
  logic              shared_xoff;
  logic [3:0][255:0] dec_data;
  logic [3:0]        dec_valid;
  logic [3:0]        dec_ready;
  logic [3:0]        dec_sop;
  logic [3:0]        dec_eop;
  logic [3:0][4:0]   dec_empty;
  logic              dropped_frame;

  dec_buffer dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .ing_data          (ing_data),
    .ing_valid         (ing_valid),
    .ing_ready         (ing_ready),
    .ing_sop           (ing_sop),
    .ing_eop           (ing_eop),
    .ing_empty         (ing_empty),
    .ing_port          (ing_port),
    .ing_priority      (ing_priority),
    .ing_bad           (ing_bad),
    .xoff_cells        (xoff_cells),
    .xon_cells         (xon_cells),
    .shared_xoff_cells (shared_xoff_cells),
    .pfc_enable        (pfc_enable),
    .queue_xoff        (queue_xoff),
    .shared_xoff       (shared_xoff),
    .dec_data          (dec_data),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_sop           (dec_sop),
    .dec_eop           (dec_eop),
    .dec_empty         (dec_empty),
    .dropped_frame     (dropped_frame)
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
    word = {frame.port, frame.priority_code, frame.sequence_number, 7'(beat), 8'hC3};
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = word ^ (32'h01010101 * i);
    end
    return data;
  endfunction

  frame_t expect_queue [32][$];
  int     errors;
  int     received;
  int     dropped;
  int     sequence_counter;
  int     cycle_count;
  logic   xoff_seen;
  logic   shared_seen;

  always_ff @(posedge clk) cycle_count <= cycle_count + 1;

  // INGRESS
  // Beats go through a queue that a clocked process empties, one a cycle.
  // Beats keep their bank-pair slot: a gap inside a frame lasts 4 cycles.
  typedef struct packed {
    logic         valid;
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [4:0]   empty;
    logic [1:0]   port;
    logic [2:0]   priority_code;
    logic         bad;
  } ingress_beat_t;

  ingress_beat_t ingress_queue [$];

  always_ff @(posedge clk) begin
    if (!rst_n || ingress_queue.size() == 0) begin
      ing_valid <= 1'b0;
    end else begin
      ingress_beat_t beat;
      beat = ingress_queue.pop_front();
      ing_valid    <= beat.valid;
      ing_data     <= beat.data;
      ing_sop      <= beat.sop;
      ing_eop      <= beat.eop;
      ing_empty    <= beat.empty;
      ing_port     <= beat.port;
      ing_priority <= beat.priority_code;
      ing_bad      <= beat.bad;
    end
  end

  task automatic send_frame(int port, int priority_code, int beats, logic bad, logic gaps);
    frame_t frame;
    ingress_beat_t beat;
    frame.port            = 2'(port);
    frame.priority_code   = 3'(priority_code);
    frame.sequence_number = 12'(sequence_counter++);
    frame.beats           = 7'(beats);
    frame.empty           = 5'($urandom % 32);
    frame.bad             = bad;
    for (int w = 0; w < beats; w++) begin
      if (gaps && w != 0 && $urandom % 6 == 0) begin
        beat = '0;
        repeat (4) ingress_queue.push_back(beat);
      end
      beat.valid         = 1'b1;
      beat.data          = beat_data(frame, w);
      beat.sop           = w == 0;
      beat.eop           = w == beats - 1;
      beat.empty         = (w == beats - 1) ? frame.empty : 5'd0;
      beat.port          = 2'(port);
      beat.priority_code = 3'(priority_code);
      beat.bad           = bad && w == beats - 1;
      ingress_queue.push_back(beat);
    end
    return_frame(frame);
    while (ingress_queue.size() != 0) @(posedge clk);
  endtask

  task automatic return_frame(frame_t frame);
    if (!frame.bad) expect_queue[frame.port * 8 + frame.priority_code].push_back(frame);
  endtask

  // PARTITION MODELS
  // Each partition holds 8 beats and drains at a random rate; ready is
  // registered and high while at least 4 places are free after the beats in flight.
  int   held [4];
  logic drain_stop [4];
  frame_t current [4];
  int   beat_of [4];
  logic in_frame [4];

  always @(posedge clk) begin
    if (!rst_n) begin
      dec_ready <= '0;
      for (int p = 0; p < 4; p++) held[p] = 0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (dec_valid[p]) begin
          logic [31:0] word;
          word = dec_data[p][31:0];
          if (dec_sop[p]) begin
            beat_of[p] = 0;
            in_frame[p] = 1'b1;
            if (word[31:30] != 2'(p) || expect_queue[word[31:27]].size() == 0) begin
              $display("UNIT FAIL port %0d got an unexpected frame %h", p, word);
              errors++;
            end else begin
              current[p] = expect_queue[word[31:27]].pop_front();
            end
          end
          if (dec_data[p] !== beat_data(current[p], beat_of[p])) begin
            $display("UNIT FAIL port %0d seq %0d beat %0d data", p, current[p].sequence_number, beat_of[p]);
            errors++;
          end
          if (dec_eop[p] !== (beat_of[p] == int'(current[p].beats) - 1)
              || (dec_eop[p] && dec_empty[p] !== current[p].empty)) begin
            $display("UNIT FAIL port %0d seq %0d beat %0d end", p, current[p].sequence_number, beat_of[p]);
            errors++;
          end
          if (dec_eop[p]) begin
            received++;
            in_frame[p] = 1'b0;
          end
          beat_of[p]++;
          held[p]++;
          if (held[p] > 8) begin
            $display("UNIT FAIL port %0d overrun", p);
            errors++;
          end
        end
        if (held[p] > 0 && !drain_stop[p] && $urandom % 3 == 0) held[p]--;
        dec_ready[p] <= held[p] <= 1 && !drain_stop[p];
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (dropped_frame) dropped++;
      if (|queue_xoff) xoff_seen = 1'b1;
      if (shared_xoff) shared_seen = 1'b1;
    end
  end

  task automatic wait_drained(int limit);
    int waited = 0;
    while (waited < limit) begin
      logic busy = 1'b0;
      for (int q = 0; q < 32; q++) if (expect_queue[q].size() != 0) busy = 1'b1;
      for (int p = 0; p < 4; p++) if (in_frame[p]) busy = 1'b1;
      if (!busy) break;
      @(posedge clk);
      waited++;
    end
    repeat (40) @(posedge clk);
  endtask

  initial begin
    errors = 0;
    received = 0;
    dropped = 0;
    cycle_count = 0;
    xoff_seen = 1'b0;
    shared_seen = 1'b0;
    xoff_cells = 8'd18;
    xon_cells = 8'd9;
    shared_xoff_cells = 8'd80;
    pfc_enable = 8'hFF;
    for (int p = 0; p < 4; p++) begin
      drain_stop[p] = 1'b0;
      in_frame[p] = 1'b0;
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;   // between edges, so that no gated register sees it change at an edge
    @(negedge clk);
    if (!ing_ready) begin
      $display("UNIT FAIL ingress not ready after reset");
      errors++;
    end

    // Mixed sizes to every port, gaps inside frames, bad frames freed
    for (int n = 0; n < 150; n++) begin
      logic bad;
      bad = $urandom % 8 == 0;
      send_frame($urandom % 4, $urandom % 8, 2 + $urandom % 68, bad, 1'b1);
      repeat ($urandom % 20) @(posedge clk);
    end
    wait_drained(20000);

    // A stalled port collects frames until XOFF and the shared state set
    drain_stop[1] = 1'b1;
    for (int n = 0; n < 11; n++) send_frame(1, 2, 69, 1'b0, 1'b0);
    repeat (10) @(posedge clk);
    if (!queue_xoff[10] || !shared_seen) begin
      $display("UNIT FAIL xoff %0d shared %0d with 99 cells held", queue_xoff[10], shared_seen);
      errors++;
    end

    // A lossy priority is refused while the shared state holds
    pfc_enable = 8'hFE;
    send_frame(0, 0, 4, 1'b0, 1'b0);
    repeat (10) @(posedge clk);
    void'(expect_queue[0].pop_back());
    if (dropped != 1) begin
      $display("UNIT FAIL lossy frame not refused, %0d drops", dropped);
      errors++;
    end
    pfc_enable = 8'hFF;

    // Running out of cells drops a lossless frame
    drain_stop[2] = 1'b1;
    for (int n = 0; n < 4; n++) send_frame(2, 6, 69, 1'b0, 1'b0);
    repeat (10) @(posedge clk);
    while (expect_queue[22].size() > 3) void'(expect_queue[22].pop_back());
    if (dropped != 2) begin
      $display("UNIT FAIL expected one frame out of cells, %0d drops", dropped);
      errors++;
    end

    drain_stop[1] = 1'b0;
    drain_stop[2] = 1'b0;
    wait_drained(20000);
    if (queue_xoff != '0 || shared_xoff) begin
      $display("UNIT FAIL pause state left after draining");
      errors++;
    end

    // Every cell comes back: the whole buffer fills again without a drop
    drain_stop[3] = 1'b1;
    for (int n = 0; n < 14; n++) send_frame(3, n % 8, 69, 1'b0, 1'b0);
    drain_stop[3] = 1'b0;
    wait_drained(20000);
    if (dropped != 2) begin
      $display("UNIT FAIL cells lost, %0d drops", dropped);
      errors++;
    end

    $display("frames %0d, dropped %0d", received, dropped);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #300000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
