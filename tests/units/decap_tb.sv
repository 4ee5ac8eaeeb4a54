// Unit testbench of the transmit path: FCS check, decapsulation, transmit FIFO and framer.
module decap_tb;
  import fcoe_pkg::*;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;

  always #0.4444 core_clk = ~core_clk;
  always #1.1765 tx_clk = ~tx_clk;

  // BEAT SOURCE
  logic         dec_valid = 1'b0;
  logic [255:0] dec_data = '0;
  logic         dec_sop = 1'b0;
  logic         dec_eop = 1'b0;
  logic [4:0]   dec_empty = '0;
  logic         dec_ready;

  logic         checked_valid;
  logic         checked_ready;
  logic [255:0] checked_data;
  logic         checked_sop;
  logic         checked_eop;
  logic [4:0]   checked_empty;
  logic         checked_good;
  logic         pair_valid;
  logic         pair_ready;
  logic [255:0] pair_words;
  logic [7:0]   pair_ctrl;
  logic         pair_second;
  logic         pair_start;
  logic         pair_end;
  logic         core_link_up;
  logic         frame_sent;
  logic         fcs_error;
  logic         send_valid;
  logic         send_ready;
  logic [255:0] send_words;
  logic [7:0]   send_ctrl;
  logic         send_second;
  logic         send_start;
  logic         send_end;
  logic         send_link_up;
  logic [7:0]   permit_count;
  logic         permit_up;
  logic [2:0]   rrdy_due = 3'd0;
  logic [2:0]   rrdy_sent;
  logic         credit_ok = 1'b1;
  logic         frame_started;
  logic [127:0] fc_tx_data;
  logic [3:0]   fc_tx_ctrl;

  fcs_check u_fcs_check (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (1'b0),
    .in_valid  (dec_valid),
    .in_data   (dec_data),
    .in_sop    (dec_sop),
    .in_eop    (dec_eop),
    .in_empty  (dec_empty),
    .in_ready  (dec_ready),
    .admit     (1'b1),
    .out_valid (checked_valid),
    .out_ready (checked_ready),
    .out_data  (checked_data),
    .out_sop   (checked_sop),
    .out_eop   (checked_eop),
    .out_empty (checked_empty),
    .out_good  (checked_good)
  );

  decap u_decap (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (1'b0),
    .in_valid   (checked_valid),
    .in_ready   (checked_ready),
    .in_data    (checked_data),
    .in_sop     (checked_sop),
    .in_eop     (checked_eop),
    .in_empty   (checked_empty),
    .in_good    (checked_good),
    .out_valid  (pair_valid),
    .out_ready  (pair_ready),
    .out_words  (pair_words),
    .out_ctrl   (pair_ctrl),
    .out_second (pair_second),
    .out_start  (pair_start),
    .out_end    (pair_end),
    .link_up    (core_link_up),
    .frame_sent (frame_sent),
    .fcs_error  (fcs_error)
  );

  tx_fifo #(.DEPTH(4)) u_tx_fifo (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fc_tx_clk   (tx_clk),
    .fc_tx_rst_n (tx_rst_n),
    .scan_en     (1'b0),
    .in_valid    (pair_valid),
    .in_ready    (pair_ready),
    .in_words    (pair_words),
    .in_ctrl     (pair_ctrl),
    .in_second   (pair_second),
    .in_start    (pair_start),
    .in_end      (pair_end),
    .in_link_up  (core_link_up),
    .out_valid   (send_valid),
    .out_ready   (send_ready),
    .out_words   (send_words),
    .out_ctrl    (send_ctrl),
    .out_second  (send_second),
    .out_start   (send_start),
    .out_end     (send_end),
    .out_link_up (send_link_up),
    .out_permit_count (permit_count),
    .out_permit_up    (permit_up)
  );

  tx_framer u_framer (
    .clk           (tx_clk),
    .rst_n         (tx_rst_n),
    .in_valid      (send_valid),
    .in_ready      (send_ready),
    .in_words      (send_words),
    .in_ctrl       (send_ctrl),
    .in_second     (send_second),
    .in_start      (send_start),
    .in_end        (send_end),
    .in_link_up    (send_link_up),
    .permit_count  (permit_count),
    .permit_up     (permit_up),
    .rrdy_due      (rrdy_due),
    .rrdy_sent     (rrdy_sent),
    .credit_ok     (credit_ok),
    .frame_started (frame_started),
    .fc_tx_data    (fc_tx_data),
    .fc_tx_ctrl    (fc_tx_ctrl)
  );

  // REFERENCE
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

  typedef struct {
    logic [31:0] words[$];     // SOF, content, EOF as sent on the link
  } fc_frame_t;

  fc_frame_t expected[$];
  typedef struct {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [4:0]   empty;
    int           pause;       // cycles the source waits before this beat
  } beat_t;
  beat_t beats[$];
  int    errors = 0;
  int    fcs_errors_seen = 0;
  int    frames_sent_seen = 0;
  int    frames_received = 0;

  task automatic queue_frame(input int words, input bit tagged_frame, input bit corrupt);
    byte unsigned bytes[$];
    fc_frame_t    f;
    logic [31:0]  w;
    logic [31:0]  fcs;
    logic [7:0]   sof_codes[5] = '{SOF_F_CODE, SOF_I2_CODE, SOF_N2_CODE, SOF_I3_CODE, SOF_N3_CODE};
    logic [31:0]  sof_sets[5]  = '{OS_SOF_F, OS_SOF_I2, OS_SOF_N2, OS_SOF_I3, OS_SOF_N3};
    logic [7:0]   eof_codes[4] = '{EOF_N_CODE, EOF_T_CODE, EOF_NI_CODE, EOF_A_CODE};
    logic [31:0]  eof_sets[4]  = '{OS_EOF_N, OS_EOF_T, OS_EOF_NI, OS_EOF_A};
    int           s;
    int           e;
    beat_t        b;
    s = $urandom_range(4);
    e = $urandom_range(3);
    repeat (12) bytes.push_back($urandom());
    if (tagged_frame) begin
      bytes.push_back(8'h81); bytes.push_back(8'h00);
      bytes.push_back($urandom()); bytes.push_back($urandom());
    end
    bytes.push_back(8'h89); bytes.push_back(8'h06);
    repeat (13) bytes.push_back(8'h00);
    bytes.push_back(sof_codes[s]);
    f.words.push_back(sof_sets[s]);
    for (int k = 0; k < words; k++) begin
      w = $urandom();
      f.words.push_back(w);
      for (int i = 3; i >= 0; i--) bytes.push_back(w[8*i +: 8]);
    end
    bytes.push_back(eof_codes[e]); repeat (3) bytes.push_back(8'h00);
    f.words.push_back(corrupt ? OS_EOF_NI : eof_sets[e]);
    fcs = crc_bytes(bytes);
    for (int i = 0; i < 4; i++) bytes.push_back(fcs[8*i +: 8]);
    if (corrupt) begin
      bytes[bytes.size() - 9] ^= 8'h10;
      f.words[f.words.size() - 2] ^= 32'h10;
    end
    expected.push_back(f);
    for (int k = 0; k < bytes.size(); k += 32) begin
      b.data  = '0;
      for (int i = 0; i < 32 && k + i < bytes.size(); i++)
        b.data[255-8*i -: 8] = bytes[k+i];
      b.sop   = (k == 0);
      b.eop   = (k + 32 >= bytes.size());
      b.empty = b.eop ? 5'(k + 32 - bytes.size()) : 5'd0;
      b.pause = 0;
      beats.push_back(b);
    end
  endtask

  // SOURCE
  // As the top does: a beat is read while the copy of ready taken one cycle
  // earlier is high, and reaches fcs_check three cycles later through the SRAM
  // and two flops, so four beats can arrive after ready falls.
  logic ready_seen = 1'b0;
  int   gap_percent = 0;
  logic read_valid = 1'b0;
  logic flop_valid = 1'b0;
  beat_t read_beat;
  beat_t flop_beat;

  always @(posedge core_clk) begin
    ready_seen <= dec_ready;
    read_valid <= 1'b0;
    if (core_rst_n && ready_seen && beats.size() != 0 && beats[0].pause != 0) begin
      beats[0].pause = beats[0].pause - 1;
    end else if (core_rst_n && ready_seen && beats.size() != 0 && $urandom_range(99) >= gap_percent) begin
      read_valid <= 1'b1;
      read_beat  <= beats[0];
      void'(beats.pop_front());
    end
    flop_valid <= read_valid;
    flop_beat  <= read_beat;
    dec_valid  <= flop_valid;
    dec_data   <= flop_beat.data;
    dec_sop    <= flop_beat.sop;
    dec_eop    <= flop_beat.eop;
    dec_empty  <= flop_beat.empty;
  end

  int results_peak = 0;

  always @(posedge core_clk) begin
    if (fcs_error) fcs_errors_seen++;
    if (frame_sent) frames_sent_seen++;
    if (int'(u_fcs_check.result_count) > results_peak) results_peak = int'(u_fcs_check.result_count);
  end

  // LINK MONITOR
  logic [31:0] collected[$];
  logic        in_frame = 1'b0;
  int          rrdy_lanes = 0;
  int          rrdy_pulses = 0;
  int          idle_words_inside = 0;
  int          since_eof = 100;

  always @(posedge tx_clk) begin
    if (tx_rst_n) begin
      rrdy_pulses += int'(rrdy_sent);
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] w;
        logic        k;
        w = fc_tx_data[127-32*lane -: 32];
        k = fc_tx_ctrl[3-lane];
        if (k && w == OS_R_RDY) begin
          rrdy_lanes++;
          if (in_frame) begin
            $display("UNIT FAIL R_RDY in_frame a frame");
            errors++;
          end
        end
        if (k && w[31:16] == 16'hBCB5) begin
          if (since_eof < 6) begin
            $display("UNIT FAIL %0d ordered sets before a SOF", since_eof);
            errors++;
          end
          if (in_frame) begin
            $display("UNIT FAIL SOF in_frame a frame");
            errors++;
          end
          in_frame = 1'b1;
          collected.delete();
          collected.push_back(w);
        end else if (!in_frame && k) begin
          since_eof++;
        end else if (in_frame) begin
          if (k && w == OS_IDLE) begin
            idle_words_inside++;
          end else begin
            collected.push_back(w);
            if (k) begin
              fc_frame_t f;
              in_frame = 1'b0;
              since_eof = 0;
              f = expected.pop_front();
              if (collected.size() != f.words.size()) begin
                $display("UNIT FAIL frame %0d: %0d words, expected %0d", frames_received, collected.size(), f.words.size());
                errors++;
              end else begin
                foreach (f.words[n])
                  if (collected[n] !== f.words[n]) begin
                    $display("UNIT FAIL frame %0d word %0d: %08x, expected %08x", frames_received, n, collected[n], f.words[n]);
                    errors++;
                    break;
                  end
              end
              frames_received++;
            end
          end
        end
      end
    end
  end

  // SEQUENCE
  task automatic drain();
    int wait_cycles = 0;
    while (expected.size() != 0 && wait_cycles < 100000) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    if (expected.size() != 0) begin
      $display("UNIT FAIL %0d frames missing", expected.size());
      errors++;
    end
  endtask

  initial begin
    int corrupt_count;
    corrupt_count = 0;
    repeat (10) @(posedge tx_clk);
    core_rst_n <= 1'b1;
    tx_rst_n   <= 1'b1;
    wait (core_link_up && send_link_up);
    repeat (10) @(posedge core_clk);

    // Both header forms over every length modulo eight
    for (int words = 7; words <= 30; words++) begin
      queue_frame(words, 1'b1, 1'b0);
      queue_frame(words, 1'b0, 1'b0);
    end
    drain();

    // Random sizes, damaged frames, input gaps and R_RDYs due
    gap_percent = 30;
    for (int n = 0; n < 40; n++) begin
      bit corrupt;
      corrupt = ($urandom_range(5) == 0);
      corrupt_count += int'(corrupt);
      queue_frame($urandom_range(FC_MIN_CONTENT_WORDS, FC_MAX_CONTENT_WORDS), $urandom_range(1), corrupt);
    end
    // A SOF waits while R_RDYs are due, so the window ends with none due
    fork
      drain();
      begin
        repeat (300) begin
          @(negedge tx_clk);
          rrdy_due = ($urandom_range(2) == 0) ? 3'($urandom_range(1, 5)) : 3'd0;
        end
        @(negedge tx_clk);
        rrdy_due = 3'd0;
      end
    join

    // No frame starts without credit
    @(negedge tx_clk);
    credit_ok = 1'b0;
    queue_frame(20, 1'b1, 1'b0);
    repeat (200) @(posedge tx_clk);
    if (frames_received != 2 * 24 + 40) begin
      $display("UNIT FAIL a frame left without credit");
      errors++;
    end
    @(negedge tx_clk);
    credit_ok = 1'b1;
    drain();

    // Smallest frames back to back behind a long one, so that three results wait in the check
    gap_percent = 0;
    queue_frame(FC_MAX_CONTENT_WORDS, 1'b1, 1'b0);
    repeat (16) queue_frame(FC_MIN_CONTENT_WORDS, 1'b0, 1'b0);
    drain();
    if (results_peak < 3) begin
      $display("UNIT FAIL at most %0d results waited in the FCS check", results_peak);
      errors++;
    end

    // A source that stalls before the last beat of a frame that fits in the FIFO: the frame
    // waits for its last entry, so no fill word goes out inside it
    for (int n = 0; n < 4; n++) begin
      queue_frame(20, 1'b1, 1'b0);
      beats[beats.size() - 1].pause = 200;
    end
    drain();

    repeat (20) @(posedge tx_clk);
    if (fcs_errors_seen != corrupt_count) begin
      $display("UNIT FAIL %0d FCS errors counted, %0d sent", fcs_errors_seen, corrupt_count);
      errors++;
    end
    if (frames_sent_seen != frames_received) begin
      $display("UNIT FAIL %0d frames counted, %0d received", frames_sent_seen, frames_received);
      errors++;
    end
    if (rrdy_lanes != rrdy_pulses) begin
      $display("UNIT FAIL %0d R_RDY sent, %0d counted", rrdy_lanes, rrdy_pulses);
      errors++;
    end
    if (idle_words_inside != 0) begin
      $display("UNIT FAIL %0d idles in_frame frames", idle_words_inside);
      errors++;
    end
    $display("frames %0d, R_RDY %0d", frames_received, rrdy_lanes);

    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
