--- a/tb/fcoe_adapter_tb.sv
+++ b/tb/fcoe_adapter_tb.sv
@@ -175,6 +175,7 @@
   logic [47:0] adapter_mac;
   logic [15:0] pause_quanta;
   logic [7:0]  pfc_enable;
+  logic [10:0] pause_quantum;
 
   initial
     for (int p = 0; p < 4; p++)
@@ -707,6 +708,22 @@
   longint     decap_sent [4];
   longint     adapter_pause_from [8];
   longint     adapter_pause_to [8];
+  longint     pause_loaded [8];
+
+  // A timer loaded with n quanta at edge 0 reaches zero at edge ceil(n x Q), Q below 1.0 taken as
+  // 1.0. A quantum that starts at or before the edge of a PAUSE_QUANTUM write has the old length.
+  function automatic longint received_pause_cycles(int quanta, logic [10:0] quantum, logic [10:0] written = '0,
+                                                   longint write_edge = 64'h7FFF_FFFF_FFFF_FFFF);
+    longint elapsed = 0;
+    longint start;
+    logic [10:0] length;
+    for (int i = 0; i < quanta; i++) begin
+      start = (elapsed + 255) / 256;
+      length = start <= write_edge ? quantum : written;
+      elapsed += length[10:8] == 3'd0 ? 256 : longint'(length);
+    end
+    return (elapsed + 255) / 256;
+  endfunction
 
   function automatic bit fabric_eligible(fabric_item item);
     if (item.kind == KIND_FCOE && fabric_hold)
@@ -720,7 +737,8 @@
     for (int i = 0; i < 8; i++)
       if (item.class_enable[i]) begin
         adapter_pause_from[i] = core_cycle + PAUSE_ACT;
-        adapter_pause_to[i] = core_cycle + 2 * longint'(item.pause_times[i]);
+        adapter_pause_to[i] = core_cycle + received_pause_cycles(int'(item.pause_times[i]), pause_quantum);
+        pause_loaded[i] = core_cycle;
       end
   endfunction
 
@@ -899,6 +917,7 @@
 
   pfc_record pfc_log [$];
   pfc_record pfc_effects [$];
+  longint    fcoe_starts [8][$];       // first beat of each FCoE frame on egress, by priority
 
   class config_expect;
     logic [15:0] sequence_number;
@@ -940,6 +959,7 @@
     priority_value = int'(data[14][7:5]);
     if (egress_first_cycle >= adapter_pause_from[priority_value] && egress_first_cycle < adapter_pause_to[priority_value])
       fail($sformatf("egress: frame %0d of paused priority %0d started", id, priority_value));
+    fcoe_starts[priority_value].push_back(egress_first_cycle);
     encap_delivered++;
     egress_fcoe_frames++;
     egress_fcoe_bytes += data.size();
@@ -1163,6 +1183,7 @@
         TREG_MAC_LO:       adapter_mac[31:0] = data_value;
         TREG_PAUSE_QUANTA: pause_quanta = data_value[15:0];
         TREG_PFC_ENABLE:   pfc_enable = data_value[7:0];
+        TREG_PAUSE_QUANTUM: pause_quantum = data_value[10:0];
         default: ;
       endcase
     else if (target < 4)
@@ -1181,6 +1202,7 @@
     adapter_mac = 48'h0;
     pause_quanta = 16'hFFFF;
     pfc_enable = 8'hFF;
+    pause_quantum = 11'h200;
     for (int p = 0; p < 4; p++)
       port_settings[p] = new();
   endfunction
@@ -2363,6 +2385,271 @@
                      frames_after, length_after));
   endtask
 
