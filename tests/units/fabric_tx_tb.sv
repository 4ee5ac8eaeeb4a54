// Unit testbench of the fabric egress: merge at frame boundaries, built frames, pin handshake.
module fabric_tx_tb;

  import fabric_frames_pkg::*;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic          rst_n;
  logic [255:0]  egr_data;
  logic          egr_valid;
  logic          egr_sop;
  logic          egr_eop;
  logic [4:0]    egr_empty;
  logic          egr_ready;
  logic          pfc_request;
  logic [127:0]  pfc_times;
  logic          pfc_grant;
  logic          response_valid;
  logic [47:0]   response_destination;
  logic [15:0]   response_sequence;
  logic [7:0]    response_opcode;
  logic [7:0]    response_target;
  logic [7:0]    response_address;
  logic [31:0]   response_data;
  logic [7:0]    response_status;
  logic          response_grant;
  logic          response_started;
  logic          pfc_started;
  logic [47:0]   adapter_mac;
  logic [255:0]  fabric_out_data;
  logic          fabric_out_valid;
  logic          fabric_out_sop;
  logic          fabric_out_eop;
  logic [4:0]    fabric_out_empty;
  logic          fabric_out_ready;

  fabric_tx dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .egr_data             (egr_data),
    .egr_valid            (egr_valid),
    .egr_sop              (egr_sop),
    .egr_eop              (egr_eop),
    .egr_empty            (egr_empty),
    .egr_ready            (egr_ready),
    .egr_starting         (1'b0),
    .egr_hold             (),
    .pfc_request          (pfc_request),
    .pfc_times            (pfc_times),
    .pfc_grant            (pfc_grant),
    .response_valid       (response_valid),
    .response_destination (response_destination),
    .response_sequence    (response_sequence),
    .response_opcode      (response_opcode),
    .response_target      (response_target),
    .response_address     (response_address),
    .response_data        (response_data),
    .response_status      (response_status),
    .response_grant       (response_grant),
    .response_started     (response_started),
    .pfc_started          (pfc_started),
    .adapter_mac          (adapter_mac),
    .fabric_out_data      (fabric_out_data),
    .fabric_out_valid     (fabric_out_valid),
    .fabric_out_sop       (fabric_out_sop),
    .fabric_out_eop       (fabric_out_eop),
    .fabric_out_empty     (fabric_out_empty),
    .fabric_out_ready     (fabric_out_ready)
  );

  bytes_t expect_data [$];
  bytes_t expect_control [$];
  int     errors = 0;
  int     data_frames = 0;
  int     control_frames = 0;
  int     valid_percent = 100;
  int     ready_percent = 100;
  longint cycle = 0;
  longint beats_out = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // DATA SOURCE
  bytes_t source [$];
  int     source_beat = 0;
  bit     taken = 0;

  always @(posedge clk) begin
    #0.1;
    if (!rst_n) begin
      egr_valid = 1'b0;
      source_beat = 0;
    end else begin
      if (taken) begin
        source_beat++;
        if (source_beat == beats_of(source[0])) begin
          void'(source.pop_front());
          source_beat = 0;
        end
      end
      egr_valid = source.size() != 0 && $urandom_range(99) < valid_percent;
      if (source.size() != 0) begin
        egr_data  = beat_of(source[0], source_beat);
        egr_sop   = source_beat == 0;
        egr_eop   = source_beat == beats_of(source[0]) - 1;
        egr_empty = egr_eop ? empty_of(source[0]) : 5'd0;
      end
      fabric_out_ready = $urandom_range(99) < ready_percent;
    end
  end

  always @(negedge clk)
    taken = egr_valid && egr_ready;

  // CONTROL REQUESTS
  // A PFC frame may be built again before it starts, so the frame expected is the last one taken
  bytes_t pending_pfc;
  bytes_t pending_response;
  int     starts = 0;

  always @(negedge clk) begin
    if (rst_n && pfc_request && pfc_grant) begin
      bytes_t frame;
      frame.delete();
      push_mac(frame, 48'h0180C2000001);
      push_mac(frame, adapter_mac);
      push_half(frame, 16'h8808);
      push_half(frame, 16'h0101);
      push_half(frame, 16'h00FF);
      for (int i = 7; i >= 0; i--)
        push_half(frame, pfc_times[16 * i +: 16]);
      pending_pfc = close_frame(frame);
    end
    if (rst_n && response_valid && response_grant) begin
      bytes_t frame;
      if (pfc_grant) begin
        $display("UNIT FAIL: both granted");
        errors++;
      end
      frame.delete();
      push_mac(frame, response_destination);
      push_mac(frame, adapter_mac);
      push_half(frame, 16'h88B5);
      push_half(frame, response_sequence);
      frame.push_back(response_opcode);
      frame.push_back(response_target);
      frame.push_back(response_address);
      push_half(frame, response_data[31:16]);
      push_half(frame, response_data[15:0]);
      frame.push_back(response_status);
      pending_response = close_frame(frame);
    end
    if (rst_n && pfc_started) begin
      expect_control.push_back(pending_pfc);
      starts++;
    end
    if (rst_n && response_started) begin
      expect_control.push_back(pending_response);
      starts++;
    end
  end

  // A request is withdrawn in the cycle after its grant, as the real sources do
  bit pfc_taken = 0;
  bit response_taken = 0;
  int grants = 0;

  always @(negedge clk) begin
    pfc_taken      = rst_n && pfc_request && pfc_grant;
    response_taken = rst_n && response_valid && response_grant;
    grants        += int'(pfc_taken) + int'(response_taken);
  end

  always @(posedge clk) begin
    #0.2;
    if (pfc_taken)
      pfc_request = 1'b0;
    if (response_taken)
      response_valid = 1'b0;
  end

  // SINK
  // A beat transfers when valid and ready are both high; an offered beat is held until then
  bit           held = 0;
  logic [262:0] held_beat;
  bytes_t       received;
  bit           in_frame = 0;

  always @(negedge clk) begin
    if (rst_n && held && (!fabric_out_valid ||
        {fabric_out_sop, fabric_out_eop, fabric_out_empty, fabric_out_data} != held_beat)) begin
      $display("UNIT FAIL: offered beat not held");
      errors++;
    end
    held      = rst_n && fabric_out_valid && !fabric_out_ready;
    held_beat = {fabric_out_sop, fabric_out_eop, fabric_out_empty, fabric_out_data};
    if (rst_n && fabric_out_valid && fabric_out_ready) begin
      beats_out++;
      if (fabric_out_sop) begin
        if (in_frame) begin
          $display("UNIT FAIL: start beat inside a frame");
          errors++;
        end
        received.delete();
        in_frame = 1;
      end
      if (!in_frame) begin
        $display("UNIT FAIL: beat outside a frame");
        errors++;
      end
      for (int i = 0; i < 32 - (fabric_out_eop ? fabric_out_empty : 0); i++)
        received.push_back(fabric_out_data[255 - 8 * i -: 8]);
      if (fabric_out_eop) begin
        bit is_control;
        in_frame = 0;
        is_control = received.size() == 64 &&
                     ({received[12], received[13]} == 16'h8808 ||
                      {received[12], received[13]} == 16'h88B5);
        if (is_control) begin
          control_frames++;
          if (expect_control.size() == 0 || received != expect_control[0]) begin
            $display("UNIT FAIL: control frame differs");
            if (expect_control.size() != 0)
              foreach (received[i])
                if (received[i] != expect_control[0][i])
                  $display("  byte %0d got %02x want %02x", i, received[i], expect_control[0][i]);
            errors++;
          end
          if (expect_control.size() != 0)
            void'(expect_control.pop_front());
        end else begin
          data_frames++;
          if (expect_data.size() == 0 || received != expect_data[0]) begin
            $display("UNIT FAIL: data frame differs (%0d bytes)", received.size());
            errors++;
          end
          if (expect_data.size() != 0)
            void'(expect_data.pop_front());
        end
      end
    end
  end

  task automatic queue_data(int frames);
    for (int i = 0; i < frames; i++) begin
      bytes_t frame;
      int length;
      length = $urandom_range(14, 69 * 32);
      for (int b = 0; b < length; b++)
        frame.push_back(8'($urandom));
      frame[12] = 8'h89;
      source.push_back(frame);
      expect_data.push_back(frame);
    end
  endtask

  task automatic raise_pfc();
    @(posedge clk);
    #0.3;
    pfc_times   = {4{32'($urandom)}};
    pfc_request = 1'b1;
  endtask

  task automatic raise_response();
    @(posedge clk);
    #0.3;
    while (response_valid) begin
      @(posedge clk);
      #0.3;
    end
    response_destination = {16'h0200, 32'($urandom)};
    response_sequence    = 16'($urandom);
    response_opcode      = 8'h81;
    response_target      = 8'($urandom_range(4));
    response_address     = 8'($urandom);
    response_data        = 32'($urandom);
    response_status      = 8'($urandom_range(1));
    response_valid       = 1'b1;
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      quiet = (source.size() == 0 && !pfc_request && !response_valid && !fabric_out_valid) ? quiet + 1 : 0;
    end
  endtask

  initial begin
    longint start;
    rst_n            = 1'b0;
    pfc_request      = 1'b0;
    response_valid   = 1'b0;
    pfc_times        = '0;
    adapter_mac      = 48'h02_00FC_0E00_01;
    fabric_out_ready = 1'b0;
    egr_valid        = 1'b0;
    repeat (4) @(posedge clk);
    #0.3;
    if (fabric_out_valid || egr_ready || pfc_grant || response_grant) begin
      $display("UNIT FAIL: active in reset");
      errors++;
    end
    rst_n = 1'b1;

    // Full rate: one beat per cycle with no control frames
    queue_data(20);
    start = cycle;
    wait_idle();
    $display("full rate: %0d beats in %0d cycles", beats_out, cycle - start - 20);
    if (cycle - start - 20 > beats_out + 8) begin
      $display("UNIT FAIL: egress below one beat per cycle");
      errors++;
    end

    // Control frames alone, then mixed with data under both kinds of stalls
    raise_pfc();
    wait_idle();
    raise_response();
    wait_idle();
    valid_percent = 70;
    ready_percent = 60;
    queue_data(30);
    for (int i = 0; i < 12; i++) begin
      repeat ($urandom_range(10, 150)) @(posedge clk);
      if (i % 3 == 2)
        raise_response();
      else
        raise_pfc();
      if (i % 4 == 0) begin
        raise_response();
        raise_pfc();
      end
    end
    wait_idle();

    $display("before reset: %0d data frames, %0d control frames, %0d grants, %0d starts",
             data_frames, control_frames, grants, starts);
    if (expect_data.size() != 0 || expect_control.size() != 0 || control_frames != starts ||
        control_frames < 12) begin
      $display("UNIT FAIL: frames missing before the reset");
      errors++;
    end

    // Reset in mid-frame, then a frame in the first cycle after it
    valid_percent = 100;
    ready_percent = 100;
    queue_data(3);
    repeat (30) @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.3;
    source.delete();
    expect_data.delete();
    expect_control.delete();
    in_frame = 0;
    control_frames = 0;
    grants = 0;
    starts = 0;
    pfc_request = 1'b0;
    response_valid = 1'b0;
    rst_n = 1'b1;
    queue_data(2);
    wait_idle();

    $display("%0d data frames, %0d control frames", data_frames, control_frames);
    if (expect_data.size() != 0 || expect_control.size() != 0 || control_frames != starts) begin
      $display("UNIT FAIL: %0d data and %0d control frames missing",
               expect_data.size(), expect_control.size());
      errors++;
    end
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #1000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
