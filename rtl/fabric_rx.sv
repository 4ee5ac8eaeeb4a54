// Fabric ingress: staging buffer, frame checks, parsing and dispatch.
module fabric_rx #(
  parameter int DEPTH = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_next_n,         // rst_n one cycle ahead
  input  logic              scan_en,

  // FABRIC INGRESS PINS
  input  logic [255:0]      fabric_in_data,
  input  logic              fabric_in_valid,
  input  logic              fabric_in_sop,
  input  logic              fabric_in_eop,
  input  logic [4:0]        fabric_in_empty,
  output logic              fabric_in_ready,

  // ROUTING, FROM THE PARTITIONS
  input  logic [3:0][15:0]  port_id,

  // DECAPSULATION BUFFER
  output logic [255:0]      ing_data,
  output logic              ing_valid,
  output logic              ing_sop,
  output logic              ing_eop,
  output logic [4:0]        ing_empty,
  output logic [1:0]        ing_port,
  output logic [2:0]        ing_priority,
  output logic              ing_bad,
  input  logic              ing_ready,

  // RECEIVED PFC, FIELDS VALID WITH THE PULSE
  output logic              pfc_valid,
  output logic [7:0]        pfc_class_enable,
  output logic [127:0]      pfc_times,          // class 0 in [127:112]

  // CONFIGURATION REQUEST, FIELDS VALID WITH THE PULSE
  output logic              request_valid,
  output logic [47:0]       request_source,
  output logic [15:0]       request_sequence,
  output logic [7:0]        request_opcode,
  output logic [7:0]        request_target,
  output logic [7:0]        request_address,
  output logic [31:0]       request_data,

  // COUNTER EVENTS
  output logic              count_frame,
  output logic              count_fcs_error,
  output logic              count_length_error,
  output logic              count_dropped
);

  import fcoe_pkg::*;

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int MAX_BEATS  = 69;

  localparam logic [1:0] KIND_OTHER  = 2'd0;
  localparam logic [1:0] KIND_FCOE   = 2'd1;
  localparam logic [1:0] KIND_PFC    = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;

  function automatic logic [7:0] beat_byte(input logic [255:0] beat, input int index);
    return beat[255 - 8 * index -: 8];
  endfunction

  function automatic logic [15:0] beat_half(input logic [255:0] beat, input int index);
    return beat[255 - 8 * index -: 16];
  endfunction

  // INPUT REGISTERS
  logic              pin_in_ready;       // drives fabric_in_ready
  logic              in_valid;
  logic              in_offered;         // ready was high when the beat was on the pins
  logic              in_sop;
  logic              in_eop;
  logic [4:0]        in_empty;
  logic [255:0]      in_data;
  logic              in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_offered <= 1'b0;
    end else begin
      in_valid   <= fabric_in_valid;
      in_offered <= pin_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_sop   <= fabric_in_sop;
    in_eop   <= fabric_in_eop;
    in_empty <= fabric_in_empty;
  end

  clock_gate u_in_gate (
    .clk_in      (clk),
    .enable      (pin_in_ready),
    .test_enable (scan_en),
    .clk_out     (in_clk)
  );

  always_ff @(posedge in_clk)
    in_data <= fabric_in_data;

  logic [3:0][15:0] port_id_q;

  always_ff @(posedge clk)
    port_id_q <= port_id;

  // FRAME TRACKING
  logic              accepted;
  logic              wr_in_frame;
  logic              wr_error;
  logic [6:0]        wr_beat;            // index of the next beat in the frame
  logic              wr_en;
  logic              wr_sop;
  logic              wr_eop;
  logic              wr_forced;
  logic [4:0]        wr_empty;
  logic [6:0]        beat_index;
  logic              frame_error;
  logic              head_tagged;        // classification of the frame being written
  logic [1:0]        head_kind;

  assign accepted    = in_valid && in_offered;
  assign wr_en       = accepted && (wr_in_frame || in_sop);
  assign wr_sop      = !wr_in_frame;
  assign beat_index  = wr_in_frame ? wr_beat : 7'd0;
  assign wr_forced   = wr_in_frame && !in_eop && (wr_beat == 7'(MAX_BEATS));
  assign wr_eop      = in_eop || wr_forced;
  assign wr_empty    = in_eop ? in_empty : 5'd0;
  assign frame_error = wr_in_frame && (wr_error || in_sop || wr_forced);

  // A frame over the longest length is closed by a forced end beat, and the rest of it,
  // having no start beat, is dropped like any stray beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_in_frame <= 1'b0;
      wr_error    <= 1'b0;
      wr_beat     <= '0;
    end else if (wr_en) begin
      if (wr_in_frame) begin
        wr_error <= frame_error;
        wr_beat  <= wr_beat + 7'd1;
        if (wr_eop)
          wr_in_frame <= 1'b0;
      end else begin
        wr_in_frame <= !in_eop;
        wr_error    <= 1'b0;
        wr_beat     <= 7'd1;
      end
    end
  end

  // LENGTH CHECK
  // Length is a multiple of 4 bytes, from 64 bytes to 2184 bytes (69 beats, empty 24 or more)
  logic length_ok;

  always_comb begin
    length_ok = !frame_error && (wr_empty[1:0] == 2'd0);
    if (beat_index == 7'd0)
      length_ok = 1'b0;
    if (beat_index == 7'd1 && wr_empty != 5'd0)
      length_ok = 1'b0;
    if (beat_index > 7'(MAX_BEATS - 1))
      length_ok = 1'b0;
    if (beat_index == 7'(MAX_BEATS - 1) && wr_empty < 5'd24)
      length_ok = 1'b0;
  end

  // FCS CHECK
  logic [7:0]  word_valid;
  logic        crc_valid;
  logic        crc_good;

  assign word_valid = wr_eop ? (8'hFF << wr_empty[4:2]) : 8'hFF;

  crc32_words #(
    .WORDS   (8),
    .LATENCY (2)
  ) u_crc (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (wr_en),
    .in_first      (wr_sop),
    .in_last       (wr_eop),
    .in_data       (in_data),
    .in_word_valid (word_valid),
    .out_valid     (crc_valid),
    .out_fcs       (),
    .out_good      (crc_good)
  );

  // EOF CODE
  // The EOF code sits 8 bytes before the end, so it can fall into the previous beat
  logic [55:0]  prev_tail;
  logic [311:0] tail_window;
  logic [4:0]   eof_index;
  logic [7:0]   eof_byte;
  logic [7:0]   eof_byte_q;
  logic         eof_ok_q;
  logic [1:0]   check_eop;
  logic [1:0]   check_length_ok;
  logic [6:0]   end_beat;
  logic [4:0]   end_empty;
  logic         end_fcoe;
  logic         end_tagged;
  logic [11:0]  end_length;
  logic         fcoe_length_ok;

  assign tail_window = {prev_tail, in_data};
  assign eof_index   = 5'd31 - wr_empty;
  assign eof_byte    = tail_window[311 - 8 * eof_index -: 8];

  logic tail_clk;

  clock_gate u_tail_gate (
    .clk_in      (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .clk_out     (tail_clk)
  );

  always_ff @(posedge tail_clk)
    prev_tail <= in_data[55:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_eop <= '0;
    end else begin
      check_eop <= {check_eop[0], wr_en && wr_eop};
    end
  end

  // FCoE content is 7 to 535 words: 64 to 2176 bytes untagged, 68 to 2180 tagged
  assign end_length     = {end_beat + 7'd1, 5'd0} - 12'(end_empty);
  assign fcoe_length_ok = !end_fcoe ||
                          (end_tagged ? (end_length >= 12'd68 && end_length <= 12'd2180)
                                      : (end_length >= 12'd64 && end_length <= 12'd2176));

  always_ff @(posedge clk) begin
    eof_byte_q         <= eof_byte;
    eof_ok_q           <= (eof_byte_q == EOF_N_CODE) || (eof_byte_q == EOF_T_CODE) ||
                          (eof_byte_q == EOF_NI_CODE) || (eof_byte_q == EOF_A_CODE);
    end_beat           <= beat_index;
    end_empty          <= wr_empty;
    end_fcoe           <= !wr_sop && head_kind == KIND_FCOE;
    end_tagged         <= head_tagged;
    check_length_ok[0] <= length_ok;
    check_length_ok[1] <= check_length_ok[0] && fcoe_length_ok;
  end

  // CLASSIFICATION AT BEAT 0
  logic        vlan_tagged;
  logic [15:0] ether_type;
  logic [1:0]  kind;
  logic [7:0]  sof_code;
  logic        sof_ok;
  logic [3:0]  match_untagged;
  logic [3:0]  match_tagged;

  assign vlan_tagged     = beat_half(in_data, 12) == ETHERTYPE_VLAN;
  assign ether_type = vlan_tagged ? beat_half(in_data, 16) : beat_half(in_data, 12);
  assign sof_code   = vlan_tagged ? beat_byte(in_data, 31) : beat_byte(in_data, 27);
  assign sof_ok     = (sof_code == SOF_F_CODE) || (sof_code == SOF_I2_CODE) ||
                      (sof_code == SOF_N2_CODE) || (sof_code == SOF_I3_CODE) ||
                      (sof_code == SOF_N3_CODE);

  always_comb begin
    kind = KIND_OTHER;
    if (ether_type == ETHERTYPE_FCOE)
      kind = KIND_FCOE;
    if (ether_type == ETHERTYPE_CONFIG)
      kind = KIND_CONFIG;
    if (ether_type == ETHERTYPE_PAUSE &&
        (vlan_tagged ? beat_half(in_data, 18) : beat_half(in_data, 14)) == PFC_OPCODE)
      kind = KIND_PFC;
  end

  // Untagged FCoE carries D_ID in beat 0 (bytes 29 and 30), tagged in beat 1 (bytes 1 and 2)
  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      match_untagged[n] = beat_half(in_data, 29) == port_id_q[n];
      match_tagged[n]   = beat_half(in_data, 1) == port_id_q[n];
    end
  end

  logic        head_sof_ok;
  logic [2:0]  head_pcp;
  logic [3:0]  head_match;

  always_ff @(posedge clk) begin
    if (wr_en && wr_sop) begin
      head_tagged <= vlan_tagged;
      head_kind   <= kind;
      head_sof_ok <= sof_ok;
      head_pcp    <= vlan_tagged ? in_data[255 - 8 * 14 -: 3] : 3'd0;
      head_match  <= match_untagged;
    end
  end

  // DECISION AT BEAT 1
  logic        desc_push;
  logic [3:0]  match;
  logic        decide_forward;
  logic [1:0]  decide_port;
  logic [7:0]  decide_entry;         // forward, kind, port, priority

  assign desc_push = wr_en && ((wr_sop && wr_eop) || (!wr_sop && beat_index == 7'd1));
  assign match     = head_tagged ? match_tagged : head_match;

  always_comb begin
    decide_port = 2'd0;
    for (int n = PORTS - 1; n >= 0; n--)
      if (match[n])
        decide_port = 2'(n);
  end

  assign decide_forward = !wr_sop && (head_kind == KIND_FCOE) && head_sof_ok && (match != 4'd0);
  assign decide_entry   = wr_sop ? {1'b0, KIND_OTHER, 2'd0, 3'd0} :
                                   {decide_forward, head_kind, decide_port, head_pcp};

  // BEAT STORE
  logic [255:0]          store_data  [DEPTH];
  logic                  store_sop   [DEPTH];
  logic                  store_eop   [DEPTH];
  logic [4:0]            store_empty [DEPTH];
  logic [DEPTH-1:0]      store_clk;
  logic [PTR_BITS-1:0]   wr_ptr;
  logic [PTR_BITS-1:0]   rd_ptr;
  logic [COUNT_BITS-1:0] fill;
  logic [COUNT_BITS-1:0] eligible;
  logic [1:0]            age;            // write pulses on their way to becoming eligible
  logic                  pop;

  for (genvar e = 0; e < DEPTH; e++) begin : g_store
    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (wr_en && wr_ptr == PTR_BITS'(e)),
      .test_enable (scan_en),
      .clk_out     (store_clk[e])
    );

    logic [6:0]   entry;
    logic [255:0] entry_data_n;   // complement, as stored

    // The data is stored as its complement, straight from the inverted output of in_data
    always_ff @(posedge store_clk[e]) begin
      entry        <= {wr_sop, wr_eop, wr_empty};
      entry_data_n <= ~in_data;
    end

    assign store_sop[e]   = entry[6];
    assign store_eop[e]   = entry[5];
    assign store_empty[e] = entry[4:0];
    assign store_data[e]  = ~entry_data_n;
  end

  // A beat becomes eligible three cycles after it was written, when the checks of an end beat
  // are known, so that a frame leaves without stalls that would cost it a bank slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr   <= '0;
      rd_ptr   <= '0;
      fill     <= '0;
      eligible <= '0;
      age      <= '0;
    end else begin
      if (wr_en)
        wr_ptr <= (wr_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : wr_ptr + 1'b1;
      if (pop)
        rd_ptr <= (rd_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : rd_ptr + 1'b1;
      fill     <= fill + COUNT_BITS'(wr_en) - COUNT_BITS'(pop);
      age      <= {age[0], wr_en};
      eligible <= eligible + COUNT_BITS'(age[1]) - COUNT_BITS'(pop);
    end
  end

  // Ingress is never held back for room, since pause and drops bound the traffic. A beat leaves
  // three cycles after it was written, or up to three cycles later to meet its bank slot, and
  // the wait shrinks while beats follow back to back, so the store holds at most six beats.
  // Ready is low exactly while rst_n is
  always_ff @(posedge clk)
    pin_in_ready <= rst_next_n;

  assign fabric_in_ready = pin_in_ready;

  // FRAME DESCRIPTORS AND CHECK RESULTS
  logic [DEPTH-1:0][7:0] desc_entry;            // packed: each entry has a clock of its own
  logic [PTR_BITS-1:0]   desc_wr_ptr;
  logic [PTR_BITS-1:0]   desc_rd_ptr;
  logic [2:0]            result_entry [DEPTH];    // length ok, FCS ok, EOF ok
  logic [PTR_BITS-1:0]   result_wr_ptr;
  logic [PTR_BITS-1:0]   result_rd_ptr;
  logic                  result_push;
  logic                  desc_pop;
  logic                  result_pop;
  logic [COUNT_BITS-1:0] desc_count;

  assign result_push = check_eop[1];

  for (genvar e = 0; e < DEPTH; e++) begin : g_desc
    logic desc_clk;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (desc_push && desc_wr_ptr == PTR_BITS'(e)),
      .test_enable (scan_en),
      .clk_out     (desc_clk)
    );

    always_ff @(posedge desc_clk)
      desc_entry[e] <= decide_entry;
  end

  always_ff @(posedge clk) begin
    if (result_push)
      result_entry[result_wr_ptr] <= {check_length_ok[1], crc_good, eof_ok_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_wr_ptr   <= '0;
      desc_rd_ptr   <= '0;
      result_wr_ptr <= '0;
      result_rd_ptr <= '0;
      desc_count    <= '0;
    end else begin
      desc_count <= desc_count + COUNT_BITS'(desc_push) - COUNT_BITS'(desc_pop);
      if (desc_push)
        desc_wr_ptr <= (desc_wr_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : desc_wr_ptr + 1'b1;
      if (desc_pop)
        desc_rd_ptr <= (desc_rd_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : desc_rd_ptr + 1'b1;
      if (result_push)
        result_wr_ptr <= (result_wr_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : result_wr_ptr + 1'b1;
      if (result_pop)
        result_rd_ptr <= (result_rd_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : result_rd_ptr + 1'b1;
    end
  end

  // READ SIDE
  // Beat k of a forwarded frame leaves in a cycle congruent to its first beat's plus k modulo 4,
  // which keeps it on the bank pair that the buffer's calendar gives it.
  logic        head_is_sop;
  logic        head_is_eop;
  logic [7:0]  head_desc;
  logic [2:0]  head_result;
  logic [1:0]  calendar;
  logic [1:0]  next_slot;
  logic        rd_forward;
  logic        forward_beat;

  assign head_is_sop  = store_sop[rd_ptr];
  assign head_is_eop  = store_eop[rd_ptr];
  assign head_desc    = desc_entry[desc_rd_ptr];
  assign head_result  = result_entry[result_rd_ptr];
  assign forward_beat = ing_ready && (head_is_sop ? head_desc[7] : rd_forward);
  assign pop          = (eligible != '0) &&
                        (head_is_sop ? (desc_count != '0) : (!rd_forward || calendar == next_slot));
  assign desc_pop     = pop && head_is_sop;
  assign result_pop   = pop && head_is_eop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calendar   <= '0;
      next_slot  <= '0;
      rd_forward <= 1'b0;
    end else begin
      calendar <= calendar + 2'd1;
      if (pop) begin
        next_slot  <= calendar + 2'd1;
        rd_forward <= forward_beat && !head_is_eop;
      end
    end
  end

  // OUTPUT TO THE BUFFER
  logic ing_clk;

  clock_gate u_ing_gate (
    .clk_in      (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .clk_out     (ing_clk)
  );

  always_ff @(posedge ing_clk) begin
    ing_data  <= store_data[rd_ptr];
    ing_sop   <= head_is_sop;
    ing_eop   <= head_is_eop;
    ing_empty <= store_empty[rd_ptr];
    ing_bad   <= head_is_eop && (head_result != 3'b111);
    if (head_is_sop) begin
      ing_port     <= head_desc[4:3];
      ing_priority <= head_desc[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ing_valid <= 1'b0;
    else
      ing_valid <= pop && forward_beat;
  end

  // POPPED BEAT TRACKING
  logic        popped;
  logic        popped_eop;
  logic        popped_forward;
  logic        popped_cut;             // meant for the buffer, which was in reset
  logic [1:0]  popped_beat;            // 0, 1, or 2 for any later beat
  logic [1:0]  frame_kind;
  logic        frame_meant;            // decided for the buffer at its first beat
  logic        frame_tagged;
  logic [2:0]  popped_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
    end else begin
      popped <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      popped_eop     <= head_is_eop;
      popped_forward <= forward_beat;
      popped_cut     <= (head_is_sop ? head_desc[7] : frame_meant) && !forward_beat;
      popped_result  <= head_result;
      if (head_is_sop) begin
        popped_beat  <= 2'd0;
        frame_kind   <= head_desc[6:5];
        frame_meant  <= head_desc[7];
      end else if (popped_beat != 2'd2) begin
        popped_beat  <= popped_beat + 2'd1;
      end
    end
    if (popped && popped_beat == 2'd0)
      frame_tagged <= beat_half(ing_data, 12) == ETHERTYPE_VLAN;
  end

  // PFC AND CONFIGURATION FIELDS
  logic extract_first;
  logic extract_second;
  logic beat_tagged;
  logic pfc_head_clk;
  logic pfc_middle_clk;
  logic pfc_tail_clk;
  logic request_clk;

  // The fields are held as their complement, loaded from the inverted outputs of ing_data, and
  // leave as true values straight from the inverted outputs of their own flops
  logic [7:0]   pfc_class_enable_n;
  logic [127:0] pfc_times_n;
  logic [47:0]  request_source_n;
  logic [15:0]  request_sequence_n;
  logic [7:0]   request_opcode_n;
  logic [7:0]   request_target_n;
  logic [7:0]   request_address_n;
  logic [31:0]  request_data_n;

  assign extract_first  = popped && popped_beat == 2'd0;
  assign extract_second = popped && popped_beat == 2'd1;
  assign beat_tagged    = extract_first ? (beat_half(ing_data, 12) == ETHERTYPE_VLAN) : frame_tagged;

  // Times 0 to 1 come from the first beat when untagged, from the second when tagged
  clock_gate u_pfc_head_gate (
    .clk_in      (clk),
    .enable      (extract_first && frame_kind == KIND_PFC),
    .test_enable (scan_en),
    .clk_out     (pfc_head_clk)
  );

  clock_gate u_pfc_middle_gate (
    .clk_in      (clk),
    .enable      (frame_kind == KIND_PFC && ((extract_first && !beat_tagged) ||
                                             (extract_second && frame_tagged))),
    .test_enable (scan_en),
    .clk_out     (pfc_middle_clk)
  );

  clock_gate u_pfc_tail_gate (
    .clk_in      (clk),
    .enable      (extract_second && frame_kind == KIND_PFC),
    .test_enable (scan_en),
    .clk_out     (pfc_tail_clk)
  );

  always_ff @(posedge pfc_head_clk) begin
    if (beat_tagged) begin
      pfc_class_enable_n  <= ~beat_byte(ing_data, 21);
      pfc_times_n[127:48] <= ~ing_data[255 - 8 * 22 -: 80];
    end else begin
      pfc_class_enable_n  <= ~beat_byte(ing_data, 17);
      pfc_times_n[127:48] <= ~ing_data[255 - 8 * 18 -: 80];
    end
  end

  always_ff @(posedge pfc_middle_clk) begin
    if (extract_first)
      pfc_times_n[47:16] <= ~ing_data[255 - 8 * 28 -: 32];
    else
      pfc_times_n[47:16] <= ~ing_data[255 -: 32];
  end

  always_ff @(posedge pfc_tail_clk) begin
    if (frame_tagged)
      pfc_times_n[15:0] <= ~ing_data[255 - 8 * 4 -: 16];
    else
      pfc_times_n[15:0] <= ~ing_data[255 -: 16];
  end

  assign pfc_class_enable = ~pfc_class_enable_n;
  assign pfc_times        = ~pfc_times_n;

  clock_gate u_request_gate (
    .clk_in      (clk),
    .enable      (extract_first && frame_kind == KIND_CONFIG),
    .test_enable (scan_en),
    .clk_out     (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_source_n <= ~ing_data[255 - 8 * 6 -: 48];
    if (beat_tagged) begin
      request_sequence_n <= ~beat_half(ing_data, 18);
      request_opcode_n   <= ~beat_byte(ing_data, 20);
      request_target_n   <= ~beat_byte(ing_data, 21);
      request_address_n  <= ~beat_byte(ing_data, 22);
      request_data_n     <= ~ing_data[255 - 8 * 23 -: 32];
    end else begin
      request_sequence_n <= ~beat_half(ing_data, 14);
      request_opcode_n   <= ~beat_byte(ing_data, 16);
      request_target_n   <= ~beat_byte(ing_data, 17);
      request_address_n  <= ~beat_byte(ing_data, 18);
      request_data_n     <= ~ing_data[255 - 8 * 19 -: 32];
    end
  end

  assign request_source   = ~request_source_n;
  assign request_sequence = ~request_sequence_n;
  assign request_opcode   = ~request_opcode_n;
  assign request_target   = ~request_target_n;
  assign request_address  = ~request_address_n;
  assign request_data     = ~request_data_n;

  // ACTIONS AND COUNTS AT THE END OF A FRAME
  logic frame_end;
  logic frame_good;
  logic frame_used;

  assign frame_end  = popped && popped_eop;
  assign frame_good = popped_result[2] && popped_result[1];
  assign frame_used = (frame_kind == KIND_PFC) || (frame_kind == KIND_CONFIG) || popped_cut ||
                      (frame_kind == KIND_FCOE && popped_forward && popped_result[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pfc_valid          <= 1'b0;
      request_valid      <= 1'b0;
      count_frame        <= 1'b0;
      count_fcs_error    <= 1'b0;
      count_length_error <= 1'b0;
      count_dropped      <= 1'b0;
    end else begin
      pfc_valid          <= frame_end && frame_good && frame_kind == KIND_PFC;
      request_valid      <= frame_end && frame_good && frame_kind == KIND_CONFIG;
      count_frame        <= frame_end;
      count_fcs_error    <= frame_end && popped_result[2] && !popped_result[1];
      count_length_error <= frame_end && !popped_result[2];
      count_dropped      <= frame_end && frame_good && !frame_used;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wr_en && fill == COUNT_BITS'(DEPTH)) || pop)
        else $error("fabric_rx: beat store overflow");
      assert (!(desc_push && desc_count == COUNT_BITS'(DEPTH)) || desc_pop)
        else $error("fabric_rx: descriptor overflow");
      assert (crc_valid == check_eop[1])
        else $error("fabric_rx: FCS result out of step with the frame end");
    end
  end

endmodule
