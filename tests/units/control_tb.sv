// Unit testbench of the pause unit and the configuration unit.
module control_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic rst_n;
  int   errors = 0;

  task automatic fail(string message);
    $display("UNIT FAIL: %s", message);
    errors++;
  endtask

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  // PAUSE UNIT
  logic          rx_valid;
  logic [7:0]    rx_class_enable;
  logic [127:0]  rx_times;
  logic [7:0]    paused;
  logic [31:0]   queue_xoff;
  logic          shared_xoff;
  logic [15:0]   pause_quanta;
  logic [7:0]    pfc_enable;
  logic          pfc_request;
  logic [127:0]  pfc_times;
  logic          pfc_grant;
  logic          pfc_started;

  pfc u_pfc (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .rx_valid        (rx_valid),
    .rx_class_enable (rx_class_enable),
    .rx_times        (rx_times),
    .paused          (paused),
    .queue_xoff      (queue_xoff),
    .shared_xoff     (shared_xoff),
    .pause_quanta    (pause_quanta),
    .pfc_enable      (pfc_enable),
    .pfc_request     (pfc_request),
    .pfc_times       (pfc_times),
    .pfc_grant       (pfc_grant),
    .pfc_started     (pfc_started)
  );

  // The egress side takes a request after a few cycles and starts the frame two cycles later
  bit            serve_pfc = 1;
  int            pfc_frames = 0;
  logic [127:0]  last_times;
  longint        cycle = 0;
  longint        last_start = 0;
  longint        start_gap = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    pfc_grant   = 1'b0;
    pfc_started = 1'b0;
    forever begin
      step();
      if (rst_n && serve_pfc && pfc_request) begin
        step($urandom_range(0, 3));
        pfc_grant  = 1'b1;
        last_times = pfc_times;
        step();
        pfc_grant  = 1'b0;
        step();
        pfc_started = 1'b1;
        pfc_frames++;
        start_gap   = cycle - last_start;
        last_start  = cycle;
        step();
        pfc_started = 1'b0;
      end
    end
  end

  function automatic logic [127:0] times_for(logic [7:0] state, logic [15:0] quanta);
    logic [127:0] times;
    for (int p = 0; p < 8; p++)
      times[127 - 16 * p -: 16] = state[p] ? quanta : 16'd0;
    return times;
  endfunction

  task automatic expect_frame(logic [7:0] state, string what);
    int earlier;
    earlier = pfc_frames;
    for (int i = 0; i < 20 && pfc_frames == earlier; i++)
      step();
    if (pfc_frames != earlier + 1)
      fail({"no single PFC frame for ", what});
    else if (last_times != times_for(state, pause_quanta))
      fail({"PFC times wrong for ", what});
    step(10);
  endtask

  task automatic expect_no_frame(string what);
    int earlier;
    earlier = pfc_frames;
    step(20);
    if (pfc_frames != earlier)
      fail({"unexpected PFC frame for ", what});
  endtask

  task automatic receive_pfc(logic [7:0] enable, logic [127:0] times);
    rx_class_enable = enable;
    rx_times        = times;
    rx_valid        = 1'b1;
    step();
    rx_valid        = 1'b0;
  endtask

  task automatic measure_pause(int priority_index, output int cycles);
    cycles = 0;
    step(2);
    while (paused[priority_index] && cycles < 100000) begin
      step();
      cycles++;
    end
  endtask

  task automatic test_pfc();
    int length;

    // A reset sends one frame of zero times
    expect_frame(8'h00, "the reset");

    // Received pause: times in quanta of two cycles, loads win, others untouched
    receive_pfc(8'h05, {16'd10, 16'd0, 16'd3, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0});
    fork
      measure_pause(0, length);
      begin
        step(3);
        if (paused != 8'h05)
          fail("received pause state wrong");
      end
    join
    if (length < 16 || length > 20)
      fail($sformatf("pause of 10 quanta lasted %0d cycles", length));
    receive_pfc(8'h01, {16'd400, 112'd0});
    step(30);
    receive_pfc(8'h01, {16'd0, 112'd0});
    step(3);
    if (paused[0])
      fail("a zero time did not end the pause");
    receive_pfc(8'h00, '1);
    step(3);
    if (paused != 8'h00)
      fail("a disabled class paused");

    // Two ports on one priority: XON only when both are clear
    queue_xoff[3] = 1'b1;
    expect_frame(8'h08, "XOFF of queue 0/3");
    queue_xoff[8 + 3] = 1'b1;
    expect_no_frame("a second queue on a held priority");
    queue_xoff[3] = 1'b0;
    expect_no_frame("one of two queues clearing");
    queue_xoff[8 + 3] = 1'b0;
    expect_frame(8'h00, "XON of priority 3");

    // Lossy priorities never pause; the shared state pauses every lossless one
    pfc_enable = 8'hF7;
    queue_xoff[16 + 3] = 1'b1;
    expect_no_frame("a lossy priority");
    shared_xoff = 1'b1;
    expect_frame(8'hF7, "the shared state");
    shared_xoff = 1'b0;
    queue_xoff[16 + 3] = 1'b0;
    expect_frame(8'h00, "the shared state clearing");
    pfc_enable = 8'hFF;

    // Refresh after PAUSE_QUANTA cycles while held
    pause_quanta = 16'd40;
    queue_xoff[31] = 1'b1;
    expect_frame(8'h80, "XOFF of queue 3/7");
    begin
      int earlier;
      earlier = pfc_frames;
      step(200);
      if (pfc_frames - earlier < 3 || pfc_frames - earlier > 5)
        fail($sformatf("%0d refreshes in 200 cycles at 40", pfc_frames - earlier));
      if (start_gap < 40 || start_gap > 50)
        fail($sformatf("refresh interval %0d cycles", start_gap));
      if (last_times != times_for(8'h80, 16'd40))
        fail("refresh times wrong");
    end

    // A change while no frame is taken gives one frame with the latest state
    pause_quanta = 16'hFFFF;
    serve_pfc = 0;
    queue_xoff[31] = 1'b0;
    step(5);
    queue_xoff[30] = 1'b1;
    step(5);
    serve_pfc = 1;
    expect_frame(8'h40, "two changes while waiting");
    queue_xoff[30] = 1'b0;
    expect_frame(8'h00, "the last XON");
  endtask

  // CONFIGURATION UNIT
  logic              request_valid;
  logic [47:0]       request_source;
  logic [15:0]       request_sequence;
  logic [7:0]        request_opcode;
  logic [7:0]        request_target;
  logic [7:0]        request_address;
  logic [31:0]       request_data;
  logic              response_valid;
  logic [47:0]       response_destination;
  logic [15:0]       response_sequence;
  logic [7:0]        response_opcode;
  logic [7:0]        response_target;
  logic [7:0]        response_address;
  logic [31:0]       response_data;
  logic [7:0]        response_status;
  logic              response_grant;
  logic              response_started;
  logic [3:0]        cfg_valid;
  logic [3:0]        cfg_write;
  logic [3:0][7:0]   cfg_addr;
  logic [3:0][31:0]  cfg_wdata;
  logic [3:0]        cfg_ready;
  logic [3:0][31:0]  cfg_rdata;
  logic [3:0]        cfg_rvalid;
  logic [47:0]       adapter_mac;
  logic [7:0]        xoff_cells;
  logic [7:0]        xon_cells;
  logic [15:0]       config_quanta;
  logic [7:0]        shared_cells;
  logic [7:0]        config_enable;
  logic              count_fab_frame;
  logic [3:0]        count_enc_bad;

  config_unit u_config (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .request_valid          (request_valid),
    .request_source         (request_source),
    .request_sequence       (request_sequence),
    .request_opcode         (request_opcode),
    .request_target         (request_target),
    .request_address        (request_address),
    .request_data           (request_data),
    .response_valid         (response_valid),
    .response_destination   (response_destination),
    .response_sequence      (response_sequence),
    .response_opcode        (response_opcode),
    .response_target        (response_target),
    .response_address       (response_address),
    .response_data          (response_data),
    .response_status        (response_status),
    .response_grant         (response_grant),
    .response_started       (response_started),
    .cfg_valid              (cfg_valid),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_ready              (cfg_ready),
    .cfg_rdata              (cfg_rdata),
    .cfg_rvalid             (cfg_rvalid),
    .adapter_mac            (adapter_mac),
    .xoff_cells             (xoff_cells),
    .xon_cells              (xon_cells),
    .pause_quanta           (config_quanta),
    .shared_xoff            (shared_cells),
    .pfc_enable             (config_enable),
    .count_fab_frame        (count_fab_frame),
    .count_fab_fcs_error    (1'b0),
    .count_fab_length_error (1'b0),
    .count_fab_dropped      (1'b0),
    .count_pfc_rx           (1'b0),
    .count_pfc_tx           (1'b0),
    .count_enc_bad          (count_enc_bad),
    .count_enc_excess       (4'd0),
    .count_dec_dropped      (1'b0)
  );

  // Partition models: boundary flops on both sides, as the partitions have
  int           bus_requests [4];
  logic [7:0]   bus_last_addr [4];
  logic [31:0]  bus_last_wdata [4];
  logic [3:0]   valid_seen;

  initial begin
    cfg_ready  = '0;
    cfg_rvalid = '0;
    valid_seen = '0;
    foreach (bus_requests[n])
      bus_requests[n] = 0;
  end

  always @(posedge clk) begin
    #0.1;
    for (int n = 0; n < 4; n++) begin
      cfg_ready[n]  = rst_n && n != 2;
      cfg_rvalid[n] = valid_seen[n] && cfg_ready[n];
      if (valid_seen[n] && cfg_ready[n]) begin
        bus_requests[n]++;
        bus_last_addr[n]  = cfg_addr[n];
        bus_last_wdata[n] = cfg_wdata[n];
        cfg_rdata[n] = cfg_write[n] ? 32'd0 : {8'hA0 + 8'(n), 16'h0, cfg_addr[n]};
      end
    end
  end

  always @(negedge clk)
    valid_seen = cfg_valid;

  // Response side: takes a response after a few cycles and starts it two cycles later
  logic [175:0] expect_response [$];
  bit           serve_response = 1;
  int           responses = 0;

  initial begin
    response_grant   = 1'b0;
    response_started = 1'b0;
    forever begin
      step();
      if (rst_n && serve_response && response_valid) begin
        step($urandom_range(0, 3));
        response_grant = 1'b1;
        if (expect_response.size() == 0)
          fail("unexpected response");
        else if (expect_response[0] != {response_destination, response_sequence, response_opcode,
                                        response_target, response_address, response_data,
                                        response_status})
          fail($sformatf("response %0h differs: target %0h address %0h data %0h status %0h",
                         response_sequence, response_target, response_address, response_data,
                         response_status));
        if (expect_response.size() != 0)
          void'(expect_response.pop_front());
        responses++;
        step();
        response_grant = 1'b0;
        step();
        response_started = 1'b1;
        step();
        response_started = 1'b0;
      end
    end
  end

  logic [15:0] sequence_number = 16'h0100;

  task automatic request(logic [7:0] opcode, logic [7:0] target, logic [7:0] address,
                         logic [31:0] value, logic [31:0] answer, logic [7:0] status,
                         bit dropped = 0);
    logic [47:0] source;
    source = {16'h0200, 32'($urandom)};
    sequence_number++;
    request_source   = source;
    request_sequence = sequence_number;
    request_opcode   = opcode;
    request_target   = target;
    request_address  = address;
    request_data     = value;
    request_valid    = 1'b1;
    if (!dropped)
      expect_response.push_back({source, sequence_number, opcode | 8'h80, target, address,
                                 answer, status});
    step();
    request_valid = 1'b0;
  endtask

  task automatic settle();
    for (int i = 0; i < 400 && expect_response.size() != 0; i++)
      step();
    step(10);
    if (expect_response.size() != 0)
      fail($sformatf("%0d responses missing", expect_response.size()));
  endtask

  task automatic test_config();

    request(8'h00, 8'h04, 8'h00, 32'h0, 32'hFC0E0001, 8'h00);
    request(8'h01, 8'h04, 8'h04, 32'hFFFF1234, 32'hFFFF1234, 8'h00);
    request(8'h01, 8'h04, 8'h08, 32'h56789ABC, 32'h56789ABC, 8'h00);
    request(8'h00, 8'h04, 8'h0C, 32'h0, 32'd18, 8'h00);
    settle();
    request(8'h00, 8'h04, 8'h10, 32'h0, 32'd9, 8'h00);
    request(8'h00, 8'h04, 8'h14, 32'h0, 32'hFFFF, 8'h00);
    settle();
    request(8'h00, 8'h04, 8'h18, 32'h0, 32'd80, 8'h00);
    request(8'h00, 8'h04, 8'h1C, 32'h0, 32'hFF, 8'h00);
    request(8'h00, 8'h04, 8'h04, 32'h0, 32'h1234, 8'h00);
    settle();
    if (adapter_mac != 48'h123456789ABC)
      fail("adapter MAC not written");

    // Bits above a register's width are dropped; read-only and unmapped answer status 1
    request(8'h01, 8'h04, 8'h0C, 32'h1FF, 32'h1FF, 8'h00);
    request(8'h00, 8'h04, 8'h0C, 32'h0, 32'hFF, 8'h00);
    request(8'h01, 8'h04, 8'h00, 32'h1, 32'h1, 8'h01);
    request(8'h00, 8'h04, 8'h4C, 32'h0, 32'h0, 8'h01);
    settle();
    request(8'h00, 8'h07, 8'h00, 32'h0, 32'h0, 8'h01);
    request(8'h02, 8'h04, 8'h00, 32'h5, 32'h0, 8'h01);
    request(8'h01, 8'h04, 8'h20, 32'h5, 32'h5, 8'h01);
    settle();
    if (xoff_cells != 8'hFF)
      fail("XOFF_CELLS not written");

    // Partition buses
    request(8'h00, 8'h01, 8'h10, 32'h0, 32'hA1000010, 8'h00);
    request(8'h01, 8'h03, 8'h0C, 32'h00000ABC, 32'h00000ABC, 8'h00);
    settle();
    if (bus_requests[1] != 1 || bus_requests[3] != 1 || bus_last_wdata[3] != 32'h00000ABC ||
        bus_last_addr[3] != 8'h0C)
      fail("partition bus requests wrong");
    request(8'h01, 8'h00, 8'h18, 32'h1, 32'h1, 8'h01);
    request(8'h00, 8'h00, 8'h1C, 32'h0, 32'h0, 8'h01);
    request(8'h00, 8'h02, 8'h00, 32'h0, 32'h0, 8'h01);
    request(8'h00, 8'h00, 8'h20, 32'h0, 32'hA0000020, 8'h00);
    settle();
    if (bus_requests[0] != 1 || bus_requests[2] != 0)
      fail("a rejected request reached a partition bus");

    // Four requests wait until their responses start; a fifth and sixth are dropped
    serve_response = 0;
    for (int i = 0; i < 6; i++)
      request(8'h00, 8'h04, 8'h00, 32'h0, 32'hFC0E0001, 8'h00, i >= 4);
    step(20);
    serve_response = 1;
    settle();
    request(8'h00, 8'h04, 8'h48, 32'h0, 32'd2, 8'h00);
    request(8'h00, 8'h04, 8'h40, 32'h0, 32'd28, 8'h00);
    settle();

    // Counters take several events in one cycle
    repeat (5) begin
      count_fab_frame = 1'b1;
      step();
      count_fab_frame = 1'b0;
      step();
    end
    count_enc_bad = 4'b1011;
    step();
    count_enc_bad = 4'b1111;
    step();
    count_enc_bad = 4'd0;
    request(8'h00, 8'h04, 8'h20, 32'h0, 32'd5, 8'h00);
    request(8'h00, 8'h04, 8'h38, 32'h0, 32'd7, 8'h00);
    settle();
  endtask

  // SEQUENCE
  initial begin
    rst_n           = 1'b0;
    rx_valid        = 1'b0;
    rx_class_enable = '0;
    rx_times        = '0;
    queue_xoff      = '0;
    shared_xoff     = 1'b0;
    pause_quanta    = 16'hFFFF;
    pfc_enable      = 8'hFF;
    request_valid   = 1'b0;
    count_fab_frame = 1'b0;
    count_enc_bad   = 4'd0;
    step(4);
    if (response_valid || cfg_valid != 0 || paused != 0)
      fail("active in reset");
    rst_n = 1'b1;
    test_pfc();
    test_config();

    // Reset clears the queue, state and registers
    queue_xoff[5] = 1'b1;
    request(8'h01, 8'h04, 8'h14, 32'h1234, 32'h1234, 8'h00);
    rst_n = 1'b0;
    expect_response.delete();
    step(3);
    rst_n = 1'b1;
    request(8'h00, 8'h04, 8'h14, 32'h0, 32'hFFFF, 8'h00);
    settle();
    step(20);
    if (last_times != times_for(8'h20, 16'hFFFF))
      fail("state after a reset not sent");

    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
