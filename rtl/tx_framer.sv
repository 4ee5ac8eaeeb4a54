// Sends frames, R_RDY and idles on the FC transmit link, one word a cycle.
module tx_framer
  import fcoe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // TRANSMIT FIFO READ SIDE
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_words,
  input  logic [7:0]   in_ctrl,
  input  logic         in_second,
  input  logic         in_start,
  input  logic         in_end,
  input  logic         in_link_up,

  // FRAMES WHOLLY STORED, OR CUT SHORT BY A FULL FIFO, COUNTED ON THE CORE SIDE
  input  logic [7:0]   permit_count,
  input  logic         permit_up,

  // CREDIT
  input  logic [2:0]   rrdy_due,
  output logic [2:0]   rrdy_sent,
  input  logic         credit_ok,
  output logic         frame_started,

  // PINS
  output logic [127:0] fc_tx_data,
  output logic [3:0]   fc_tx_ctrl
);

  localparam logic [127:0] IDLE_WORD = {OS_IDLE, OS_IDLE, OS_IDLE, OS_IDLE};
  localparam int           MIN_GAP   = 6;

  // PERMITS
  // A frame starts only when its last entry is in the FIFO or the FIFO is full, so
  // it never runs dry inside the frame. A permit counts in the cycle it arrives.
  logic [7:0] permit_last;
  logic [7:0] permit_delta;
  logic [7:0] permits;

  assign permit_delta = permit_up ? permit_count - permit_last : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      permit_last <= '0;
      permits     <= '0;
    end else begin
      permit_last <= permit_up ? permit_count : 8'd0;
      if (!permit_up)
        permits <= '0;
      else
        permits <= permits + permit_delta - 8'(frame_started);
    end
  end

  // WORD CHOICE
  logic         in_frame;
  logic         second_half;
  logic [3:0]   gap;              // ordered sets since the last EOF, saturating
  logic [127:0] entry_word;
  logic [3:0]   entry_ctrl;
  logic         entry_last_word;
  logic         frame_last_word;
  logic [2:0]   trailing;         // ordered sets after the EOF in its word
  logic         start_frame;
  logic         send_entry;
  logic         close_cut;
  logic         discard;
  logic [127:0] word_next;
  logic [3:0]   ctrl_next;
  logic [2:0]   rrdy_count;
  logic [3:0]   gap_next;

  assign entry_word      = second_half ? in_words[127:0] : in_words[255:128];
  assign entry_ctrl      = second_half ? in_ctrl[3:0]    : in_ctrl[7:4];
  assign entry_last_word = second_half || !in_second;
  assign frame_last_word = in_end && entry_last_word;
  assign trailing        = 3'(entry_ctrl[0]) + 3'(entry_ctrl[1]) + 3'(entry_ctrl[2]) + 3'(entry_ctrl[3]) - 3'd1;

  // Due R_RDYs go first in a gap; the SOF waits for six ordered sets after the EOF
  assign start_frame = !in_frame && in_valid && in_start && (permits != 8'd0 || permit_delta != 8'd0) && credit_ok
                       && rrdy_due == 3'd0 && gap >= 4'(MIN_GAP);
  assign send_entry  = (in_frame && in_valid) || start_frame;
  assign close_cut   = in_frame && !in_valid && !in_link_up;
  assign discard     = !in_frame && in_valid && !in_start;

  assign in_ready      = (send_entry && entry_last_word) || discard;
  assign frame_started = start_frame;

  always_comb begin
    word_next  = IDLE_WORD;
    ctrl_next  = 4'b1111;
    rrdy_count = 3'd0;
    gap_next   = gap;
    if (send_entry) begin
      word_next = entry_word;
      ctrl_next = entry_ctrl;
      if (frame_last_word) begin
        gap_next = 4'(trailing);
        for (int lane = 0; lane < 4; lane++)
          if (3'(lane) >= 3'd4 - trailing && rrdy_count < rrdy_due) begin
            word_next[127-32*lane -: 32] = OS_R_RDY;
            rrdy_count = rrdy_count + 3'd1;
          end
      end
    end else if (close_cut) begin
      // The core side went away inside a frame: end it as invalid
      word_next = {OS_EOF_NI, OS_IDLE, OS_IDLE, OS_IDLE};
      gap_next  = 4'd3;
    end else if (!in_frame) begin
      for (int lane = 0; lane < 4; lane++)
        if (rrdy_count < rrdy_due) begin
          word_next[127-32*lane -: 32] = OS_R_RDY;
          rrdy_count = rrdy_count + 3'd1;
        end
      gap_next = (gap > 4'(MIN_GAP)) ? gap : gap + 4'd4;
    end
  end

  assign rrdy_sent = rrdy_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame    <= 1'b0;
      second_half <= 1'b0;
      gap         <= 4'(MIN_GAP);
      fc_tx_data  <= IDLE_WORD;
      fc_tx_ctrl  <= 4'b1111;
    end else begin
      fc_tx_data <= word_next;
      fc_tx_ctrl <= ctrl_next;
      gap        <= gap_next;

      if (send_entry) begin
        second_half <= !entry_last_word;
        in_frame    <= !frame_last_word;
      end else if (close_cut) begin
        in_frame    <= 1'b0;
        second_half <= 1'b0;
      end
    end
  end

  // A frame is only started with its end in reach, so it must never run dry
  always_ff @(posedge clk) begin
    if (rst_n && in_frame && in_link_up)
      assert (in_valid)
        else $error("tx_framer: transmit FIFO ran dry inside a frame");
  end

endmodule
