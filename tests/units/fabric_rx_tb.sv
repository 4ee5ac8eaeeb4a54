// Unit testbench of the fabric ingress: checks, routing, bank-slot spacing, PFC and requests.
module fabric_rx_tb;

  import fabric_frames_pkg::*;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic              rst_next_n;
  logic              rst_n = 1'b0;
  logic [255:0]      fabric_in_data;
  logic              fabric_in_valid;
  logic              fabric_in_sop;
  logic              fabric_in_eop;
  logic [4:0]        fabric_in_empty;
  logic              fabric_in_ready;
  logic [3:0][15:0]  port_id;
  logic [255:0]      ing_data;
  logic              ing_valid;
  logic              ing_sop;
  logic              ing_eop;
  logic [4:0]        ing_empty;
  logic [1:0]        ing_port;
  logic [2:0]        ing_priority;
  logic              ing_bad;
  logic              ing_ready;
  logic              pfc_valid;
  logic [7:0]        pfc_class_enable;
  logic [127:0]      pfc_times;
  logic              request_valid;
  logic [47:0]       request_source;
  logic [15:0]       request_sequence;
  logic [7:0]        request_opcode;
  logic [7:0]        request_target;
  logic [7:0]        request_address;
  logic [31:0]       request_data;
  logic              count_frame;
  logic              count_fcs_error;
  logic              count_length_error;
  logic              count_dropped;

  fabric_rx dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst_next_n         (rst_next_n),
    .scan_en            (1'b0),
    .fabric_in_data     (fabric_in_data),
    .fabric_in_valid    (fabric_in_valid),
    .fabric_in_sop      (fabric_in_sop),
    .fabric_in_eop      (fabric_in_eop),
    .fabric_in_empty    (fabric_in_empty),
    .fabric_in_ready    (fabric_in_ready),
    .port_id            (port_id),
    .ing_data           (ing_data),
    .ing_valid          (ing_valid),
    .ing_sop            (ing_sop),
    .ing_eop            (ing_eop),
    .ing_empty          (ing_empty),
    .ing_port           (ing_port),
    .ing_priority       (ing_priority),
    .ing_bad            (ing_bad),
    .ing_ready          (ing_ready),
    .pfc_valid          (pfc_valid),
    .pfc_class_enable   (pfc_class_enable),
    .pfc_times          (pfc_times),
    .request_valid      (request_valid),
    .request_source     (request_source),
    .request_sequence   (request_sequence),
    .request_opcode     (request_opcode),
    .request_target     (request_target),
    .request_address    (request_address),
    .request_data       (request_data),
    .count_frame        (count_frame),
    .count_fcs_error    (count_fcs_error),
    .count_length_error (count_length_error),
    .count_dropped      (count_dropped)
  );

  // EXPECTATIONS
  bytes_t       expect_frame [$];
  int           expect_port [$];
  int           expect_priority [$];
  bit           expect_bad [$];
  logic [135:0] expect_pfc [$];
  logic [119:0] expect_request [$];
  int           expect_frames;
  int           expect_fcs_errors;
  int           expect_length_errors;
  int           expect_dropped;
  int           errors;
  int           gap_percent;
  longint       cycle;

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // The top's reset reaches its logic one register after the synchronizer, so rst_next_n
  // is the stimulus and rst_n follows it here the same way
  always @(posedge clk)
    rst_n <= rst_next_n;

  // READY AGAINST THE RESET
  // Ready must be low in exactly the cycles in which rst_n is
  bit ready_checked = 0;
  int ready_reset_cycles = 0;

  always @(negedge clk) begin
    if (ready_checked && fabric_in_ready !== rst_n) begin
      $display("UNIT FAIL: ready %b with rst_n %b at cycle %0d", fabric_in_ready, rst_n, cycle);
      errors++;
    end
    if (!rst_n && fabric_in_ready === 1'b0)
      ready_reset_cycles++;
    ready_checked = 1;
  end

  // SENDER
  task automatic present(logic [255:0] data, bit sop, bit eop, logic [4:0] empty);
    bit taken;
    taken = 0;
    while (!taken) begin
      fabric_in_valid = 1'b1;
      fabric_in_data  = data;
      fabric_in_sop   = sop;
      fabric_in_eop   = eop;
      fabric_in_empty = empty;
      taken = fabric_in_ready;
      @(posedge clk);
      #0.1;
    end
    fabric_in_valid = 1'b0;
    fabric_in_data  = {8{32'hDEADBEEF}};
  endtask

  task automatic send(bytes_t frame, bit skip_eop = 0);
    int beats;
    beats = beats_of(frame);
    for (int b = 0; b < beats; b++) begin
      while ($urandom_range(99) < gap_percent) begin
        @(posedge clk);
        #0.1;
      end
      present(beat_of(frame, b), b == 0, (b == beats - 1) && !skip_eop,
              (b == beats - 1) ? empty_of(frame) : 5'd0);
    end
  endtask

  function automatic logic [15:0] port_address(int port);
    return 16'h1000 + 16'(port) * 16'h0111;
  endfunction

  task automatic send_fcoe(bit vlan_tagged, int pcp, int port, int words);
    bytes_t frame;
    frame = fcoe_frame(vlan_tagged, 3'(pcp), port_address(port), 8'h2E, 8'h42, words);
    expect_frame.push_back(frame);
    expect_port.push_back(port);
    expect_priority.push_back(vlan_tagged ? pcp : 0);
    expect_bad.push_back(0);
    expect_frames++;
    send(frame);
  endtask

  task automatic send_pfc(bit vlan_tagged, logic [7:0] enable, logic [127:0] times);
    expect_pfc.push_back({enable, times});
    expect_frames++;
    send(pfc_frame(vlan_tagged, enable, times));
  endtask

  task automatic send_request(bit vlan_tagged, logic [15:0] sequence_number, logic [7:0] opcode,
                              logic [7:0] target, logic [7:0] address, logic [31:0] value);
    logic [47:0] source;
    source = {16'h0200, 32'($urandom)};
    expect_request.push_back({source, sequence_number, opcode, target, address, value});
    expect_frames++;
    send(config_frame(vlan_tagged, source, sequence_number, opcode, target, address, value));
  endtask

  task automatic send_dropped(bytes_t frame);
    expect_frames++;
    expect_dropped++;
    send(frame);
  endtask

  task automatic drain();
    fabric_in_valid = 1'b0;
    repeat (40) @(posedge clk);
    #0.1;
  endtask

  // RECEIVER
  bytes_t  received;
  int      forwarded = 0;
  longint  sop_cycle;
  int      beat_number;

  always @(negedge clk) begin
    if (rst_n && ing_valid) begin
      if (ing_sop) begin
        received.delete();
        sop_cycle   = cycle;
        beat_number = 0;
      end else if ((cycle - sop_cycle) % 4 != beat_number % 4) begin
        $display("UNIT FAIL: beat %0d off its bank slot", beat_number);
        errors++;
      end
      for (int i = 0; i < 32 - (ing_eop ? ing_empty : 0); i++)
        received.push_back(ing_data[255 - 8 * i -: 8]);
      beat_number++;
      if (ing_eop) begin
        forwarded++;
        if (expect_frame.size() == 0) begin
          $display("UNIT FAIL: unexpected frame to the buffer");
          errors++;
        end else begin
          bytes_t want;
          want = expect_frame.pop_front();
          if (received != want || ing_port != 2'(expect_port[0]) ||
              ing_priority != 3'(expect_priority[0]) || ing_bad != expect_bad[0]) begin
            $display("UNIT FAIL: frame to the buffer differs (port %0d/%0d priority %0d/%0d bad %0d/%0d, %0d/%0d bytes)",
                     ing_port, expect_port[0], ing_priority, expect_priority[0], ing_bad,
                     expect_bad[0], received.size(), want.size());
            errors++;
          end
          void'(expect_port.pop_front());
          void'(expect_priority.pop_front());
          void'(expect_bad.pop_front());
        end
      end
    end
  end

  bit measure_ready = 0;
  int ready_low_cycles = 0;

  always @(negedge clk)
    if (measure_ready && !fabric_in_ready) begin
      ready_low_cycles++;
    end

  int frames_seen;
  int fcs_errors_seen;
  int length_errors_seen;
  int dropped_seen;

  always @(negedge clk) begin
    if (rst_n) begin
      frames_seen        += int'(count_frame);
      fcs_errors_seen    += int'(count_fcs_error);
      length_errors_seen += int'(count_length_error);
      dropped_seen       += int'(count_dropped);
      if (pfc_valid) begin
        if (expect_pfc.size() == 0 || expect_pfc[0] != {pfc_class_enable, pfc_times}) begin
          $display("UNIT FAIL: PFC fields differ");
          errors++;
        end
        if (expect_pfc.size() != 0)
          void'(expect_pfc.pop_front());
      end
      if (request_valid) begin
        if (expect_request.size() == 0 ||
            expect_request[0] != {request_source, request_sequence, request_opcode,
                                  request_target, request_address, request_data}) begin
          $display("UNIT FAIL: request fields differ");
          errors++;
        end
        if (expect_request.size() != 0)
          void'(expect_request.pop_front());
      end
    end
  end

  task automatic check_done();
    if (expect_frame.size() != 0 || expect_pfc.size() != 0 || expect_request.size() != 0) begin
      $display("UNIT FAIL: %0d frames, %0d PFC and %0d requests missing",
               expect_frame.size(), expect_pfc.size(), expect_request.size());
      errors++;
    end
    if (frames_seen != expect_frames || fcs_errors_seen != expect_fcs_errors ||
        length_errors_seen != expect_length_errors || dropped_seen != expect_dropped) begin
      $display("UNIT FAIL: counts frames %0d/%0d FCS %0d/%0d length %0d/%0d dropped %0d/%0d",
               frames_seen, expect_frames, fcs_errors_seen, expect_fcs_errors,
               length_errors_seen, expect_length_errors, dropped_seen, expect_dropped);
      errors++;
    end
  endtask

  // STIMULUS
  initial begin
    bytes_t frame;
    int     reset_cycles_before;
    errors               = 0;
    expect_frames        = 0;
    expect_fcs_errors    = 0;
    expect_length_errors = 0;
    expect_dropped       = 0;
    frames_seen          = 0;
    fcs_errors_seen      = 0;
    length_errors_seen   = 0;
    dropped_seen         = 0;
    gap_percent          = 0;
    for (int n = 0; n < 4; n++)
      port_id[n] = port_address(n);
    ing_ready       = 1'b1;
    fabric_in_valid = 1'b0;
    fabric_in_sop   = 1'b0;
    fabric_in_eop   = 1'b0;
    fabric_in_empty = '0;
    fabric_in_data  = '0;
    rst_next_n      = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    if (fabric_in_ready) begin
      $display("UNIT FAIL: ready high in reset");
      errors++;
    end
    rst_next_n = 1'b1;
    @(posedge clk);
    #0.1;

    // Back to back, every kind and size; ready must hold at full rate
    measure_ready = 1;
    for (int i = 0; i < 24; i++)
      send_fcoe(i[0], i % 8, i % 4, (i * 97) % 529);
    send_fcoe(1, 5, 2, 528);
    send_fcoe(0, 0, 3, 528);
    send_pfc(1, 8'hA5, {16'd1, 16'd2, 16'd3, 16'd4, 16'd5, 16'd6, 16'd7, 16'd8});
    send_pfc(0, 8'h5A, {16'h1111, 16'h2222, 16'h3333, 16'h4444, 16'h5555, 16'h6666, 16'h7777, 16'h8888});
    send_request(0, 16'h0102, 8'h00, 8'h04, 8'h00, 32'h0);
    send_request(1, 16'h0304, 8'h01, 8'h02, 8'h14, 32'h0000_0007);
    for (int i = 0; i < 8; i++)
      send_fcoe(1, 7 - i, i % 4, 0);
    send_dropped(other_frame(16'h0800, 100));
    send_dropped(fcoe_frame(1, 3'd1, 16'hEEEE, 8'h2E, 8'h41, 10));
    send_dropped(fcoe_frame(0, 3'd1, port_address(1), 8'h99, 8'h41, 10));
    measure_ready = 0;
    if (ready_low_cycles != 0) begin
      $display("UNIT FAIL: ready fell for %0d cycles on a gapless stream", ready_low_cycles);
      errors++;
    end
    drain();

    // Random gaps inside and between frames
    gap_percent = 30;
    for (int i = 0; i < 40; i++) begin
      case (i % 6)
        0, 1, 2: send_fcoe(i[1], i % 8, (i / 3) % 4, $urandom_range(528));
        3:       send_pfc(i[2], 8'($urandom), {4{32'($urandom)}});
        4:       send_request(i[3], 16'(i), 8'h00, 8'h01, 8'h18, 32'h0);
        default: send_fcoe(1, 3, 1, $urandom_range(8));
      endcase
    end
    drain();
    gap_percent = 60;
    for (int i = 0; i < 10; i++)
      send_fcoe(1, 1, i % 4, $urandom_range(100));
    drain();

    // Damaged frames
    gap_percent = 10;
    frame = fcoe_frame(1, 3'd2, port_address(0), 8'h2E, 8'h41, 40);
    frame[100] ^= 8'h10;
    expect_frame.push_back(frame);
    expect_port.push_back(0);
    expect_priority.push_back(2);
    expect_bad.push_back(1);
    expect_frames++;
    expect_fcs_errors++;
    send(frame);

    frame = pfc_frame(0, 8'hFF, '1);
    frame[20] ^= 8'h01;
    expect_frames++;
    expect_fcs_errors++;
    send(frame);

    frame = config_frame(1, 48'h1, 16'h7, 8'h01, 8'h04, 8'h0C, 32'h1);
    frame[25] ^= 8'h80;
    expect_frames++;
    expect_fcs_errors++;
    send(frame);

    frame = fcoe_frame(0, 3'd0, port_address(3), 8'h2E, 8'h41, 20);
    repeat (4) void'(frame.pop_back());
    frame.push_back(8'h00);
    frame = close_frame(frame, 0);
    expect_frame.push_back(frame);
    expect_port.push_back(3);
    expect_priority.push_back(0);
    expect_bad.push_back(1);
    expect_frames++;
    expect_length_errors++;
    send(frame);

    expect_frames++;
    expect_length_errors++;
    send(other_frame(16'h88B5, 48));

    expect_frames++;
    expect_length_errors++;
    send(close_frame(ethernet_header(48'h1, 48'h2, 0, 3'd0, 16'h88B5), 0));

    // 2188 bytes is one word over the limit, and 2184 bytes is within it but holds 536 FCoE
    // content words
    frame = fcoe_frame(1, 3'd6, port_address(2), 8'h2E, 8'h41, 530);
    expect_frame.push_back(frame);
    expect_port.push_back(2);
    expect_priority.push_back(6);
    expect_bad.push_back(1);
    expect_frames++;
    expect_length_errors++;
    send(frame);
    frame = fcoe_frame(1, 3'd6, port_address(2), 8'h2E, 8'h41, 529);
    expect_frame.push_back(frame);
    expect_port.push_back(2);
    expect_priority.push_back(6);
    expect_bad.push_back(1);
    expect_frames++;
    expect_length_errors++;
    send(frame);
    send(other_frame(16'h0800, 2184));
    expect_frames++;
    expect_dropped++;

    // A frame far over the limit is cut at 70 beats
    frame = fcoe_frame(1, 3'd6, port_address(1), 8'h2E, 8'h41, 600);
    begin
      bytes_t cut;
      for (int i = 0; i < 70 * 32; i++)
        cut.push_back(frame[i]);
      expect_frame.push_back(cut);
    end
    expect_port.push_back(1);
    expect_priority.push_back(6);
    expect_bad.push_back(1);
    expect_frames++;
    expect_length_errors++;
    send(frame);

    // A start beat inside a frame merges both into one bad frame
    frame = fcoe_frame(0, 3'd0, port_address(0), 8'h2E, 8'h41, 30);
    begin
      bytes_t second;
      bytes_t merged;
      second = fcoe_frame(0, 3'd0, port_address(1), 8'h2E, 8'h41, 4);
      for (int i = 0; i < beats_of(frame) * 32; i++)
        merged.push_back(i < frame.size() ? frame[i] : 8'h00);
      foreach (second[i])
        merged.push_back(second[i]);
      expect_frame.push_back(merged);
      expect_port.push_back(0);
      expect_priority.push_back(0);
      expect_bad.push_back(1);
      expect_frames++;
      expect_length_errors++;
      for (int b = 0; b < beats_of(frame); b++)
        present(beat_of(frame, b), b == 0, 1'b0, 5'd0);
      send(second);
    end

    // Stray beats outside a frame are ignored
    present('1, 1'b0, 1'b0, 5'd0);
    present('1, 1'b0, 1'b1, 5'd4);

    // Bad EOF code reaches the buffer marked bad and is counted as dropped
    frame = fcoe_frame(1, 3'd4, port_address(2), 8'h2E, 8'h77, 12);
    expect_frame.push_back(frame);
    expect_port.push_back(2);
    expect_priority.push_back(4);
    expect_bad.push_back(1);
    expect_frames++;
    expect_dropped++;
    send(frame);

    send_dropped(other_frame(16'h8808, 64));
    drain();

    // Buffer in reset: FCoE frames are discarded whole and not counted as dropped
    ing_ready = 1'b0;
    for (int i = 0; i < 4; i++) begin
      expect_frames++;
      send(fcoe_frame(1, 3'd1, port_address(i), 8'h2E, 8'h41, 30));
    end
    send_pfc(1, 8'h01, '0);
    drain();
    ing_ready = 1'b1;
    gap_percent = 0;
    send_fcoe(0, 0, 1, 3);
    drain();
    check_done();
    $display("before reset: %0d frames, %0d to the buffer, %0d FCS errors, %0d length errors, %0d dropped at cycle %0d",
             frames_seen, forwarded, fcs_errors_seen, length_errors_seen, dropped_seen, cycle);

    // Reset in the middle of a frame, then a frame in the first cycles after it
    reset_cycles_before = ready_reset_cycles;
    fork
      send(fcoe_frame(1, 3'd1, port_address(0), 8'h2E, 8'h41, 300));
      begin
        repeat (20) @(posedge clk);
        #0.2;
        rst_next_n = 1'b0;
        repeat (3) @(posedge clk);
        #0.2;
        rst_next_n = 1'b1;
      end
    join_any
    disable fork;
    fabric_in_valid = 1'b0;
    received.delete();
    expect_frame.delete();
    expect_port.delete();
    expect_priority.delete();
    expect_bad.delete();
    frames_seen = 0;
    fcs_errors_seen = 0;
    length_errors_seen = 0;
    dropped_seen = 0;
    expect_frames = 0;
    expect_fcs_errors = 0;
    expect_length_errors = 0;
    expect_dropped = 0;
    send_fcoe(1, 2, 3, 50);
    drain();
    if (ready_reset_cycles - reset_cycles_before != 3) begin
      $display("UNIT FAIL: ready low for %0d cycles of a three-cycle reset", ready_reset_cycles - reset_cycles_before);
      errors++;
    end

    check_done();
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
