// Finds frames, their delimiters and R_RDYs in the received 128-bit words.
module rx_delineate
  import fcoe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // PINS
  input  logic [127:0] fc_rx_data,
  input  logic [3:0]   fc_rx_ctrl,
  input  logic         fc_rx_valid,

  // WORD RECORD
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [3:0]   old_lanes,      // content of the frame open at the start of the word
  output logic         old_end,        // that frame ends in this word
  output logic         old_bad,        // length or delimiter error
  output logic         old_check,      // its CRC decides whether it is good
  output logic [7:0]   old_eof_code,
  output logic         new_start,      // a frame starts here and goes on past the word
  output logic [3:0]   new_lanes,
  output logic         new_bad,
  output logic [7:0]   new_sof_code,

  // CRC BEAT
  output logic         crc_valid,
  output logic         crc_first,
  output logic         crc_last,
  output logic [3:0]   crc_lanes,

  output logic [2:0]   rrdy_add
);

  // Lane vectors hold lane 0, the first on the wire, in bit 3

  // INPUT FLOPS
  logic [127:0] data_q;
  logic [3:0]   ctrl_q;
  logic         valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= fc_rx_valid;
  end

  always_ff @(posedge clk) begin
    data_q <= fc_rx_data;
    ctrl_q <= fc_rx_ctrl;
  end

  // LANE DECODE
  logic [3:0] is_set;
  logic [3:0] is_sof;
  logic [3:0] is_sof_known;
  logic [3:0] is_eof;
  logic [3:0] is_rrdy;
  logic [7:0] sof_code [4];
  logic [7:0] eof_code [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [31:0] set;
      logic [7:0]  byte1;
      logic [7:0]  byte2;
      logic        k28_5;
      logic        repeated;
      logic        eof_disparity;
      logic        eof_ni;

      set           = data_q[127 - 32*i -: 32];
      byte1         = set[23:16];
      byte2         = set[15:8];
      k28_5         = ctrl_q[3-i] && set[31:24] == K28_5;
      repeated      = byte2 == set[7:0];
      eof_disparity = (byte1 == 8'h95 || byte1 == 8'hB5) && (byte2 == 8'hD5 || byte2 == 8'h75 || byte2 == 8'hF5);
      eof_ni        = (byte1 == 8'h8A || byte1 == 8'hAA) && byte2 == 8'hD5;

      is_set[3-i]       = ctrl_q[3-i];
      is_eof[3-i]       = k28_5 && repeated && (eof_disparity || eof_ni);
      is_sof_known[3-i] = ctrl_q[3-i] && (set == OS_SOF_F || set == OS_SOF_I2 || set == OS_SOF_N2 ||
                                          set == OS_SOF_I3 || set == OS_SOF_N3);
      is_sof[3-i]       = is_sof_known[3-i] || (k28_5 && byte1 == 8'hB5 && repeated && !is_eof[3-i]);
      is_rrdy[3-i]      = ctrl_q[3-i] && set == OS_R_RDY;

      // Unknown SOFs start a frame that is bad, so any code of the table serves
      case (set)
        OS_SOF_F:  sof_code[i] = SOF_F_CODE;
        OS_SOF_I2: sof_code[i] = SOF_I2_CODE;
        OS_SOF_N2: sof_code[i] = SOF_N2_CODE;
        OS_SOF_I3: sof_code[i] = SOF_I3_CODE;
        default:   sof_code[i] = SOF_N3_CODE;
      endcase

      if (eof_ni)
        eof_code[i] = EOF_NI_CODE;
      else if (byte2 == 8'hD5)
        eof_code[i] = EOF_N_CODE;
      else if (byte2 == 8'h75)
        eof_code[i] = EOF_T_CODE;
      else
        eof_code[i] = EOF_A_CODE;
    end
  end

  // WORD STRUCTURE
  // Content of the open frame runs up to the first ordered set of the word. A new frame
  // starts at the last SOF of the word, and only if no ordered set follows it.
  logic [2:0] first_set;        // 4 when the word holds none
  logic [2:0] last_sof;         // 4 when the word holds none
  logic [3:0] before_first;
  logic [3:0] after_last_sof;
  logic       sets_after_sof;

  always_comb begin
    first_set = 3'd4;
    for (int i = 3; i >= 0; i--)
      if (is_set[3-i])
        first_set = 3'(i);
    last_sof = 3'd4;
    for (int i = 0; i < 4; i++)
      if (is_sof[3-i])
        last_sof = 3'(i);
    before_first   = '0;
    after_last_sof = '0;
    sets_after_sof = 1'b0;
    for (int i = 0; i < 4; i++) begin
      before_first[3-i] = 3'(i) < first_set;
      if (last_sof != 3'd4 && 3'(i) > last_sof) begin
        after_last_sof[3-i] = 1'b1;
        sets_after_sof      = sets_after_sof || is_set[3-i];
      end
    end
  end

  // FRAME STATE
  logic       in_frame;
  logic [9:0] length;           // content words so far
  logic       crc_started;
  logic       frame_bad;

  logic [3:0] old_lanes_d;
  logic       old_end_d;
  logic       old_bad_d;
  logic       old_check_d;
  logic [7:0] old_eof_d;
  logic       new_start_d;
  logic [3:0] new_lanes_d;
  logic       new_bad_d;
  logic [9:0] total;
  logic       overlong;
  logic       ended_by_eof;
  logic       old_beat;
  logic       new_beat;

  function automatic logic [2:0] ones(input logic [3:0] lanes);
    return 3'(lanes[0]) + 3'(lanes[1]) + 3'(lanes[2]) + 3'(lanes[3]);
  endfunction

  always_comb begin
    old_lanes_d  = in_frame ? before_first : 4'b0;
    total        = length + 10'(ones(old_lanes_d));
    overlong     = in_frame && total > 10'(FC_MAX_CONTENT_WORDS);
    ended_by_eof = first_set != 3'd4 && is_eof[3 - first_set[1:0]];
    old_end_d    = in_frame && (first_set != 3'd4 || overlong);
    old_bad_d    = frame_bad || overlong || !ended_by_eof || total < 10'(FC_MIN_CONTENT_WORDS);
    old_check_d  = old_end_d && !old_bad_d;
    old_eof_d    = (ended_by_eof && !overlong) ? eof_code[first_set[1:0]] : EOF_A_CODE;
    new_start_d  = last_sof != 3'd4 && !sets_after_sof;
    new_lanes_d  = new_start_d ? after_last_sof : 4'b0;

    // The CRC takes one beat a word. When a frame ends in the word that starts the next,
    // the beat goes to the new frame and rx_crc finishes the old one from the CRC state.
    old_beat  = valid_q && in_frame && (old_lanes_d != '0 || old_end_d);
    new_beat  = valid_q && new_start_d && new_lanes_d != '0;
    new_bad_d = !is_sof_known[3 - last_sof[1:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame    <= 1'b0;
      length      <= '0;
      crc_started <= 1'b0;
      frame_bad   <= 1'b0;
    end else if (valid_q) begin
      if (new_start_d) begin
        in_frame    <= 1'b1;
        length      <= 10'(ones(new_lanes_d));
        crc_started <= new_beat;
        frame_bad   <= new_bad_d;
      end else if (old_end_d) begin
        in_frame    <= 1'b0;
      end else if (in_frame) begin
        length      <= total;
        crc_started <= crc_started || old_beat;
      end
    end
  end

  // RECORD AND CRC BEAT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      crc_valid  <= 1'b0;
      rrdy_add   <= '0;
    end else begin
      word_valid <= valid_q;
      crc_valid  <= old_beat || new_beat;
      rrdy_add   <= valid_q ? ones(is_rrdy) : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    word_data    <= data_q;
    old_lanes    <= old_lanes_d;
    old_end      <= old_end_d;
    old_bad      <= old_bad_d;
    old_check    <= old_check_d;
    old_eof_code <= old_eof_d;
    new_start    <= new_start_d;
    new_lanes    <= new_lanes_d;
    new_bad      <= new_bad_d;
    new_sof_code <= sof_code[last_sof[1:0]];
    if (old_beat && !new_beat) begin
      crc_first <= !crc_started;
      crc_last  <= old_end_d;
      crc_lanes <= old_lanes_d;
    end else begin
      crc_first <= 1'b1;
      crc_last  <= 1'b0;
      crc_lanes <= new_lanes_d;
    end
  end

endmodule
