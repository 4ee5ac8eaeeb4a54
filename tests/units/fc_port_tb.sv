// Unit testbench of the whole port partition: traffic both ways, credit, core reset and link reset.
module fc_port_tb;
  import fcoe_pkg::*;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;

  always #0.4444 core_clk = ~core_clk;
  always #1.1765 rx_clk = ~rx_clk;
  always #1.1764 tx_clk = ~tx_clk;

  logic [127:0] fc_rx_data = {4{OS_IDLE}};
  logic [3:0]   fc_rx_ctrl = 4'hF;
  logic         fc_rx_valid = 1'b1;
  logic [127:0] fc_tx_data;
  logic [3:0]   fc_tx_ctrl;
  logic [255:0] enc_data;
  logic         enc_valid;
  logic         enc_ready = 1'b0;
  logic         enc_sop;
  logic         enc_eop;
  logic [4:0]   enc_empty;
  logic [2:0]   enc_priority;
  logic         enc_bad;
  logic         enc_flush;
  logic         enc_flushed = 1'b0;
  logic         enc_slot_sync = 1'b0;
  logic [255:0] dec_data = '0;
  logic         dec_valid = 1'b0;
  logic         dec_ready;
  logic         dec_sop = 1'b0;
  logic         dec_eop = 1'b0;
  logic [4:0]   dec_empty = '0;
  logic         credit_return = 1'b0;
  logic [15:0]  port_id;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ready;
  logic [31:0]  cfg_rdata;
  logic         cfg_rvalid;
  logic [7:0]   scan_out;

  fc_port #(.CDC_DEPTH(8)) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fc_rx_clk     (rx_clk),
    .fc_rx_rst_n   (rx_rst_n),
    .fc_tx_clk     (tx_clk),
    .fc_tx_rst_n   (tx_rst_n),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out),
    .fc_rx_data    (fc_rx_data),
    .fc_rx_ctrl    (fc_rx_ctrl),
    .fc_rx_valid   (fc_rx_valid),
    .fc_tx_data    (fc_tx_data),
    .fc_tx_ctrl    (fc_tx_ctrl),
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
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_sop       (dec_sop),
    .dec_eop       (dec_eop),
    .dec_empty     (dec_empty),
    .credit_return (credit_return),
    .port_id       (port_id),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rvalid    (cfg_rvalid)
  );

  int errors = 0;

  function automatic logic [31:0] crc_bytes(input byte unsigned data[$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (data[k]) begin
      crc = crc ^ 32'(data[k]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // R_RDY RETURN TIMING
  // Counted from the core edge that raises credit_return on the pin to the transmit
  // edge that puts the R_RDY on fc_tx_data. From the pin the crossing has two core
  // cycles (boundary and Gray registers), and the FC side five cycles at most.
  localparam realtime CORE_PERIOD = 0.8888;
  localparam realtime TX_PERIOD   = 2.3528;
  localparam realtime RRDY_LIMIT  = 2.0 * CORE_PERIOD + 5.0 * TX_PERIOD;

  logic    return_timing = 1'b0;
  realtime return_times[$];
  realtime tx_last_edge = 0.0;
  realtime rrdy_latency_min = 1.0e9;
  realtime rrdy_latency_max = 0.0;
  realtime rrdy_latency_sum = 0.0;
  int      rrdy_timed = 0;

  // TOP MODEL: ENCAPSULATION BUFFER
  // Stores each frame and frees it after a while with credit_return, unless a
  // flush discards it. As in the top, enc_ready is low while the port flushes,
  // beats are dropped while enc_flush is seen, and enc_flushed is the four-phase
  // acknowledge. With free_bad set a bad frame is freed at its last beat.
  int  stored = 0;
  int  enc_frames = 0;
  int  free_timer = 0;
  int  free_after = 40;
  int  burst_left = 0;
  int  returns_pending = 0;
  logic free_bad = 1'b0;
  logic flush_seen = 1'b0;
  logic enc_open = 1'b0;

  always @(posedge core_clk) begin
    credit_return <= 1'b0;
    flush_seen    <= enc_flush;
    enc_ready     <= core_rst_n && !flush_seen;
    if (!core_rst_n) begin
      stored          = 0;
      returns_pending = 0;
      enc_open        = 1'b0;
      enc_flushed     <= 1'b0;
    end else begin
      if (enc_valid && !enc_flush) begin
        if (enc_sop) enc_open = 1'b1;
        if (enc_eop) begin
          enc_open = 1'b0;
          enc_frames++;
          if (free_bad && enc_bad)
            returns_pending++;
          else
            stored++;
        end
      end
      if (enc_flush) begin
        stored          = 0;
        returns_pending = 0;
        enc_open        = 1'b0;
      end else if (stored != 0) begin
        free_timer++;
        if (burst_left != 0 || free_timer >= free_after) begin
          free_timer = 0;
          stored--;
          returns_pending++;
          if (burst_left != 0)
            burst_left--;
          else if (return_timing) begin
            free_after = $urandom_range(4, 60);
            burst_left = ($urandom_range(2) == 0) ? 2 : 0;
          end
          if (burst_left > stored)
            burst_left = stored;
        end
      end
      if (returns_pending != 0) begin
        returns_pending--;
        credit_return <= 1'b1;
        if (return_timing)
          return_times.push_back($realtime);
      end
      enc_flushed <= enc_flush && stored == 0 && !enc_valid;
    end
  end

  // TOP MODEL: CALENDAR
  // The partition stands as port 0, whose calendar starts with the top's. A beat
  // on the pins is written in the next cycle and must land in a slot of its pair.
  logic [3:0] calendar = '0;
  logic [1:0] expected_pair = '0;

  function automatic logic [2:0] port0_slot(logic [3:0] position);
    case (position[3:2])
      2'd0:    return {1'b0, 2'd0};
      2'd1:    return {1'b1, 2'(position[1:0] + 2'd1)};
      2'd2:    return {1'b1, 2'(position[1:0] + 2'd3)};
      default: return {1'b1, 2'(position[1:0] + 2'd2)};
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      calendar      <= '0;
      enc_slot_sync <= 1'b0;
    end else begin
      calendar      <= calendar + 4'd1;
      enc_slot_sync <= calendar == 4'd15;
      if (enc_valid) begin
        logic [2:0] slot;
        slot = port0_slot(calendar + 4'd1);
        if (!slot[2] || (!enc_sop && slot[1:0] != expected_pair)) begin
          $display("UNIT FAIL enc beat lands outside a slot of its pair");
          errors++;
        end
        expected_pair <= slot[1:0] + 2'd1;
      end
    end
  end

  // TOP MODEL: DECAPSULATION SOURCE
  typedef struct {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [4:0]   empty;
  } beat_t;
  beat_t dec_beats[$];
  logic  dec_ready_seen = 1'b0;
  int    dec_frames_queued = 0;

  task automatic queue_dec_frame(input int words);
    byte unsigned bytes[$];
    logic [31:0]  fcs;
    beat_t        b;
    repeat (12) bytes.push_back($urandom());
    bytes.push_back(8'h89); bytes.push_back(8'h06);
    repeat (13) bytes.push_back(8'h00);
    bytes.push_back(SOF_N3_CODE);
    repeat (4 * words) bytes.push_back($urandom());
    bytes.push_back(EOF_T_CODE); repeat (3) bytes.push_back(8'h00);
    fcs = crc_bytes(bytes);
    for (int i = 0; i < 4; i++) bytes.push_back(fcs[8*i +: 8]);
    for (int k = 0; k < bytes.size(); k += 32) begin
      b.data = '0;
      for (int i = 0; i < 32 && k + i < bytes.size(); i++)
        b.data[255-8*i -: 8] = bytes[k+i];
      b.sop   = (k == 0);
      b.eop   = (k + 32 >= bytes.size());
      b.empty = b.eop ? 5'(k + 32 - bytes.size()) : 5'd0;
      dec_beats.push_back(b);
    end
    dec_frames_queued++;
  endtask

  // A beat read on the top's copy of ready passes the SRAM before its output flop
  logic  dec_read_valid = 1'b0;
  beat_t dec_read;

  always @(posedge core_clk) begin
    dec_ready_seen <= dec_ready;
    dec_read_valid <= 1'b0;
    if (dec_ready_seen && dec_beats.size() != 0) begin
      dec_read_valid <= 1'b1;
      dec_read       <= dec_beats[0];
      void'(dec_beats.pop_front());
    end
    dec_valid <= dec_read_valid;
    dec_data  <= dec_read.data;
    dec_sop   <= dec_read.sop;
    dec_eop   <= dec_read.eop;
    dec_empty <= dec_read.empty;
  end

  // FAR END
  // Sends frames on fc_rx while it has credit, and answers every frame it receives
  // on fc_tx with one R_RDY.
  int   far_credit = 0;
  int   far_sent = 0;          // frames sent since the link started
  int   far_rrdy = 0;          // R_RDYs received since the link started
  int   far_received = 0;
  int   far_owed = 0;
  logic far_enabled = 1'b0;
  logic far_inside = 1'b0;
  int   far_words_left = 0;
  int   far_gap = 0;
  int   far_short_percent = 0;   // frames of four content words, a length error
  int   far_short = 0;
  logic [31:0] far_lanes[$];

  always @(posedge tx_clk) begin
    if (tx_rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] w;
        w = fc_tx_data[127-32*lane -: 32];
        if (fc_tx_ctrl[3-lane] && w == OS_R_RDY) begin
          far_rrdy++;
          far_credit++;
          if (return_timing) begin
            if (return_times.size() == 0) begin
              $display("UNIT FAIL R_RDY without a credit_return while timing");
              errors++;
            end else begin
              realtime latency;
              latency = tx_last_edge - return_times.pop_front();
              rrdy_timed++;
              rrdy_latency_sum += latency;
              if (latency < rrdy_latency_min) rrdy_latency_min = latency;
              if (latency > rrdy_latency_max) rrdy_latency_max = latency;
              if (latency > RRDY_LIMIT) begin
                $display("UNIT FAIL R_RDY %.2f ns after credit_return, limit %.2f ns", latency, RRDY_LIMIT);
                errors++;
              end
            end
          end
          if (far_rrdy > far_sent) begin
            $display("UNIT FAIL more R_RDYs (%0d) than frames sent (%0d)", far_rrdy, far_sent);
            errors++;
          end
        end
        if (fc_tx_ctrl[3-lane] && w[31:16] == 16'hBCB5) far_inside = 1'b1;
        if (fc_tx_ctrl[3-lane] && far_inside && w[31:24] == 8'hBC && w[31:16] != 16'hBCB5) begin
          far_inside = 1'b0;
          far_received++;
          far_owed++;
        end
      end
    end
    tx_last_edge = $realtime;
  end

  always @(posedge rx_clk) begin
    logic [127:0] word;
    logic [3:0]   ctrl;
    word = {4{OS_IDLE}};
    ctrl = 4'hF;
    if (far_words_left == 0 && far_owed != 0) begin
      word[127:96] = OS_R_RDY;
      far_owed--;
      far_gap++;
    end else if (far_words_left == 0 && far_enabled && far_credit > 0 && far_gap >= 2) begin
      if ($urandom_range(99) < far_short_percent) begin
        far_words_left = 1;
        far_short++;
      end else
        far_words_left = $urandom_range(3, 12);
      far_credit--;
      far_sent++;
      word = {OS_SOF_I3, 32'h00AA0000 | 32'(far_sent), 32'h60000000 | 32'($urandom_range(255)), $urandom()};
      ctrl = 4'b1000;
      far_gap = 0;
    end else if (far_words_left > 1) begin
      word = {$urandom(), $urandom(), $urandom(), $urandom()};
      ctrl = 4'b0000;
      far_words_left--;
    end else if (far_words_left == 1) begin
      word = {$urandom(), OS_EOF_T, OS_IDLE, OS_IDLE};
      ctrl = 4'b0111;
      far_words_left = 0;
    end else begin
      far_gap++;
    end
    fc_rx_data <= word;
    fc_rx_ctrl <= ctrl;
  end

  // CONFIGURATION
  task automatic cfg_access(input logic is_write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int wait_cycles = 0;
    @(negedge core_clk);
    while (!cfg_ready) @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = is_write;
    cfg_addr  = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    while (!cfg_rvalid && wait_cycles < 100) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    if (!cfg_rvalid) begin
      $display("UNIT FAIL no configuration response");
      errors++;
    end
    result = cfg_rdata;
  endtask

  task automatic wait_link_up();
    logic [31:0] status;
    int tries = 0;
    status = 0;
    while (status[3:0] != 4'b0111 && tries < 2000) begin
      repeat (10) @(posedge core_clk);
      cfg_access(1'b0, PREG_STATUS, 0, status);
      tries++;
    end
    if (status[3:0] != 4'b0111) begin
      $display("UNIT FAIL link never started, STATUS %h, link state %0d, encap busy %b, FCS generator busy %b",
               status, dut.state, dut.encap_busy, dut.fcs_gen_busy);
      errors++;
    end
  endtask

  task automatic wait_quiet(input string what);
    int tries = 0;
    while ((far_rrdy != far_sent || far_owed != 0 || far_words_left != 0 || stored != 0 || returns_pending != 0)
           && tries < 20000) begin
      @(posedge core_clk);
      tries++;
    end
    if (far_rrdy != far_sent) begin
      $display("UNIT FAIL %s: %0d frames sent, %0d R_RDYs back", what, far_sent, far_rrdy);
      errors++;
    end
  endtask

  // After a link reset the far end starts afresh with full credit once STATUS shows
  // the link up, so an R_RDY for a frame from before the reset shows as one too many.
  task automatic restart_far_end(input string what);
    wait_link_up();
    far_words_left = 0;
    far_owed    = 0;
    far_credit  = 3;
    far_sent    = 0;
    far_rrdy    = 0;
    far_enabled = 1'b1;
    repeat (1500) @(posedge core_clk);
    far_enabled = 0;
    wait_quiet(what);
    $display("%s: %0d frames in, %0d R_RDYs", what, far_sent, far_rrdy);
  endtask

  task automatic wait_flush_start(input string what);
    int tries = 0;
    while (!enc_flush && tries < 2000) begin
      @(posedge core_clk);
      tries++;
    end
    if (!enc_flush) begin
      $display("UNIT FAIL %s: no enc_flush", what);
      errors++;
    end
  endtask

  // Waits until a frame is part way out on enc and the receive FIFO holds more
  task automatic wait_frames_inside();
    int tries = 0;
    while (!(enc_valid && !enc_eop && dut.rx_valid) && tries < 5000) begin
      @(posedge core_clk);
      tries++;
    end
    if (tries == 5000) begin
      $display("UNIT FAIL no frame on enc with the receive FIFO busy");
      errors++;
    end
    repeat ($urandom_range(3)) @(posedge core_clk);
  endtask

  // UNKNOWN OUTPUTS
  // Meaningful in a four-state simulator only
  logic released = 1'b0;
  int   unknown_samples = 0;

  always @(posedge core_clk) begin
    if (released && ($isunknown({enc_valid, enc_flush, dec_ready, cfg_ready, cfg_rvalid, port_id}) ||
                     (enc_valid && $isunknown({enc_sop, enc_eop, enc_bad, enc_empty, enc_priority})) ||
                     (cfg_rvalid && $isunknown(cfg_rdata)))) begin
      if (unknown_samples == 0)
        $display("UNIT FAIL unknown core-side output at %0t", $realtime);
      unknown_samples++;
    end
  end

  always @(posedge tx_clk) begin
    if (released && $isunknown({fc_tx_ctrl, fc_tx_data})) begin
      if (unknown_samples == 0)
        $display("UNIT FAIL unknown transmit output at %0t", $realtime);
      unknown_samples++;
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] value;
    repeat (20) @(posedge tx_clk);
    if (enc_valid !== 1'b0 || dec_ready !== 1'b0 || cfg_ready !== 1'b0 || enc_flush !== 1'b0
        || fc_tx_ctrl !== 4'hF || scan_out !== 8'h00) begin
      $display("UNIT FAIL outputs in reset");
      errors++;
    end
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    tx_rst_n   = 1'b1;
    repeat (4) @(posedge tx_clk);
    released = 1'b1;
    wait_link_up();
    far_credit  = 3;
    far_sent    = 0;
    far_rrdy    = 0;
    far_enabled = 1'b1;

    // Traffic both ways
    for (int n = 0; n < 12; n++)
      queue_dec_frame($urandom_range(7, 60));
    repeat (6000) @(posedge core_clk);
    far_enabled = 1'b0;
    wait_quiet("normal traffic");
    cfg_access(1'b0, PREG_RX_DROPPED, 0, value);
    if (enc_frames + int'(value) != far_sent) begin
      $display("UNIT FAIL %0d frames on enc and %0d dropped, %0d sent", enc_frames, value, far_sent);
      errors++;
    end
    if (far_received != dec_frames_queued) begin
      $display("UNIT FAIL %0d frames transmitted, %0d queued", far_received, dec_frames_queued);
      errors++;
    end
    $display("normal: %0d frames in, %0d out", far_sent, far_received);

    // R_RDY return between frames, with frees at random times and in bursts; a
    // quarter of the frames are too short
    return_times.delete();
    return_timing     = 1'b1;
    far_short_percent = 25;
    far_enabled       = 1'b1;
    repeat (8000) @(posedge core_clk);
    far_enabled = 1'b0;
    wait_quiet("R_RDY timing");
    return_timing     = 1'b0;
    far_short_percent = 0;
    free_after        = 40;
    if (rrdy_timed < 100 || return_times.size() != 0) begin
      $display("UNIT FAIL %0d R_RDYs timed, %0d returns unanswered", rrdy_timed, return_times.size());
      errors++;
    end
    $display("R_RDY return: %0d timed, %.2f to %.2f ns (mean %.2f), limit %.2f ns", rrdy_timed,
             rrdy_latency_min, rrdy_latency_max, rrdy_latency_sum / real'(rrdy_timed), RRDY_LIMIT);

    // Receive counters: the far end's CRC is never right, so every frame of good
    // length is a CRC error and the short ones are length errors
    begin
      logic [31:0] frames;
      logic [31:0] crc_errors;
      logic [31:0] length_errors;
      logic [31:0] dropped;
      cfg_access(1'b0, PREG_RX_FRAMES, 0, frames);
      cfg_access(1'b0, PREG_RX_CRC_ERR, 0, crc_errors);
      cfg_access(1'b0, PREG_RX_LEN_ERR, 0, length_errors);
      cfg_access(1'b0, PREG_RX_DROPPED, 0, dropped);
      if (frames + dropped != far_sent || crc_errors + length_errors != frames ||
          length_errors > far_short || length_errors + dropped < far_short || far_short == 0) begin
        $display("UNIT FAIL counters: %0d frames, %0d CRC errors, %0d length errors, %0d dropped; %0d sent, %0d short",
                 frames, crc_errors, length_errors, dropped, far_sent, far_short);
        errors++;
      end
      $display("counters: RX_FRAMES %0d, RX_CRC_ERR %0d, RX_LEN_ERR %0d, RX_DROPPED %0d (%0d sent, %0d short)",
               frames, crc_errors, length_errors, dropped, far_sent, far_short);
    end

    // Core reset alone in mid-traffic: every frame still gets its R_RDY
    far_enabled = 1'b1;
    repeat (700) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (2000) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4000) @(posedge core_clk);
    far_enabled = 1'b0;
    wait_quiet("core reset");
    cfg_access(1'b0, PREG_RX_DROPPED, 0, value);
    $display("core reset: %0d frames in, %0d R_RDYs, %0d dropped after the reset", far_sent, far_rrdy, value);

    // Receive reset: a link reset, after which both ends start afresh
    far_enabled = 1'b1;
    repeat (500) @(posedge core_clk);
    far_enabled = 1'b0;
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (20) @(posedge rx_clk);
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    wait_flush_start("link reset");
    restart_far_end("link reset");

    // Core reset with a frame arriving at once, in the first core cycle after the
    // reset in round 0 and later in the others, each bad frame freed at its last beat
    free_bad = 1'b1;
    for (int round = 0; round < 16; round++) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat ($urandom_range(4, 40)) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      if (round != 0)
        repeat (16 * round + $urandom_range(15)) @(posedge core_clk);
      far_enabled = 1'b1;
      repeat (600) @(posedge core_clk);
      far_enabled = 1'b0;
      wait_quiet($sformatf("core reset round %0d, bad frames freed at once", round));
    end
    free_bad = 1'b0;
    $display("core reset, bad frames freed at once: %0d frames in, %0d R_RDYs", far_sent, far_rrdy);

    // Core reset while the transmit link is down: inside the transmit reset, during
    // the flush after it, and overlapping its end
    for (int variant = 0; variant < 3; variant++) begin
      far_enabled = 1'b1;
      repeat (300) @(posedge core_clk);
      far_enabled = 1'b0;
      @(negedge tx_clk);
      tx_rst_n = 1'b0;
      repeat (20) @(posedge tx_clk);
      case (variant)
        0: begin
          @(negedge core_clk);
          core_rst_n = 1'b0;
          repeat (30) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1'b1;
          repeat (200) @(posedge core_clk);
          @(negedge tx_clk);
          tx_rst_n = 1'b1;
        end
        1: begin
          @(negedge tx_clk);
          tx_rst_n = 1'b1;
          wait_flush_start("core reset in the flush");
          @(negedge core_clk);
          core_rst_n = 1'b0;
          repeat (30) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
        default: begin
          @(negedge core_clk);
          core_rst_n = 1'b0;
          repeat (30) @(posedge core_clk);
          @(negedge tx_clk);
          tx_rst_n = 1'b1;
          repeat (5) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      endcase
      repeat (20) @(posedge core_clk);
      restart_far_end($sformatf("core reset with the transmit link down, variant %0d", variant));
    end

    // Link resets with a frame part way out on enc and more in the receive FIFO,
    // on the receive side in even rounds and the transmit side in odd ones
    for (int round = 0; round < 8; round++) begin
      far_enabled = 1'b1;
      repeat ($urandom_range(100, 300)) @(posedge core_clk);
      wait_frames_inside();
      if (round % 2 == 0) begin
        @(negedge rx_clk);
        rx_rst_n       = 1'b0;
        far_enabled    = 1'b0;
        far_words_left = 0;
        repeat (20) @(posedge rx_clk);
        @(negedge rx_clk);
        rx_rst_n = 1'b1;
      end else begin
        @(negedge tx_clk);
        tx_rst_n    = 1'b0;
        far_enabled = 1'b0;
        repeat (20) @(posedge tx_clk);
        @(negedge tx_clk);
        tx_rst_n = 1'b1;
      end
      wait_flush_start("link reset with frames inside");
      restart_far_end($sformatf("link reset with frames inside, round %0d", round));
    end

    errors += unknown_samples;
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
