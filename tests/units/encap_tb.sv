// Unit testbench of encapsulation and FCS generation against a byte-level model.
module encap_tb;
  import fcoe_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // RECEIVE FIFO MODEL
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_words = '0;
  logic [7:0]   in_lanes = '0;
  logic         in_start = 1'b0;
  logic         in_end = 1'b0;
  logic [7:0]   in_sof_code = '0;
  logic [7:0]   in_eof_code = '0;
  logic         in_bad = 1'b0;
  logic         in_link_up = 1'b1;
  logic         advance = 1'b0;
  logic         slot_sync = 1'b0;

  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [4:0]   beat_empty;
  logic [2:0]   beat_priority;
  logic         beat_bad;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_sop;
  logic         out_eop;
  logic [4:0]   out_empty;
  logic [2:0]   out_priority;
  logic         out_bad;

  localparam logic [47:0] FCF_MAC = 48'h0E_FC_00_12_34_56;
  localparam logic [23:0] MAP     = 24'h0EFC00;
  localparam logic [11:0] VLAN    = 12'h5A3;

  encap u_encap (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_words     (in_words),
    .in_lanes     (in_lanes),
    .in_start     (in_start),
    .in_end       (in_end),
    .in_sof_code  (in_sof_code),
    .in_eof_code  (in_eof_code),
    .in_bad       (in_bad),
    .in_link_up   (in_link_up),
    .fcf_mac      (FCF_MAC),
    .fc_map       (MAP),
    .vlan_id      (VLAN),
    .out_valid    (beat_valid),
    .out_ready    (beat_ready),
    .out_data     (beat_data),
    .out_sop      (beat_sop),
    .out_eop      (beat_eop),
    .out_empty    (beat_empty),
    .out_priority (beat_priority),
    .out_bad      (beat_bad),
    .frame_done   (),
    .busy         ()
  );

  fcs_gen u_fcs_gen (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .in_valid     (beat_valid),
    .in_ready     (beat_ready),
    .in_data      (beat_data),
    .in_sop       (beat_sop),
    .in_eop       (beat_eop),
    .in_empty     (beat_empty),
    .in_priority  (beat_priority),
    .in_bad       (beat_bad),
    .advance      (advance),
    .slot_sync    (slot_sync),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_sop      (out_sop),
    .out_eop      (out_eop),
    .out_empty    (out_empty),
    .out_priority (out_priority),
    .out_bad      (out_bad),
    .busy         ()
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
    logic [31:0] content[$];
    logic [7:0]  sof;
    logic [7:0]  eof;
    logic        bad;
    logic        cut;
  } frame_t;

  frame_t      sent[$];
  int          errors = 0;
  int          frames_checked = 0;
  int          bytes_seen[$];
  int          beats_in_frame = 0;
  int          full_size_beats = 0;
  byte unsigned collected[$];
  logic [2:0]  frame_priority;
  logic        collecting = 1'b0;

  function automatic void expect_frame(input byte unsigned got[$], input logic got_bad,
                                       input logic [2:0] got_priority, input int beats);
    frame_t      f;
    byte unsigned want[$];
    logic [31:0] fcs;
    logic [31:0] w;
    f = sent.pop_front();
    if (f.cut) begin
      if (got_bad !== 1'b1) begin
        $display("UNIT FAIL cut frame not marked bad");
        errors++;
      end
      frames_checked++;
      return;
    end
    for (int i = 5; i >= 0; i--) want.push_back(FCF_MAC[8*i +: 8]);
    for (int i = 2; i >= 0; i--) want.push_back(MAP[8*i +: 8]);
    for (int i = 2; i >= 0; i--) want.push_back(f.content[1][8*i +: 8]);
    want.push_back(8'h81); want.push_back(8'h00);
    want.push_back({f.content[1][31:29], 1'b0, VLAN[11:8]}); want.push_back(VLAN[7:0]);
    want.push_back(8'h89); want.push_back(8'h06);
    repeat (13) want.push_back(8'h00);
    want.push_back(f.sof);
    foreach (f.content[k]) begin
      w = f.content[k];
      for (int i = 3; i >= 0; i--) want.push_back(w[8*i +: 8]);
    end
    want.push_back(f.eof); repeat (3) want.push_back(8'h00);
    fcs = crc_bytes(want);
    for (int i = 0; i < 4; i++) want.push_back(fcs[8*i +: 8]);
    if (got.size() != want.size()) begin
      $display("UNIT FAIL frame %0d: %0d bytes, expected %0d", frames_checked, got.size(), want.size());
      errors++;
    end else begin
      foreach (want[k])
        if (got[k] !== want[k]) begin
          $display("UNIT FAIL frame %0d byte %0d: %02x, expected %02x", frames_checked, k, got[k], want[k]);
          errors++;
          break;
        end
    end
    if (got_bad !== f.bad) begin
      $display("UNIT FAIL frame %0d: bad %0b, expected %0b", frames_checked, got_bad, f.bad);
      errors++;
    end
    if (got_priority !== f.content[1][31:29]) begin
      $display("UNIT FAIL frame %0d: priority %0d", frames_checked, got_priority);
      errors++;
    end
    if (beats != (want.size() + 31) / 32) begin
      $display("UNIT FAIL frame %0d: %0d beats", frames_checked, beats);
      errors++;
    end
    if (f.content.size() == FC_MAX_CONTENT_WORDS)
      full_size_beats = beats;
    frames_checked++;
  endfunction

  // CALENDAR
  // The generator stands as port 0 behind the boundary flops: slot_sync is the
  // partition's copy of the pulse, one cycle after the top's calendar cycle 0,
  // and a beat loaded into the output register lands two cycles after it loads.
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

  always @(posedge clk) begin
    calendar  <= calendar + 4'd1;
    slot_sync <= calendar == 4'd0;
    if (rst_n && out_valid) begin
      logic [2:0] slot;
      slot = port0_slot(calendar + 4'd1);
      if (!slot[2] || (!out_sop && slot[1:0] != expected_pair)) begin
        $display("UNIT FAIL beat lands outside a slot of its pair");
        errors++;
      end
      expected_pair <= slot[1:0] + 2'd1;
    end
  end

  // SINK
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (out_sop) begin
        if (collecting) begin
          $display("UNIT FAIL sop inside a frame");
          errors++;
        end
        collected.delete();
        collecting     = 1'b1;
        beats_in_frame = 0;
        frame_priority = out_priority;
      end
      if (!collecting) begin
        $display("UNIT FAIL beat outside a frame");
        errors++;
      end
      if (out_priority !== frame_priority) begin
        $display("UNIT FAIL priority changed inside a frame");
        errors++;
      end
      beats_in_frame++;
      for (int i = 0; i < 32 - (out_eop ? int'(out_empty) : 0); i++)
        collected.push_back(out_data[255-8*i -: 8]);
      if (out_eop) begin
        collecting = 1'b0;
        expect_frame(collected, out_bad, out_priority, beats_in_frame);
      end
    end
  end

  // SOURCE
  typedef struct {
    logic [255:0] words;
    logic [7:0]   lanes;
    logic         start;
    logic         finish;
    logic [7:0]   sof;
    logic [7:0]   eof;
    logic         bad;
  } entry_t;

  entry_t entries[$];
  int     gap_percent = 0;

  task automatic queue_frame(input int words, input int first_lane, input bit empty_end);
    frame_t f;
    entry_t e;
    int     lane;
    logic [7:0] sofs[5] = '{SOF_F_CODE, SOF_I2_CODE, SOF_N2_CODE, SOF_I3_CODE, SOF_N3_CODE};
    logic [7:0] eofs[4] = '{EOF_N_CODE, EOF_T_CODE, EOF_NI_CODE, EOF_A_CODE};
    for (int k = 0; k < words; k++)
      f.content.push_back($urandom());
    f.sof = sofs[$urandom_range(4)];
    f.eof = eofs[$urandom_range(3)];
    f.bad = ($urandom_range(7) == 0);
    f.cut = 1'b0;
    sent.push_back(f);
    e = '{words: '0, lanes: '0, start: 1'b1, finish: 1'b0, sof: f.sof, eof: f.eof, bad: 1'b0};
    lane = first_lane;
    for (int k = 0; k < words; k++) begin
      e.words[255-32*lane -: 32] = f.content[k];
      e.lanes[7-lane] = 1'b1;
      lane++;
      if (lane == 8 && !(k == words - 1 && !empty_end)) begin
        entries.push_back(e);
        e = '{words: '0, lanes: '0, start: 1'b0, finish: 1'b0, sof: f.sof, eof: f.eof, bad: 1'b0};
        lane = 0;
      end
    end
    e.finish = 1'b1;
    e.bad    = f.bad;
    entries.push_back(e);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && in_ready)
        void'(entries.pop_front());
      if (entries.size() != 0 && $urandom_range(99) >= gap_percent) begin
        in_valid    <= 1'b1;
        in_words    <= entries[0].words;
        in_lanes    <= entries[0].lanes;
        in_start    <= entries[0].start;
        in_end      <= entries[0].finish;
        in_sof_code <= entries[0].sof;
        in_eof_code <= entries[0].eof;
        in_bad      <= entries[0].bad;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  int ready_percent = 100;

  always @(posedge clk)
    advance <= rst_n && ($urandom_range(99) < ready_percent);

  // SEQUENCE
  int start_cycle;
  int cycles = 0;

  always @(posedge clk) cycles++;

  task automatic drain();
    int wait_cycles = 0;
    while ((entries.size() != 0 || sent.size() != 0) && wait_cycles < 200000) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (sent.size() != 0) begin
      $display("UNIT FAIL %0d frames missing", sent.size());
      errors++;
    end
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Every start lane and end position, with and without an empty closing entry
    for (int words = 7; words <= 24; words++)
      for (int lane = 0; lane < 8; lane++)
        queue_frame(words, lane, (lane + words) % 2 == 0);
    drain();

    // Random sizes under back-pressure and input gaps
    gap_percent   = 40;
    ready_percent = 60;
    for (int n = 0; n < 60; n++)
      queue_frame($urandom_range(FC_MIN_CONTENT_WORDS, FC_MAX_CONTENT_WORDS), $urandom_range(7), $urandom_range(1));
    drain();

    // Full-size frames back to back must leave at the calendar's rate for a port
    // that writes its pairs in order, one beat every two cycles
    gap_percent   = 0;
    ready_percent = 100;
    repeat (20) @(posedge clk);
    for (int n = 0; n < 8; n++)
      queue_frame(FC_MAX_CONTENT_WORDS, 0, 1'b0);
    start_cycle = cycles;
    drain();
    $display("FIGURE frame_beats %0d", full_size_beats);
    $display("eight full-size frames took %0d cycles", cycles - start_cycle);
    if (full_size_beats != 69) begin
      $display("UNIT FAIL full-size frame is %0d beats", full_size_beats);
      errors++;
    end
    if (cycles - start_cycle > 2 * 8 * 69 + 20) begin
      $display("UNIT FAIL full-size frames do not leave back to back");
      errors++;
    end

    // A frame cut by a receive reset is closed as bad
    queue_frame(40, 3, 1'b0);
    repeat (3) void'(entries.pop_back());
    sent[sent.size()-1].cut = 1'b1;
    begin
      repeat (30) @(negedge clk);
      in_link_up = 1'b0;
      repeat (10) @(negedge clk);
      in_link_up = 1'b1;
    end
    repeat (100) @(posedge clk);
    if (frames_checked == 0 || sent.size() != 0) begin
      $display("UNIT FAIL cut frame not closed");
      errors++;
    end

    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #1000000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule

