// Strips the FCoE headers and rebuilds the FC frame as word pairs for transmission.
module decap
  import fcoe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CHECKED BEATS
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [4:0]   in_empty,
  input  logic         in_good,

  // TRANSMIT FIFO WRITE SIDE
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_words,      // word a in [255:128], word b in [127:0]
  output logic [7:0]   out_ctrl,       // [7:4] word a lanes 0..3, [3:0] word b
  output logic         out_second,     // word b is part of the frame
  output logic         out_start,
  output logic         out_end,
  input  logic         link_up,        // transmit side of the FIFO is up

  output logic         frame_sent,     // pulse per frame written
  output logic         fcs_error       // pulse per frame closed with EOFni
);

  // ORDERED SET CODES
  function automatic logic [31:0] sof_set(input logic [7:0] code);
    case (code)
      SOF_F_CODE:  sof_set = OS_SOF_F;
      SOF_I2_CODE: sof_set = OS_SOF_I2;
      SOF_N2_CODE: sof_set = OS_SOF_N2;
      SOF_I3_CODE: sof_set = OS_SOF_I3;
      default:     sof_set = OS_SOF_N3;
    endcase
  endfunction

  function automatic logic [31:0] eof_set(input logic [7:0] code, input logic good);
    if (!good)
      eof_set = OS_EOF_NI;
    else
      case (code)
        EOF_N_CODE:  eof_set = OS_EOF_N;
        EOF_T_CODE:  eof_set = OS_EOF_T;
        EOF_NI_CODE: eof_set = OS_EOF_NI;
        default:     eof_set = OS_EOF_A;
      endcase
  endfunction

  // INPUT WORDS
  logic [31:0] beat_word [8];
  logic        vlan_tagged;
  logic [3:0]  beat_count;

  always_comb begin
    for (int i = 0; i < 8; i++)
      beat_word[i] = in_data[255-32*i -: 32];
  end

  assign vlan_tagged     = (in_data[159:144] == ETHERTYPE_VLAN);
  assign beat_count = 4'd8 - 4'(in_empty[4:2]);

  // STATE
  // The stash holds the words of the previous beat that belong to the next entry:
  // one for a vlan_tagged frame (content from byte 32), two for an untagged one (byte 28).
  logic [31:0] stash [2];
  logic        stash_ctrl;       // stash word 0 is the SOF
  logic        stash_two;
  logic        dropping;
  logic        in_frame;
  logic        first_entry;
  logic        tail_pending;
  logic [31:0] tail_set;

  logic        o_valid;
  logic        o_free;
  logic        take;

  assign o_free   = !o_valid || out_ready;
  assign in_ready = o_free && !tail_pending;
  assign take     = in_valid && in_ready;

  // STREAM OF THE ENTRY
  // Position j of the stream is stash word j, then the beat's words.
  logic [31:0] stream [10];
  logic [3:0]  stream_count;
  logic [3:0]  eof_position;
  logic [31:0] eof_word;
  logic [31:0] eof_os;
  logic [31:0] lane_word [8];
  logic [7:0]  lane_ctrl;
  logic        make_tail;
  logic        entry_second;

  always_comb begin
    for (int j = 0; j < 10; j++)
      stream[j] = 32'b0;
    if (stash_two) begin
      stream[0] = stash[0];
      stream[1] = stash[1];
      for (int i = 0; i < 8; i++)
        stream[i+2] = beat_word[i];
    end else begin
      stream[0] = stash[0];
      for (int i = 0; i < 8; i++)
        stream[i+1] = beat_word[i];
    end
    stream_count = (stash_two ? 4'd2 : 4'd1) + (in_eop ? beat_count : 4'd8);
    eof_position = stream_count - 4'd2;
    eof_word     = 32'b0;
    for (int j = 0; j < 9; j++)
      if (4'(j) == eof_position)
        eof_word = stream[j];
    eof_os = eof_set(eof_word[31:24], in_good);
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lane_word[j]    = stream[j];
      lane_ctrl[7-j]  = (j == 0) && stash_ctrl;
      if (in_eop && 4'(j) == eof_position) begin
        lane_word[j]   = eof_os;
        lane_ctrl[7-j] = 1'b1;
      end else if (in_eop && 4'(j) > eof_position) begin
        lane_word[j]   = OS_IDLE;
        lane_ctrl[7-j] = 1'b1;
      end
    end
    make_tail    = in_eop && (eof_position == 4'd8);
    entry_second = !in_eop || (eof_position >= 4'd4);
  end

  // OUTPUT ENTRY
  logic         write_entry;
  logic         write_tail;
  logic         o_load;
  logic [255:0] o_words;
  logic [7:0]   o_ctrl;
  logic         o_second;
  logic         o_start;
  logic         o_end;

  assign write_entry = take && !in_sop && !dropping;
  assign write_tail  = tail_pending && o_free;
  assign o_load      = write_entry || write_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_valid      <= 1'b0;
      o_ctrl       <= '0;
      o_second     <= 1'b0;
      o_start      <= 1'b0;
      o_end        <= 1'b0;
      stash_ctrl   <= 1'b0;
      stash_two    <= 1'b0;
      dropping     <= 1'b0;
      in_frame     <= 1'b0;
      first_entry  <= 1'b0;
      tail_pending <= 1'b0;
    end else begin
      if (o_load)
        o_valid <= 1'b1;
      else if (out_ready)
        o_valid <= 1'b0;

      if (take && in_sop)
        in_frame <= !in_eop;
      else if (take && in_eop)
        in_frame <= 1'b0;

      if (write_tail) begin
        o_ctrl       <= 8'hF0;
        o_second     <= 1'b0;
        o_start      <= 1'b0;
        o_end        <= 1'b1;
        tail_pending <= 1'b0;
      end else if (write_entry) begin
        o_ctrl       <= lane_ctrl;
        o_second     <= entry_second;
        o_start      <= first_entry;
        o_end        <= in_eop && !make_tail;
        tail_pending <= make_tail;
      end

      if (take && in_sop) begin
        stash_ctrl  <= 1'b1;
        stash_two   <= !vlan_tagged;
        dropping    <= !link_up || in_eop;
        first_entry <= 1'b1;
      end else if (take) begin
        stash_ctrl  <= 1'b0;
        first_entry <= 1'b0;
      end

      // The transmit side went down: its FIFO was cleared, so the rest of the
      // frame is dropped rather than sent without a head.
      if (!link_up) begin
        o_valid      <= 1'b0;
        tail_pending <= 1'b0;
        if (in_frame && !(take && in_sop))
          dropping <= 1'b1;
      end
    end
  end

  logic stash_load;
  logic stash_clk;
  logic out_clk;

  assign stash_load = take;

  clock_gate u_stash_gate (
    .clk_in      (clk),
    .enable      (stash_load),
    .test_enable (scan_en),
    .clk_out     (stash_clk)
  );

  always_ff @(posedge stash_clk) begin
    if (in_sop) begin
      stash[0] <= sof_set(vlan_tagged ? beat_word[7][7:0] : beat_word[6][7:0]);
      stash[1] <= beat_word[7];
    end else if (stash_two) begin
      stash[0] <= beat_word[6];
      stash[1] <= beat_word[7];
    end else begin
      stash[0] <= beat_word[7];
    end
    if (in_eop)
      tail_set <= eof_set(beat_word[6][31:24], in_good);
  end

  clock_gate u_out_gate (
    .clk_in      (clk),
    .enable      (o_load),
    .test_enable (scan_en),
    .clk_out     (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (write_tail) begin
      o_words <= {tail_set, OS_IDLE, OS_IDLE, OS_IDLE, 128'b0};
    end else begin
      for (int j = 0; j < 8; j++)
        o_words[255-32*j -: 32] <= lane_word[j];
    end
  end

  assign out_valid  = o_valid;
  assign out_words  = o_words;
  assign out_ctrl   = o_ctrl;
  assign out_second = o_second;
  assign out_start  = o_start;
  assign out_end    = o_end;

  assign frame_sent = out_valid && out_ready && o_end;
  assign fcs_error  = take && in_eop && !in_sop && !dropping && !in_good;

endmodule
