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
  logic [10:0]   pause_quantum;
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
    .pause_quantum   (pause_quantum),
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

  // PAUSE QUANTUM
  // The edges after which each priority's pause state rose or fell
  longint     rise_edges [8][$];
  longint     fall_edges [8][$];
  logic [7:0] paused_before = '0;

  always @(posedge clk) begin
    #0.05;
    for (int p = 0; p < 8; p++) begin
      if (paused[p] === 1'b1 && paused_before[p] !== 1'b1)
        rise_edges[p].push_back(cycle);
      if (paused[p] !== 1'b1 && paused_before[p] === 1'b1)
        fall_edges[p].push_back(cycle);
    end
    paused_before = paused;
  end

  function automatic longint quantum_length(logic [10:0] value);
    return value[10:8] == 3'd0 ? 64'd256 : longint'(value);
  endfunction

  // Cycles from a load at edge 0 until the timer is zero, kept in 1/256 cycles. A quantum that
  // starts at or before the edge of a write still has the old length.
  function automatic longint pause_cycles(int quanta, logic [10:0] quantum, logic [10:0] written = '0,
                                          longint write_edge = 64'h7FFF_FFFF_FFFF_FFFF);
    longint elapsed = 0;
    longint start;
    for (int i = 0; i < quanta; i++) begin
      start = (elapsed + 255) / 256;
      elapsed += quantum_length(start <= write_edge ? quantum : written);
    end
    return (elapsed + 255) / 256;
  endfunction

  // A write takes effect at one edge for every timer, which may come up to WRITE_LAG cycles after
  // the write (the longest quantum and a register). Quanta that start before it keep the old length.
  localparam int WRITE_LAG = 9;

  function automatic void write_lengths(int quanta, logic [10:0] quantum, logic [10:0] written, longint write_edge,
                                        ref longint lengths [$]);
    lengths.delete();
    for (longint last_old = write_edge - 1; last_old < write_edge + WRITE_LAG; last_old++)
      lengths.push_back(pause_cycles(quanta, quantum, written, last_old));
  endfunction

  task automatic set_quantum(logic [10:0] quantum);
    pause_quantum = quantum;
    step(WRITE_LAG + 1);
  endtask

  function automatic longint first_after(longint edges [$], longint after);
    foreach (edges[i])
      if (edges[i] > after)
        return edges[i];
    return -1;
  endfunction

  // Returns the edge that took the load
  task automatic load_timers(logic [7:0] enable, int quanta [8], output longint load_edge);
    logic [127:0] times;
    for (int p = 0; p < 8; p++)
      times[127 - 16 * p -: 16] = 16'(quanta[p]);
    receive_pfc(enable, times);
    load_edge = cycle;
  endtask

  task automatic load_timer(int priority_index, int quanta, output longint load_edge);
    int values [8] = '{default: 0};
    values[priority_index] = quanta;
    load_timers(8'(1 << priority_index), values, load_edge);
  endtask

  task automatic step_to(longint target);
    while (cycle < target)
      step();
  endtask

  // The pause state is a register after the timer, so it rises one edge after the load and falls
  // one edge after the timer reaches zero. Any of the lengths given may be right.
  task automatic check_pause_any(int priority_index, longint load_edge, longint lengths [$], string what,
                                 bit from_idle = 1);
    longint fall;
    longint rise;
    longint cycles;
    string  expected;
    cycles = lengths.max()[0];
    step_to(load_edge + cycles + 2);
    fall = first_after(fall_edges[priority_index], load_edge);
    rise = first_after(rise_edges[priority_index], load_edge);
    expected = $sformatf("%0d", lengths[0]);
    foreach (lengths[i])
      if (i > 0 && lengths[i] != lengths[i - 1])
        expected = {expected, $sformatf(" or %0d", lengths[i])};
    if (fall < 0)
      fail($sformatf("%s: priority %0d still paused %0d cycles after a load of %s cycles", what,
                     priority_index, cycle - load_edge, expected));
    else if (!(fall - load_edge - 1 inside {lengths}))
      fail($sformatf("%s: priority %0d paused for %0d cycles after its load, expected %s", what,
                     priority_index, fall - load_edge - 1, expected));
    if (from_idle && cycles != 0 && rise < 0)
      fail($sformatf("%s: priority %0d never paused", what, priority_index));
    else if (from_idle && cycles != 0 && rise != load_edge + 1)
      fail($sformatf("%s: priority %0d paused from edge %0d after its load", what, priority_index,
                     rise - load_edge));
  endtask

  task automatic check_pause(int priority_index, longint load_edge, longint cycles, string what,
                             bit from_idle = 1);
    longint lengths [$];
    lengths.push_back(cycles);
    check_pause_any(priority_index, load_edge, lengths, what, from_idle);
  endtask

  task automatic check_write(int priority_index, longint load_edge, int quanta, logic [10:0] quantum,
                             logic [10:0] written, longint write_edge, string what);
    longint lengths [$];
    write_lengths(quanta, quantum, written, write_edge - load_edge, lengths);
    check_pause_any(priority_index, load_edge, lengths, what);
  endtask

  task automatic timed_pause(int priority_index, logic [10:0] quantum, int quanta);
    longint load_edge;
    set_quantum(quantum);
    load_timer(priority_index, quanta, load_edge);
    check_pause(priority_index, load_edge, pause_cycles(quanta, quantum),
                $sformatf("%0d quanta of %03x", quanta, quantum));

    // A timer at zero stays there
    step(10);
    if (first_after(rise_edges[priority_index], load_edge + 1) >= 0)
      fail($sformatf("%0d quanta of %03x: paused again without a load", quanta, quantum));
  endtask

  task automatic test_quantum();
    logic [10:0]  slow [3] = '{11'h000, 11'h080, 11'h0FF};
    logic [10:0]  rates [3] = '{11'h5C3, 11'h2E2, 11'h171};
    longint       rate_cycles [3] = '{377595, 188926, 94463};
    int           counts [6] = '{1, 2, 3, 7, 100, 65535};
    int           values [8];
    longint       load_edge;
    longint       second_edge;
    longint       write_edge;

    // The reference against the figures for 65,535 quanta
    foreach (rates[r])
      if (pause_cycles(65535, rates[r]) != rate_cycles[r])
        fail($sformatf("reference gives %0d cycles for 65535 quanta of %03x", pause_cycles(65535, rates[r]),
                       rates[r]));

    // Whole quanta, one a cycle at 1.0 and below
    timed_pause(0, 11'h200, 10);
    foreach (counts[i])
      if (counts[i] < 1000)
        timed_pause(1, 11'h100, counts[i]);
    timed_pause(1, 11'h100, 1000);
    foreach (slow[s]) begin
      timed_pause(2, slow[s], 1);
      timed_pause(2, slow[s], 50);
    end

    // Largest quantum and the port rates
    foreach (counts[i])
      timed_pause(3, 11'h7FF, counts[i]);
    foreach (rates[r])
      foreach (counts[i])
        timed_pause(4 + r, rates[r], counts[i]);

    // Timers keep their own phase
    set_quantum(11'h2E2);
    values = '{default: 0};
    values[1] = 5;
    values[3] = 9;
    load_timers(8'h0A, values, load_edge);
    load_timer(2, 5, second_edge);
    check_pause(1, load_edge, pause_cycles(5, 11'h2E2), "two priorities loaded together");
    check_pause(3, load_edge, pause_cycles(9, 11'h2E2), "two priorities loaded together");
    check_pause(2, second_edge, pause_cycles(5, 11'h2E2), "a priority loaded one cycle later");

    // Reloads where a quantum ends and inside a quantum
    load_timer(4, 10, load_edge);
    step_to(load_edge + pause_cycles(3, 11'h2E2) - 1);
    load_timer(4, 5, second_edge);
    if (second_edge != load_edge + pause_cycles(3, 11'h2E2))
      fail("reload missed the end of the third quantum");
    check_pause(4, second_edge, pause_cycles(5, 11'h2E2), "a load where a quantum ends", 0);
    load_timer(4, 10, load_edge);
    step_to(load_edge + pause_cycles(1, 11'h2E2));
    load_timer(4, 6, second_edge);
    check_pause(4, second_edge, pause_cycles(6, 11'h2E2), "a load inside a quantum", 0);

    // A load where the timer would reach zero wins, and one edge later the pause restarts
    set_quantum(11'h171);
    load_timer(5, 5, load_edge);
    step_to(load_edge + pause_cycles(5, 11'h171) - 1);
    load_timer(5, 4, second_edge);
    check_pause(5, second_edge, pause_cycles(4, 11'h171), "a load where the timer reaches zero", 0);
    load_timer(5, 5, load_edge);
    step_to(load_edge + pause_cycles(5, 11'h171));
    load_timer(5, 3, second_edge);
    check_pause(5, load_edge, pause_cycles(5, 11'h171), "a pause followed by a load");
    check_pause(5, second_edge, pause_cycles(3, 11'h171), "a load right after a pause ended");

    // No time gives no pause and ends a running one
    load_timer(6, 0, load_edge);
    step(10);
    if (first_after(rise_edges[6], load_edge) >= 0)
      fail("a load of no time paused");
    load_timer(6, 40, load_edge);
    step(17);
    load_timer(6, 0, second_edge);
    check_pause(6, second_edge, 0, "a load of no time in mid-pause", 0);

    // A write ends the quantum in progress at the old length, and quanta that start later than
    // WRITE_LAG cycles after it have the new one. Two timers see the write at different points.
    set_quantum(11'h5C3);
    load_timer(7, 10, load_edge);
    step_to(load_edge + 8);
    pause_quantum = 11'h171;
    check_write(7, load_edge, 10, 11'h5C3, 11'h171, load_edge + 8, "a write inside a quantum");

    set_quantum(11'h5C3);
    load_timer(7, 10, load_edge);
    step_to(load_edge + pause_cycles(1, 11'h5C3));
    pause_quantum = 11'h171;
    check_write(7, load_edge, 10, 11'h5C3, 11'h171, cycle, "a write where a quantum starts");

    set_quantum(11'h171);
    load_timer(0, 10, load_edge);
    step_to(load_edge + 4);
    pause_quantum = 11'h5C3;
    check_write(0, load_edge, 10, 11'h171, 11'h5C3, cycle, "a write to a longer quantum");

    set_quantum(11'h2E2);
    load_timer(1, 8, load_edge);
    load_timer(2, 8, second_edge);
    step_to(load_edge + 4);
    pause_quantum = 11'h040;
    write_edge = cycle;
    check_write(1, load_edge, 8, 11'h2E2, 11'h040, write_edge, "a write below 1.0");
    check_write(2, second_edge, 8, 11'h2E2, 11'h040, write_edge, "a write below 1.0");

    // A load in the cycle of a write may start with either length, a load after WRITE_LAG cycles
    // with the new one
    set_quantum(11'h5C3);
    load_timer(3, 4, load_edge);
    pause_quantum = 11'h171;
    check_write(3, load_edge, 4, 11'h5C3, 11'h171, load_edge, "a load in the cycle of a write");
    set_quantum(11'h5C3);
    load_timer(3, 4, load_edge);
    check_pause(3, load_edge, pause_cycles(4, 11'h5C3), "a load after a write");

    // A reset in mid-pause ends it for good
    load_timer(6, 1000, load_edge);
    step(100);
    rst_n = 1'b0;
    step(2);
    if (paused != 8'h00)
      fail("pause kept through a reset");
    step();
    rst_n = 1'b1;
    expect_frame(8'h00, "the reset in mid-pause");
    if (paused != 8'h00 || first_after(rise_edges[6], load_edge + 1) >= 0)
      fail("pause back after a reset");
    pause_quantum = 11'h200;
  endtask

  task automatic test_quantum_register();
    request(8'h00, 8'h04, 8'h4C, 32'h0, 32'h200, 8'h00);
    settle();
    if (config_quantum != 11'h200)
      fail("PAUSE_QUANTUM reset value not driven");
    request(8'h01, 8'h04, 8'h4C, 32'h5C3, 32'h5C3, 8'h00);
    request(8'h00, 8'h04, 8'h4C, 32'h0, 32'h5C3, 8'h00);
    settle();
    if (config_quantum != 11'h5C3)
      fail("PAUSE_QUANTUM not written");

    // Bits 10:0 are kept, and a value below 1.0 stays as written
    request(8'h01, 8'h04, 8'h4C, 32'h900, 32'h900, 8'h00);
    request(8'h00, 8'h04, 8'h4C, 32'h0, 32'h100, 8'h00);
    request(8'h01, 8'h04, 8'h4C, 32'hFFFF_F8A5, 32'hFFFF_F8A5, 8'h00);
    request(8'h00, 8'h04, 8'h4C, 32'h0, 32'h0A5, 8'h00);
    settle();
    if (config_quantum != 11'h0A5)
      fail("PAUSE_QUANTUM below 1.0 not kept as written");
    request(8'h01, 8'h04, 8'h4C, 32'h7FF, 32'h7FF, 8'h00);
    request(8'h00, 8'h04, 8'h4C, 32'h0, 32'h7FF, 8'h00);
    request(8'h01, 8'h04, 8'h4C, 32'h171, 32'h171, 8'h00);
    settle();
    if (config_quantum != 11'h171)
      fail("PAUSE_QUANTUM not written");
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
  logic [10:0]       config_quantum;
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
    .pause_quantum          (config_quantum),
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

    request(8'h00, 8'h04, 8'h00, 32'h0, 32'hFC0E0002, 8'h00);
    request(8'h01, 8'h04, 8'h04, 32'hFFFF1234, 32'hFFFF1234, 8'h00);
    request(8'h01, 8'h04, 8'h08, 32'h56789ABC, 32'h56789ABC, 8'h00);
    request(8'h00, 8'h04, 8'h0C, 32'h0, 32'd18, 8'h00);
    settle();
    request(8'h00, 8'h04, 8'h10, 32'h0, 32'd9, 8'h00);
    request(8'h00, 8'h04, 8'h14, 32'h0, 32'hFFFF, 8'h00);
    settle();
    request(8'h00, 8'h04, 8'h18, 32'h0, 32'd88, 8'h00);
    request(8'h00, 8'h04, 8'h1C, 32'h0, 32'hFF, 8'h00);
    request(8'h00, 8'h04, 8'h04, 32'h0, 32'h1234, 8'h00);
    settle();
    if (adapter_mac != 48'h123456789ABC)
      fail("adapter MAC not written");

    // Bits above a register's width are dropped; read-only and unmapped answer status 1
    request(8'h01, 8'h04, 8'h0C, 32'h1FF, 32'h1FF, 8'h00);
    request(8'h00, 8'h04, 8'h0C, 32'h0, 32'hFF, 8'h00);
    request(8'h01, 8'h04, 8'h00, 32'h1, 32'h1, 8'h01);
    request(8'h00, 8'h04, 8'h50, 32'h0, 32'h0, 8'h01);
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
      request(8'h00, 8'h04, 8'h00, 32'h0, 32'hFC0E0002, 8'h00, i >= 4);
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
    pause_quantum   = 11'h200;
    pfc_enable      = 8'hFF;
    request_valid   = 1'b0;
    count_fab_frame = 1'b0;
    count_enc_bad   = 4'd0;
    step(4);
    if (response_valid || cfg_valid != 0 || paused != 0)
      fail("active in reset");
    rst_n = 1'b1;
    test_pfc();
    test_quantum();
    test_config();
    test_quantum_register();

    // Reset clears the queue, state and registers
    queue_xoff[5] = 1'b1;
    request(8'h01, 8'h04, 8'h14, 32'h1234, 32'h1234, 8'h00);
    rst_n = 1'b0;
    expect_response.delete();
    step(3);
    rst_n = 1'b1;
    request(8'h00, 8'h04, 8'h14, 32'h0, 32'hFFFF, 8'h00);
    request(8'h00, 8'h04, 8'h4C, 32'h0, 32'h200, 8'h00);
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
    #3000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