+  // RECEIVED PAUSE AT THE PORT RATES
+  // Each pause is timed from its PFC frame's last beat on ingress to the first frame of its
+  // priority on egress. Frames of that priority wait in the buffer, and nothing else is on egress.
+  localparam int PAUSE_SEEN  = 8;      // last beat of a PFC frame to the scheduler's pause state
+  localparam int PAUSE_LOAD  = 6;      // last beat of a PFC frame to the timer load
+  localparam int CHOICE_LATE = 10;     // a chosen frame's first beat on egress, nothing merged ahead
+
+  longint pause_delay_min = 1 << 30;
+  longint pause_delay_max = -1;
+
+  function automatic pause_times_t pause_of(int priority_value, int quanta);
+    pause_times_t times;
+    for (int i = 0; i < 8; i++)
+      times[i] = 16'h0;
+    times[priority_value] = 16'(quanta);
+    return times;
+  endfunction
+
+  task automatic ingress_idle();
+    wait (fabric_queue.size() == 0 && fabric_current == null);
+  endtask
+
+  // Two frames of the priority from port 0 wait in the buffer behind a long pause
+  task automatic pause_backlog(int priority_value);
+    fabric_pfc(16'(1 << priority_value), pause_of(priority_value, 16'hFFFF));
+    ingress_idle();
+    core_wait(PAUSE_ACT);
+    for (int k = 0; k < 2; k++)
+      send_fc(0, fc_item(0, priority_value, 64));
+    wait (send_queue[0].size() == 0 && word_queue[0].size() == 0);
+    core_wait(300);
+  endtask
+
+  task automatic send_pause(int priority_value, int quanta, output longint last_beat);
+    fabric_pfc(16'(1 << priority_value), pause_of(priority_value, quanta));
+    ingress_idle();
+    last_beat = pause_loaded[priority_value];
+  endtask
+
+  task automatic egress_after(int priority_value, longint from, longint limit_cycles, output longint start);
+    start = -1;
+    while (start < 0 && core_cycle < from + limit_cycles) begin
+      @(posedge core_clk);
+      foreach (fcoe_starts[priority_value][i])
+        if (start < 0 && fcoe_starts[priority_value][i] > from)
+          start = fcoe_starts[priority_value][i];
+    end
+  endtask
+
+  // The scheduler sees the pause end between CHOICE_LATE cycles before the frame's first beat
+  // and that beat, and the rule puts the end between `shortest` and `longest` cycles
+  function automatic void check_rule(string what, longint last_beat, longint start, longint shortest,
+                                     longint longest);
+    longint seen;
+    seen = start - last_beat - PAUSE_SEEN;
+    note($sformatf("pause %s: first frame %0d cycles after the last beat, rule %0d to %0d cycles", what,
+                   start - last_beat, shortest, longest));
+    if (seen < shortest || seen - CHOICE_LATE > longest)
+      fail($sformatf("pause %s: the priority's first frame left %0d cycles after the pause was seen, the rule gives %0d to %0d",
+                     what, seen, shortest, longest));
+    if (shortest == longest && seen - shortest < pause_delay_min)
+      pause_delay_min = seen - shortest;
+    if (shortest == longest && seen - shortest > pause_delay_max)
+      pause_delay_max = seen - shortest;
+  endfunction
+
+  // Never shorter than asked, and at most 0.2% and one quantum longer
+  function automatic void check_asked(string what, longint last_beat, longint start, int quanta,
+                                      real quantum_cycles);
+    longint seen;
+    real    asked;
+    seen = start - last_beat - PAUSE_SEEN;
+    asked = real'(quanta) * quantum_cycles;
+    if (real'(seen) < asked)
+      fail($sformatf("pause %s: the priority's first frame left %0d cycles after the pause was seen, %0.1f asked",
+                     what, seen, asked));
+    if (real'(seen - CHOICE_LATE) > asked * 1.002 + quantum_cycles)
+      fail($sformatf("pause %s: at least %0d cycles, %0.1f asked", what, seen - CHOICE_LATE, asked));
+  endfunction
+
+  task automatic timed_pause(string what, int priority_value, int quanta, real quantum_cycles);
+    longint last_beat;
+    longint start;
+    longint cycles;
+    pause_backlog(priority_value);
+    send_pause(priority_value, quanta, last_beat);
+    cycles = received_pause_cycles(quanta, pause_quantum);
+    egress_after(priority_value, last_beat, cycles + 400, start);
+    if (start < 0)
+      fail($sformatf("pause %s: no frame of priority %0d on egress", what, priority_value));
+    else begin
+      check_rule(what, last_beat, start, cycles, cycles);
+      check_asked(what, last_beat, start, quanta, quantum_cycles);
+    end
+    drain(4000);
+  endtask
+
+  function automatic real port_quantum(real rate_gbps);
+    return 512.0 / rate_gbps / core_period_ns;
+  endfunction
+
+  task automatic write_quantum(logic [31:0] value, logic [31:0] read_back);
+    config_write(CFG_TARGET_TOP, TREG_PAUSE_QUANTUM, value);
+    config_check(CFG_TARGET_TOP, TREG_PAUSE_QUANTUM, read_back, "pause quantum");
+  endtask
+
+  task automatic test_pause_rates();
+    longint last_beat;
+    longint start;
+    longint write_low;
+    longint write_high;
+    longint shortest;
+    longint longest;
+    longint reset_cycle;
+    longint refresh_gap = 0;
+    int     first;
+    pause_times_t times;
+    bring_up();
+    config_check(CFG_TARGET_TOP, TREG_ID, 32'hFC0E0002, "identifier");
+    config_check(CFG_TARGET_TOP, TREG_PAUSE_QUANTUM, 32'h200, "pause quantum after reset");
+
+    // Reset value and the three port rates
+    timed_pause("at the reset value", 0, 300, 2.0);
+    write_quantum(32'h5C3, 32'h5C3);
+    timed_pause("of 1 quantum at 100 Gb/s", 1, 1, port_quantum(100.0));
+    timed_pause("at 100 Gb/s", 1, 300, port_quantum(100.0));
+    write_quantum(32'h2E2, 32'h2E2);
+    timed_pause("of 1 quantum at 200 Gb/s", 2, 1, port_quantum(200.0));
+    timed_pause("at 200 Gb/s", 2, 600, port_quantum(200.0));
+    write_quantum(32'h171, 32'h171);
+    timed_pause("of 1 quantum at 400 Gb/s", 3, 1, port_quantum(400.0));
+    timed_pause("at 400 Gb/s", 3, 1200, port_quantum(400.0));
+
+    // Every timer at 400 Gb/s, loaded by one frame. The times are far enough apart that each
+    // priority's frame is alone on egress when its pause ends.
+    for (int i = 0; i < 8; i++)
+      times[i] = 16'hFFFF;
+    fabric_pfc(16'h00FF, times);
+    ingress_idle();
+    core_wait(PAUSE_ACT);
+    for (int i = 0; i < 8; i++)
+      send_fc(i % 4, fc_item(i % 4, i, 64));
+    for (int p = 0; p < 4; p++)
+      wait (send_queue[p].size() == 0 && word_queue[p].size() == 0);
+    core_wait(300);
+    for (int i = 0; i < 8; i++)
+      times[i] = 16'(600 + 60 * i);
+    fabric_pfc(16'h00FF, times);
+    ingress_idle();
+    last_beat = pause_loaded[0];
+    for (int i = 0; i < 8; i++) begin
+      string what;
+      what = $sformatf("of priority %0d at 400 Gb/s", i);
+      egress_after(i, last_beat, received_pause_cycles(600 + 60 * i, 11'h171) + 400, start);
+      if (start < 0)
+        fail($sformatf("pause %s: no frame on egress", what));
+      else begin
+        check_rule(what, last_beat, start, received_pause_cycles(600 + 60 * i, 11'h171),
+                   received_pause_cycles(600 + 60 * i, 11'h171));
+        check_asked(what, last_beat, start, 600 + 60 * i, port_quantum(400.0));
+      end
+    end
+    drain(4000);
+
+    // Bits 10:0 are kept, a value below 1.0 reads back as written and a quantum takes one cycle
+    write_quantum(32'h900, 32'h100);
+    write_quantum(32'hFFFF_F8A5, 32'h0A5);
+    timed_pause("below 1.0", 4, 500, 1.0);
+
+    // A write in mid-pause takes effect at each timer's next quantum. The write lands between
+    // the request and its response, and a quantum that starts about then may have either length,
+    // so the rule gives a range.
+    write_quantum(32'h5C3, 32'h5C3);
+    pause_backlog(6);
+    send_pause(6, 300, last_beat);
+    core_wait(600);
+    write_low = core_cycle - last_beat - PAUSE_LOAD;
+    config_write(CFG_TARGET_TOP, TREG_PAUSE_QUANTUM, 32'h171);
+    write_high = core_cycle - last_beat - PAUSE_LOAD;
+    shortest = received_pause_cycles(300, 11'h5C3, 11'h171, write_low - 1);
+    longest = received_pause_cycles(300, 11'h5C3, 11'h171, write_high + 1);
+    adapter_pause_to[6] = last_beat + shortest;
+    egress_after(6, last_beat, longest + 400, start);
+    if (start < 0)
+      fail("pause with a write in mid-pause: no frame of priority 6 on egress");
+    else
+      check_rule("with a write in mid-pause", last_beat, start, shortest, longest);
+    drain(4000);
+
+    // Refresh at the smallest PAUSE_QUANTA for 100 Gb/s with full-size frames on egress. Port 1
+    // uses up its transmit credit, so that its priority 5 queue fills and stays above XOFF.
+    config_write(CFG_TARGET_TOP, TREG_PAUSE_QUANTA, 32'd20);
+    rrdy_hold[1] = 1;
+    for (int k = 0; k < 3; k++)
+      fabric_send(fcoe_item(1, 2, 256));
+    wait (adapter_frames[1] == 3);
+    first = pfc_log.size();
+    for (int k = 0; k < 3; k++)
+      fabric_send(fcoe_item(1, 5, FC_MAX_PAYLOAD));
+    for (int p = 0; p < 4; p++)
+      for (int k = 0; k < 4 && p != 1; k++)
+        send_fc(p, fc_item(p, 0, FC_MAX_PAYLOAD));
+    wait_pfc(first, 5, 1, 4000, "no XOFF for priority 5 with its queue full");
+    first = pfc_log.size() - 1;
+    core_wait(1500);
+    check_refresh(first, 5, core_cycle);
+    for (int i = first + 1; i < pfc_log.size(); i++)
+      if (pfc_log[i].cycle - pfc_log[i - 1].cycle > refresh_gap)
+        refresh_gap = pfc_log[i].cycle - pfc_log[i - 1].cycle;
+    if (real'(refresh_gap) > 20.0 * port_quantum(100.0))
+      fail($sformatf("refresh after %0d cycles, the far end's pause of 20 quanta at 100 Gb/s is %0.1f", refresh_gap,
+                     20.0 * port_quantum(100.0)));
+    rrdy_hold[1] = 0;
+    drain(8000);
+    if (pfc_log[pfc_log.size() - 1].times[5] != 0)
+      fail("no XON for priority 5 after its queue drained");
+    config_write(CFG_TARGET_TOP, TREG_PAUSE_QUANTA, 32'hFFFF);
+
+    // A core reset ends a pause, and PAUSE_QUANTUM returns to its reset value
+    pause_backlog(7);
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    reset_cycle = core_cycle;
+    fabric_hold = 1;
+    for (int p = 0; p < 4; p++) begin
+      rx_dead[p] = 1;
+      sender_on[p] = 0;
+      may_lose(0, p);
+      may_lose(1, p);
+      resync_pacing(p);
+    end
+    for (int i = 0; i < 8; i++)
+      adapter_pause_to[i] = core_cycle;
+    config_waiting.delete();
+    repeat (CORE_RESET_MIN + 4)
+      @(negedge core_clk);
+    core_release_read(TREG_PAUSE_QUANTUM, 32'h200, "pause quantum read in the first cycle after the core reset");
+    wait_links_up();
+    configure_ports();
+    while (far_credit[0] != FAR_END_CREDIT && core_cycle < reset_cycle + 4000)
+      core_wait(8);
+    if (far_credit[0] != FAR_END_CREDIT)
+      fail($sformatf("port 0 far end holds %0d credits after the core reset", far_credit[0]));
+    for (int p = 0; p < 4; p++) begin
+      rx_dead[p] = 0;
+      sender_on[p] = 1;
+      resync_pacing(p);
+    end
+    fabric_hold = 0;
+    send_fc(0, fc_item(0, 7, 64));
+    egress_after(7, reset_cycle, 6000, start);
+    if (start < 0)
+      fail("priority 7 still paused after the core reset");
+    else
+      note($sformatf("pause ended by the core reset: a new frame of priority 7 left %0d cycles after it",
+                     start - reset_cycle));
+    drain(4000);
+    settle_lost();
+    if (encap_lost[0] > 2)
+      fail($sformatf("%0d frames of port 0 lost in the core reset, 2 were stored", encap_lost[0]));
+    $display("FIGURE pause_egress_delay_min %0d", pause_delay_min);
+    $display("FIGURE pause_egress_delay_max %0d", pause_delay_max);
+    $display("FIGURE refresh_gap_max %0d", refresh_gap);
+  endtask
+
   // RUNS
   // Each run has its own process, so that the simulator compiles the runs apart.
   function automatic bit selected(string name);
@@ -2396,6 +2683,7 @@
   initial if (selected("reset_fc_tx")) begin fc_reset(2, 0); finish_run(); end
   initial if (selected("backpressure")) begin test_backpressure(); finish_run(); end
   initial if (selected("min_frames")) begin test_min_frames(); finish_run(); end
+  initial if (selected("pause_rates")) begin test_pause_rates(); finish_run(); end
 
   // WATCHDOG
   initial begin
@@ -2414,7 +2702,7 @@
       void'($urandom(seed));
     void'($value$plusargs("test=%s", test_name));
     if (!(test_name inside {"workload", "mixed_sizes", "errors", "pfc", "credit", "config", "reset_core", "reset_fc_rx",
-                            "reset_fc_tx", "backpressure", "min_frames"})) begin
+                            "reset_fc_tx", "backpressure", "min_frames", "pause_rates"})) begin
       fail($sformatf("no run named %s", test_name));
       finish_run();
     end
--- a/tests/units/control_tb.sv
+++ b/tests/units/control_tb.sv
@@ -25,6 +25,7 @@
   logic [31:0]   queue_xoff;
   logic          shared_xoff;
   logic [15:0]   pause_quanta;
+  logic [10:0]   pause_quantum;
   logic [7:0]    pfc_enable;
   logic          pfc_request;
   logic [127:0]  pfc_times;
@@ -42,6 +43,7 @@
     .queue_xoff      (queue_xoff),
     .shared_xoff     (shared_xoff),
     .pause_quanta    (pause_quanta),
+    .pause_quantum   (pause_quantum),
     .pfc_enable      (pfc_enable),
     .pfc_request     (pfc_request),
     .pfc_times       (pfc_times),
@@ -204,6 +206,299 @@
     expect_frame(8'h00, "the last XON");
   endtask
 
+  // PAUSE QUANTUM
+  // The edges after which each priority's pause state rose or fell
+  longint     rise_edges [8][$];
+  longint     fall_edges [8][$];
+  logic [7:0] paused_before = '0;
+
+  always @(posedge clk) begin
+    #0.05;
+    for (int p = 0; p < 8; p++) begin
+      if (paused[p] === 1'b1 && paused_before[p] !== 1'b1)
+        rise_edges[p].push_back(cycle);
+      if (paused[p] !== 1'b1 && paused_before[p] === 1'b1)
+        fall_edges[p].push_back(cycle);
+    end
+    paused_before = paused;
+  end
+
+  function automatic longint quantum_length(logic [10:0] value);
+    return value[10:8] == 3'd0 ? 64'd256 : longint'(value);
+  endfunction
+
+  // Cycles from a load at edge 0 until the timer is zero, kept in 1/256 cycles. A quantum that
+  // starts at or before the edge of a write still has the old length.
+  function automatic longint pause_cycles(int quanta, logic [10:0] quantum, logic [10:0] written = '0,
+                                          longint write_edge = 64'h7FFF_FFFF_FFFF_FFFF);
+    longint elapsed = 0;
+    longint start;
+    for (int i = 0; i < quanta; i++) begin
+      start = (elapsed + 255) / 256;
+      elapsed += quantum_length(start <= write_edge ? quantum : written);
+    end
+    return (elapsed + 255) / 256;
+  endfunction
+
+  // A write takes effect at one edge for every timer, which may come up to WRITE_LAG cycles after
+  // the write (the longest quantum and a register). Quanta that start before it keep the old length.
+  localparam int WRITE_LAG = 9;
+
+  function automatic void write_lengths(int quanta, logic [10:0] quantum, logic [10:0] written, longint write_edge,
+                                        ref longint lengths [$]);
+    lengths.delete();
+    for (longint last_old = write_edge - 1; last_old < write_edge + WRITE_LAG; last_old++)
+      lengths.push_back(pause_cycles(quanta, quantum, written, last_old));
+  endfunction
+
+  task automatic set_quantum(logic [10:0] quantum);
+    pause_quantum = quantum;
+    step(WRITE_LAG + 1);
+  endtask
+
+  function automatic longint first_after(longint edges [$], longint after);
+    foreach (edges[i])
+      if (edges[i] > after)
+        return edges[i];
+    return -1;
+  endfunction
+
+  // Returns the edge that took the load
+  task automatic load_timers(logic [7:0] enable, int quanta [8], output longint load_edge);
+    logic [127:0] times;
+    for (int p = 0; p < 8; p++)
+      times[127 - 16 * p -: 16] = 16'(quanta[p]);
+    receive_pfc(enable, times);
+    load_edge = cycle;
+  endtask
+
+  task automatic load_timer(int priority_index, int quanta, output longint load_edge);
+    int values [8] = '{default: 0};
+    values[priority_index] = quanta;
+    load_timers(8'(1 << priority_index), values, load_edge);
+  endtask
+
+  task automatic step_to(longint target);
+    while (cycle < target)
+      step();
+  endtask
+
+  // The pause state is a register after the timer, so it rises one edge after the load and falls
+  // one edge after the timer reaches zero. Any of the lengths given may be right.
+  task automatic check_pause_any(int priority_index, longint load_edge, longint lengths [$], string what,
+                                 bit from_idle = 1);
+    longint fall;
+    longint rise;
+    longint cycles;
+    string  expected;
+    cycles = lengths.max()[0];
+    step_to(load_edge + cycles + 2);
+    fall = first_after(fall_edges[priority_index], load_edge);
+    rise = first_after(rise_edges[priority_index], load_edge);
+    expected = $sformatf("%0d", lengths[0]);
+    foreach (lengths[i])
+      if (i > 0 && lengths[i] != lengths[i - 1])
+        expected = {expected, $sformatf(" or %0d", lengths[i])};
+    if (fall < 0)
+      fail($sformatf("%s: priority %0d still paused %0d cycles after a load of %s cycles", what,
+                     priority_index, cycle - load_edge, expected));
+    else if (!(fall - load_edge - 1 inside {lengths}))
+      fail($sformatf("%s: priority %0d paused for %0d cycles after its load, expected %s", what,
+                     priority_index, fall - load_edge - 1, expected));
+    if (from_idle && cycles != 0 && rise < 0)
+      fail($sformatf("%s: priority %0d never paused", what, priority_index));
+    else if (from_idle && cycles != 0 && rise != load_edge + 1)
+      fail($sformatf("%s: priority %0d paused from edge %0d after its load", what, priority_index,
+                     rise - load_edge));
+  endtask
+
+  task automatic check_pause(int priority_index, longint load_edge, longint cycles, string what,
+                             bit from_idle = 1);
+    longint lengths [$];
+    lengths.push_back(cycles);
+    check_pause_any(priority_index, load_edge, lengths, what, from_idle);
+  endtask
+
+  task automatic check_write(int priority_index, longint load_edge, int quanta, logic [10:0] quantum,
+                             logic [10:0] written, longint write_edge, string what);
+    longint lengths [$];
+    write_lengths(quanta, quantum, written, write_edge - load_edge, lengths);
+    check_pause_any(priority_index, load_edge, lengths, what);
+  endtask
+
+  task automatic timed_pause(int priority_index, logic [10:0] quantum, int quanta);
+    longint load_edge;
+    set_quantum(quantum);
+    load_timer(priority_index, quanta, load_edge);
+    check_pause(priority_index, load_edge, pause_cycles(quanta, quantum),
+                $sformatf("%0d quanta of %03x", quanta, quantum));
+
+    // A timer at zero stays there
+    step(10);
+    if (first_after(rise_edges[priority_index], load_edge + 1) >= 0)
+      fail($sformatf("%0d quanta of %03x: paused again without a load", quanta, quantum));
+  endtask
+
+  task automatic test_quantum();
+    logic [10:0]  slow [3] = '{11'h000, 11'h080, 11'h0FF};
+    logic [10:0]  rates [3] = '{11'h5C3, 11'h2E2, 11'h171};
+    longint       rate_cycles [3] = '{377595, 188926, 94463};
+    int           counts [6] = '{1, 2, 3, 7, 100, 65535};
+    int           values [8];
+    longint       load_edge;
+    longint       second_edge;
+    longint       write_edge;
+
+    // The reference against the figures for 65,535 quanta
+    foreach (rates[r])
+      if (pause_cycles(65535, rates[r]) != rate_cycles[r])
+        fail($sformatf("reference gives %0d cycles for 65535 quanta of %03x", pause_cycles(65535, rates[r]),
+                       rates[r]));
+
+    // Whole quanta, one a cycle at 1.0 and below
+    timed_pause(0, 11'h200, 10);
+    foreach (counts[i])
+      if (counts[i] < 1000)
+        timed_pause(1, 11'h100, counts[i]);
+    timed_pause(1, 11'h100, 1000);
+    foreach (slow[s]) begin
+      timed_pause(2, slow[s], 1);
+      timed_pause(2, slow[s], 50);
+    end
+
+    // Largest quantum and the port rates
+    foreach (counts[i])
+      timed_pause(3, 11'h7FF, counts[i]);
+    foreach (rates[r])
+      foreach (counts[i])
+        timed_pause(4 + r, rates[r], counts[i]);
+
+    // Timers keep their own phase
+    set_quantum(11'h2E2);
+    values = '{default: 0};
+    values[1] = 5;
+    values[3] = 9;
+    load_timers(8'h0A, values, load_edge);
+    load_timer(2, 5, second_edge);
+    check_pause(1, load_edge, pause_cycles(5, 11'h2E2), "two priorities loaded together");
+    check_pause(3, load_edge, pause_cycles(9, 11'h2E2), "two priorities loaded together");
+    check_pause(2, second_edge, pause_cycles(5, 11'h2E2), "a priority loaded one cycle later");
+
+    // Reloads where a quantum ends and inside a quantum
+    load_timer(4, 10, load_edge);
+    step_to(load_edge + pause_cycles(3, 11'h2E2) - 1);
+    load_timer(4, 5, second_edge);
+    if (second_edge != load_edge + pause_cycles(3, 11'h2E2))
+      fail("reload missed the end of the third quantum");
+    check_pause(4, second_edge, pause_cycles(5, 11'h2E2), "a load where a quantum ends", 0);
+    load_timer(4, 10, load_edge);
+    step_to(load_edge + pause_cycles(1, 11'h2E2));
+    load_timer(4, 6, second_edge);
+    check_pause(4, second_edge, pause_cycles(6, 11'h2E2), "a load inside a quantum", 0);
+
+    // A load where the timer would reach zero wins, and one edge later the pause restarts
+    set_quantum(11'h171);
+    load_timer(5, 5, load_edge);
+    step_to(load_edge + pause_cycles(5, 11'h171) - 1);
+    load_timer(5, 4, second_edge);
+    check_pause(5, second_edge, pause_cycles(4, 11'h171), "a load where the timer reaches zero", 0);
+    load_timer(5, 5, load_edge);
+    step_to(load_edge + pause_cycles(5, 11'h171));
+    load_timer(5, 3, second_edge);
+    check_pause(5, load_edge, pause_cycles(5, 11'h171), "a pause followed by a load");
+    check_pause(5, second_edge, pause_cycles(3, 11'h171), "a load right after a pause ended");
+
+    // No time gives no pause and ends a running one
+    load_timer(6, 0, load_edge);
+    step(10);
+    if (first_after(rise_edges[6], load_edge) >= 0)
+      fail("a load of no time paused");
+    load_timer(6, 40, load_edge);
+    step(17);
+    load_timer(6, 0, second_edge);
+    check_pause(6, second_edge, 0, "a load of no time in mid-pause", 0);
+
+    // A write ends the quantum in progress at the old length, and quanta that start later than
+    // WRITE_LAG cycles after it have the new one. Two timers see the write at different points.
+    set_quantum(11'h5C3);
+    load_timer(7, 10, load_edge);
+    step_to(load_edge + 8);
+    pause_quantum = 11'h171;
+    check_write(7, load_edge, 10, 11'h5C3, 11'h171, load_edge + 8, "a write inside a quantum");
+
+    set_quantum(11'h5C3);
+    load_timer(7, 10, load_edge);
+    step_to(load_edge + pause_cycles(1, 11'h5C3));
+    pause_quantum = 11'h171;
+    check_write(7, load_edge, 10, 11'h5C3, 11'h171, cycle, "a write where a quantum starts");
+
+    set_quantum(11'h171);
+    load_timer(0, 10, load_edge);
+    step_to(load_edge + 4);
+    pause_quantum = 11'h5C3;
+    check_write(0, load_edge, 10, 11'h171, 11'h5C3, cycle, "a write to a longer quantum");
+
+    set_quantum(11'h2E2);
+    load_timer(1, 8, load_edge);
+    load_timer(2, 8, second_edge);
+    step_to(load_edge + 4);
+    pause_quantum = 11'h040;
+    write_edge = cycle;
+    check_write(1, load_edge, 8, 11'h2E2, 11'h040, write_edge, "a write below 1.0");
+    check_write(2, second_edge, 8, 11'h2E2, 11'h040, write_edge, "a write below 1.0");
+
+    // A load in the cycle of a write may start with either length, a load after WRITE_LAG cycles
+    // with the new one
+    set_quantum(11'h5C3);
+    load_timer(3, 4, load_edge);
+    pause_quantum = 11'h171;
+    check_write(3, load_edge, 4, 11'h5C3, 11'h171, load_edge, "a load in the cycle of a write");
+    set_quantum(11'h5C3);
+    load_timer(3, 4, load_edge);
+    check_pause(3, load_edge, pause_cycles(4, 11'h5C3), "a load after a write");
+
+    // A reset in mid-pause ends it for good
+    load_timer(6, 1000, load_edge);
+    step(100);
+    rst_n = 1'b0;
+    step(2);
+    if (paused != 8'h00)
+      fail("pause kept through a reset");
+    step();
+    rst_n = 1'b1;
+    expect_frame(8'h00, "the reset in mid-pause");
+    if (paused != 8'h00 || first_after(rise_edges[6], load_edge + 1) >= 0)
+      fail("pause back after a reset");
+    pause_quantum = 11'h200;
+  endtask
+
+  task automatic test_quantum_register();
+    request(8'h00, 8'h04, 8'h4C, 32'h0, 32'h200, 8'h00);
+    settle();
+    if (config_quantum != 11'h200)
+      fail("PAUSE_QUANTUM reset value not driven");
+    request(8'h01, 8'h04, 8'h4C, 32'h5C3, 32'h5C3, 8'h00);
+    request(8'h00, 8'h04, 8'h4C, 32'h0, 32'h5C3, 8'h00);
+    settle();
+    if (config_quantum != 11'h5C3)
+      fail("PAUSE_QUANTUM not written");
+
+    // Bits 10:0 are kept, and a value below 1.0 stays as written
+    request(8'h01, 8'h04, 8'h4C, 32'h900, 32'h900, 8'h00);
+    request(8'h00, 8'h04, 8'h4C, 32'h0, 32'h100, 8'h00);
+    request(8'h01, 8'h04, 8'h4C, 32'hFFFF_F8A5, 32'hFFFF_F8A5, 8'h00);
+    request(8'h00, 8'h04, 8'h4C, 32'h0, 32'h0A5, 8'h00);
+    settle();
+    if (config_quantum != 11'h0A5)
+      fail("PAUSE_QUANTUM below 1.0 not kept as written");
+    request(8'h01, 8'h04, 8'h4C, 32'h7FF, 32'h7FF, 8'h00);
+    request(8'h00, 8'h04, 8'h4C, 32'h0, 32'h7FF, 8'h00);
+    request(8'h01, 8'h04, 8'h4C, 32'h171, 32'h171, 8'h00);
+    settle();
+    if (config_quantum != 11'h171)
+      fail("PAUSE_QUANTUM not written");
+  endtask
+
   // CONFIGURATION UNIT
   logic              request_valid;
   logic [47:0]       request_source;
@@ -233,6 +528,7 @@
   logic [7:0]        xoff_cells;
   logic [7:0]        xon_cells;
   logic [15:0]       config_quanta;
+  logic [10:0]       config_quantum;
   logic [7:0]        shared_cells;
   logic [7:0]        config_enable;
   logic              count_fab_frame;
@@ -270,6 +566,7 @@
     .xoff_cells             (xoff_cells),
     .xon_cells              (xon_cells),
     .pause_quanta           (config_quanta),
+    .pause_quantum          (config_quantum),
     .shared_xoff            (shared_cells),
     .pfc_enable             (config_enable),
     .count_fab_frame        (count_fab_frame),
@@ -380,7 +677,7 @@
 
   task automatic test_config();
 
-    request(8'h00, 8'h04, 8'h00, 32'h0, 32'hFC0E0001, 8'h00);
+    request(8'h00, 8'h04, 8'h00, 32'h0, 32'hFC0E0002, 8'h00);
     request(8'h01, 8'h04, 8'h04, 32'hFFFF1234, 32'hFFFF1234, 8'h00);
     request(8'h01, 8'h04, 8'h08, 32'h56789ABC, 32'h56789ABC, 8'h00);
     request(8'h00, 8'h04, 8'h0C, 32'h0, 32'd18, 8'h00);
@@ -399,7 +696,7 @@
     request(8'h01, 8'h04, 8'h0C, 32'h1FF, 32'h1FF, 8'h00);
     request(8'h00, 8'h04, 8'h0C, 32'h0, 32'hFF, 8'h00);
     request(8'h01, 8'h04, 8'h00, 32'h1, 32'h1, 8'h01);
-    request(8'h00, 8'h04, 8'h4C, 32'h0, 32'h0, 8'h01);
+    request(8'h00, 8'h04, 8'h50, 32'h0, 32'h0, 8'h01);
     settle();
     request(8'h00, 8'h07, 8'h00, 32'h0, 32'h0, 8'h01);
     request(8'h02, 8'h04, 8'h00, 32'h5, 32'h0, 8'h01);
@@ -426,7 +723,7 @@
     // Four requests wait until their responses start; a fifth and sixth are dropped
     serve_response = 0;
     for (int i = 0; i < 6; i++)
-      request(8'h00, 8'h04, 8'h00, 32'h0, 32'hFC0E0001, 8'h00, i >= 4);
+      request(8'h00, 8'h04, 8'h00, 32'h0, 32'hFC0E0002, 8'h00, i >= 4);
     step(20);
     serve_response = 1;
     settle();
@@ -460,6 +757,7 @@
     queue_xoff      = '0;
     shared_xoff     = 1'b0;
     pause_quanta    = 16'hFFFF;
+    pause_quantum   = 11'h200;
     pfc_enable      = 8'hFF;
     request_valid   = 1'b0;
     count_fab_frame = 1'b0;
@@ -469,7 +767,9 @@
       fail("active in reset");
     rst_n = 1'b1;
     test_pfc();
+    test_quantum();
     test_config();
+    test_quantum_register();
 
     // Reset clears the queue, state and registers
     queue_xoff[5] = 1'b1;
@@ -479,6 +779,7 @@
     step(3);
     rst_n = 1'b1;
     request(8'h00, 8'h04, 8'h14, 32'h0, 32'hFFFF, 8'h00);
+    request(8'h00, 8'h04, 8'h4C, 32'h0, 32'h200, 8'h00);
     settle();
     step(20);
     if (last_times != times_for(8'h20, 16'hFFFF))
@@ -492,7 +793,7 @@
   end
 
   initial begin
-    #200000;
+    #3000000;
     $display("UNIT FAIL: watchdog");
     $finish;
   end
