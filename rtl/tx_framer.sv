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

  // CREDIT
  input  logic         rrdy_due,
  output logic         rrdy_sent,
  input  logic         credit_ok,
  output logic         frame_started,

  // PINS
  output logic [127:0] fc_tx_data,
  output logic [3:0]   fc_tx_ctrl
);

  localparam logic [127:0] IDLE_WORD = {OS_IDLE, OS_IDLE, OS_IDLE, OS_IDLE};
  localparam logic [127:0] RRDY_WORD = {OS_R_RDY, OS_IDLE, OS_IDLE, OS_IDLE};

  logic         in_frame;
  logic         second_half;
  logic [127:0] entry_word;
  logic [3:0]   entry_ctrl;
  logic         entry_last_word;
  logic         start_frame;
  logic         send_entry;
  logic         send_rrdy;
  logic         rrdy_in_tail;
  logic         close_cut;
  logic         discard;
  logic [127:0] word_next;
  logic [3:0]   ctrl_next;

  assign entry_word      = second_half ? in_words[127:0] : in_words[255:128];
  assign entry_ctrl      = second_half ? in_ctrl[3:0]    : in_ctrl[7:4];
  assign entry_last_word = second_half || !in_second;

  // An R_RDY may wait for the end of a frame; it then takes lane 3 of the EOF
  // word if that lane is idle, or a word of its own before the next SOF.
  assign start_frame  = !in_frame && in_valid && in_start && credit_ok && !rrdy_due;
  assign send_entry   = (in_frame && in_valid) || start_frame;
  assign rrdy_in_tail = send_entry && in_end && entry_last_word && rrdy_due
                        && entry_ctrl[0] && (entry_word[31:0] == OS_IDLE);
  assign send_rrdy    = (!in_frame && !start_frame && rrdy_due) || rrdy_in_tail;
  assign close_cut    = in_frame && !in_valid && !in_link_up;
  assign discard      = !in_frame && in_valid && !in_start;

  assign in_ready      = (send_entry && entry_last_word) || discard;
  assign rrdy_sent     = send_rrdy;
  assign frame_started = start_frame;

  always_comb begin
    word_next = IDLE_WORD;
    ctrl_next = 4'b1111;
    if (send_entry) begin
      word_next = entry_word;
      ctrl_next = entry_ctrl;
      if (rrdy_in_tail)
        word_next[31:0] = OS_R_RDY;
    end else if (close_cut) begin
      // The core side went away inside a frame: end it as invalid
      word_next = {OS_EOF_NI, OS_IDLE, OS_IDLE, OS_IDLE};
    end else if (in_frame) begin
      // Underrun inside a frame: idles until the next entry
      word_next = IDLE_WORD;
    end else if (send_rrdy) begin
      word_next = RRDY_WORD;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame    <= 1'b0;
      second_half <= 1'b0;
      fc_tx_data  <= IDLE_WORD;
      fc_tx_ctrl  <= 4'b1111;
    end else begin
      fc_tx_data <= word_next;
      fc_tx_ctrl <= ctrl_next;

      if (send_entry) begin
        second_half <= !entry_last_word;
        if (in_end && entry_last_word)
          in_frame <= 1'b0;
        else
          in_frame <= 1'b1;
      end else if (close_cut) begin
        in_frame    <= 1'b0;
        second_half <= 1'b0;
      end
    end
  end

endmodule
