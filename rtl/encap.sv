// Packs received FC content into 32-byte beats behind an FCoE header.
module encap
  import fcoe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // RECEIVE FIFO READ SIDE
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_words,
  input  logic [7:0]   in_lanes,
  input  logic         in_start,
  input  logic         in_end,
  input  logic [7:0]   in_sof_code,
  input  logic [7:0]   in_eof_code,
  input  logic         in_bad,
  input  logic         in_link_up,

  // PORT REGISTERS
  input  logic [47:0]  fcf_mac,
  input  logic [23:0]  fc_map,
  input  logic [11:0]  vlan_id,

  // BEATS TO THE FCS GENERATOR
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [4:0]   out_empty,
  output logic [2:0]   out_priority,
  output logic         out_bad,

  output logic         frame_done,     // pulse per frame handed on
  output logic         busy            // some frame is inside
);

  localparam int ENTRY_BITS = 256 + 8 + 1 + 1 + 8 + 8 + 1;

  // INPUT QUEUE
  // Two slots behind a registered ready, so the receive FIFO sees no path from the packer.
  logic [ENTRY_BITS-1:0] slot0;
  logic [ENTRY_BITS-1:0] slot1;
  logic [1:0]            slot_count;
  logic [1:0]            slot_count_next;
  logic                  ready_q;
  logic                  in_frame;         // a frame has started at the input and not ended
  logic                  cut_push;
  logic                  push;
  logic                  pop;
  logic [ENTRY_BITS-1:0] push_entry;
  logic                  slot0_from_slot1;
  logic                  slot0_from_input;
  logic                  slot1_from_input;
  logic [1:0]            slot_load;
  logic [1:0]            slot_clk;

  assign in_ready = ready_q;

  // A frame cut off by a reset of the receive side is closed here as bad
  assign cut_push = ready_q && !in_valid && !in_link_up && in_frame;
  assign push     = (in_valid && ready_q) || cut_push;

  always_comb begin
    if (cut_push)
      push_entry = {256'b0, 8'b0, 1'b0, 1'b1, 8'b0, EOF_A_CODE, 1'b1};
    else
      push_entry = {in_words, in_lanes, in_start, in_end, in_sof_code, in_eof_code, in_bad};
  end

  assign slot_count_next  = slot_count + 2'(push) - 2'(pop);
  assign slot0_from_slot1 = pop && (slot_count == 2'd2);
  assign slot0_from_input = push && ((slot_count == 2'd0) || (slot_count == 2'd1 && pop));
  assign slot1_from_input = push && ((slot_count == 2'd1 && !pop) || (slot_count == 2'd2 && pop));
  assign slot_load[0]     = slot0_from_slot1 || slot0_from_input;
  assign slot_load[1]     = slot1_from_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      ready_q    <= 1'b0;
      in_frame   <= 1'b0;
    end else begin
      slot_count <= slot_count_next;
      ready_q    <= (slot_count_next != 2'd2);
      if (push && push_entry[ENTRY_BITS-1-256-8-1])
        in_frame <= 1'b0;
      else if (push && push_entry[ENTRY_BITS-1-256-8])
        in_frame <= 1'b1;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (slot_load[s]),
      .test_enable (scan_en),
      .clk_out     (slot_clk[s])
    );
  end

  always_ff @(posedge slot_clk[0]) begin
    if (slot0_from_slot1)
      slot0 <= slot1;
    else
      slot0 <= push_entry;
  end

  always_ff @(posedge slot_clk[1])
    slot1 <= push_entry;

  // HEAD FIELDS
  logic [31:0] head_word [8];
  logic [7:0]  head_lanes;
  logic        head_start;
  logic        head_end;
  logic [7:0]  head_sof;
  logic [7:0]  head_eof;
  logic        head_bad;

  always_comb begin
    for (int i = 0; i < 8; i++)
      head_word[i] = slot0[ENTRY_BITS-1-32*i -: 32];
    {head_lanes, head_start, head_end, head_sof, head_eof, head_bad} = slot0[ENTRY_BITS-257:0];
  end

  // COMPACTION
  // Valid lanes are contiguous; move them to word 0 and put the EOF word right behind.
  logic [2:0]  lead;
  logic [3:0]  lane_count;
  logic [31:0] packed_word [9];

  always_comb begin
    lead = 3'd0;
    for (int i = 7; i >= 0; i--)
      if (head_lanes[7-i])
        lead = 3'(i);
    lane_count = '0;
    for (int i = 0; i < 8; i++)
      lane_count = lane_count + 4'(head_lanes[i]);
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      packed_word[i] = 32'b0;
      for (int j = 0; j < 8; j++)
        if (i < 8 && 4'(i) < lane_count && 32'(lead) + 32'(i) == 32'(j))
          packed_word[i] = head_word[j];
      if (head_end && 4'(i) == lane_count)
        packed_word[i] = {head_eof, 24'b0};
    end
  end

  // STAGE 1
  logic        s1_valid;
  logic [31:0] s1_word [9];
  logic [3:0]  s1_count;
  logic        s1_start;
  logic        s1_end;
  logic        s1_bad;
  logic [7:0]  s1_sof;
  logic        s1_take;
  logic        s1_load;
  logic        s1_clk;

  assign s1_load = (slot_count != 2'd0) && (!s1_valid || s1_take);
  assign pop     = s1_load;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else if (s1_load)
      s1_valid <= 1'b1;
    else if (s1_take)
      s1_valid <= 1'b0;
  end

  clock_gate u_s1_gate (
    .clk_in      (clk),
    .enable      (s1_load),
    .test_enable (scan_en),
    .clk_out     (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_word  <= packed_word;
    s1_count <= lane_count + 4'(head_end);
    s1_start <= head_start;
    s1_end   <= head_end;
    s1_bad   <= head_bad;
    s1_sof   <= head_sof;
  end

  // STAGE 2: PACKER
  // Words wait in the accumulator until a beat is full or the frame ends. A frame
  // always begins with an empty accumulator, so content starts on a beat boundary.
  logic [31:0] acc_word [8];
  logic [3:0]  acc_fill;
  logic        acc_tail;        // frame end seen, accumulator holds its last words
  logic        acc_first;       // frame's first beat not yet emitted
  logic        acc_bad;
  logic [7:0]  acc_sof;

  logic        o_valid;
  logic [31:0] o_word [8];
  logic [3:0]  o_count;
  logic        o_sop;
  logic        o_eop;
  logic        o_bad;
  logic [7:0]  o_sof;
  logic        o_take;
  logic        o_free;

  logic [31:0] joined [16];
  logic [4:0]  total;
  logic        emit;
  logic        emit_last;
  logic        keep_tail;
  logic        acc_load;
  logic        o_load;
  logic        first_now;
  logic [31:0] acc_next [8];
  logic [31:0] o_next [8];
  logic [3:0]  o_count_next;

  assign o_free  = !o_valid || o_take;
  assign s1_take = o_free && !acc_tail && s1_valid;
  assign total   = 5'(acc_fill) + 5'(s1_count);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      joined[i] = 32'b0;
      if (i < 8 && 4'(i) < acc_fill)
        joined[i] = acc_word[i];
      else
        for (int f = 0; f < 8; f++)
          if (4'(f) == acc_fill && i - f >= 0 && i - f < 9)
            joined[i] = s1_word[i-f];
    end
  end

  always_comb begin
    emit      = 1'b0;
    emit_last = 1'b0;
    keep_tail = 1'b0;
    if (acc_tail) begin
      emit      = o_free;
      emit_last = 1'b1;
    end else if (s1_take) begin
      if (s1_end && total <= 5'd8) begin
        emit      = 1'b1;
        emit_last = 1'b1;
      end else if (total >= 5'd8) begin
        emit      = 1'b1;
        keep_tail = s1_end;
      end
    end
  end

  assign first_now = (s1_take && s1_start) || acc_first;
  assign o_load    = emit;
  assign acc_load  = s1_take && !(emit && emit_last);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (acc_tail)
        o_next[i] = acc_word[i];
      else
        o_next[i] = joined[i];
      if (total >= 5'd8)
        acc_next[i] = joined[i+8];
      else
        acc_next[i] = joined[i];
    end
    if (acc_tail)
      o_count_next = acc_fill;
    else if (total >= 5'd8)
      o_count_next = 4'd8;
    else
      o_count_next = total[3:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_fill  <= '0;
      acc_tail  <= 1'b0;
      acc_first <= 1'b0;
      acc_bad   <= 1'b0;
      acc_sof   <= '0;
      o_valid   <= 1'b0;
      o_count   <= '0;
      o_sop     <= 1'b0;
      o_eop     <= 1'b0;
      o_bad     <= 1'b0;
      o_sof     <= '0;
    end else begin
      if (acc_tail && o_free) begin
        acc_fill <= '0;
        acc_tail <= 1'b0;
      end else if (s1_take) begin
        if (emit && emit_last)
          acc_fill <= '0;
        else if (total >= 5'd8)
          acc_fill <= 4'(total - 5'd8);
        else
          acc_fill <= total[3:0];
        acc_tail <= keep_tail;
        acc_bad  <= s1_bad;
        if (s1_start)
          acc_sof <= s1_sof;
      end

      if (emit)
        acc_first <= 1'b0;
      else if (s1_take && s1_start)
        acc_first <= 1'b1;

      if (o_load) begin
        o_valid <= 1'b1;
        o_count <= o_count_next;
        o_sop   <= first_now;
        o_eop   <= emit_last;
        o_bad   <= acc_tail ? acc_bad : s1_bad;
        o_sof   <= (s1_take && s1_start) ? s1_sof : acc_sof;
      end else if (o_take) begin
        o_valid <= 1'b0;
      end
    end
  end

  logic acc_clk;
  logic o_clk;

  clock_gate u_acc_gate (
    .clk_in      (clk),
    .enable      (acc_load),
    .test_enable (scan_en),
    .clk_out     (acc_clk)
  );

  clock_gate u_o_gate (
    .clk_in      (clk),
    .enable      (o_load),
    .test_enable (scan_en),
    .clk_out     (o_clk)
  );

  always_ff @(posedge acc_clk)
    acc_word <= acc_next;

  always_ff @(posedge o_clk)
    o_word <= o_next;

  // STAGE 3: HEADER
  // The header goes out ahead of the first content beat, whose word 1 carries the
  // CS_CTL priority and the S_ID.
  logic         h_valid;
  logic [255:0] h_data;
  logic         h_sop;
  logic         h_eop;
  logic [4:0]   h_empty;
  logic         h_bad;
  logic [2:0]   h_priority;
  logic         header_sent;
  logic         h_free;
  logic         send_header;
  logic         h_load;
  logic [255:0] header;
  logic [255:0] content;
  logic [2:0]   frame_priority;
  logic [23:0]  source_id;

  assign frame_priority = o_word[1][31:29];
  assign source_id      = o_word[1][23:0];
  assign h_free         = !h_valid || out_ready;
  assign send_header    = o_valid && o_sop && !header_sent;
  assign o_take         = h_free && o_valid && !send_header;
  assign h_load         = h_free && o_valid;

  assign header = {fcf_mac,
                   fc_map, source_id,
                   ETHERTYPE_VLAN, frame_priority, 1'b0, vlan_id,
                   ETHERTYPE_FCOE, 8'h00, 8'h00,
                   64'b0,
                   24'b0, o_sof};

  always_comb begin
    for (int i = 0; i < 8; i++)
      content[255-32*i -: 32] = o_word[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid     <= 1'b0;
      h_sop       <= 1'b0;
      h_eop       <= 1'b0;
      h_empty     <= '0;
      h_bad       <= 1'b0;
      h_priority  <= '0;
      header_sent <= 1'b0;
    end else if (h_free) begin
      h_valid <= o_valid;
      if (send_header) begin
        h_sop       <= 1'b1;
        h_eop       <= 1'b0;
        h_empty     <= '0;
        h_bad       <= 1'b0;
        h_priority  <= frame_priority;
        header_sent <= 1'b1;
      end else if (o_valid) begin
        h_sop   <= 1'b0;
        h_eop   <= o_eop;
        h_empty <= {3'(4'd8 - o_count), 2'b00};
        h_bad   <= o_bad && o_eop;
        if (o_sop)
          header_sent <= 1'b0;
      end
    end
  end

  logic h_clk;

  clock_gate u_h_gate (
    .clk_in      (clk),
    .enable      (h_load),
    .test_enable (scan_en),
    .clk_out     (h_clk)
  );

  always_ff @(posedge h_clk) begin
    if (send_header)
      h_data <= header;
    else
      h_data <= content;
  end

  assign out_valid    = h_valid;
  assign out_data     = h_data;
  assign out_sop      = h_sop;
  assign out_eop      = h_eop;
  assign out_empty    = h_empty;
  assign out_priority = h_priority;
  assign out_bad      = h_bad;

  assign frame_done = h_valid && out_ready && h_eop;
  assign busy       = in_frame || (slot_count != 2'd0) || s1_valid || (acc_fill != 4'd0)
                      || acc_tail || acc_first || o_valid || h_valid;

endmodule
