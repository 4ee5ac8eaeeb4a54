// Packs received content words in pairs and carries them to the core clock.
module rx_fifo
  import fcoe_pkg::*;
#(
  parameter int DEPTH = 8
) (
  // WRITE SIDE (fc_rx_clk)
  input  logic         fc_rx_clk,
  input  logic         fc_rx_rst_n,
  input  logic         rx_scan_en,
  input  logic         in_valid,         // one received word with its frame markers
  input  logic [127:0] in_data,
  input  logic [3:0]   in_old_lanes,
  input  logic         in_old_end,
  input  logic         in_old_bad,
  input  logic         in_old_crc_error,
  input  logic [7:0]   in_old_eof_code,
  input  logic         in_new_start,
  input  logic [3:0]   in_new_lanes,
  input  logic         in_new_bad,
  input  logic [7:0]   in_new_sof_code,
  output logic         frame_seen,
  output logic         frame_dropped,
  output logic         link_up,

  // READ SIDE (core_clk)
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_scan_en,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_words,        // word a in [255:128], word b in [127:0]
  output logic [7:0]   out_lanes,        // word a lanes 0 to 3 in [7:4]
  output logic         out_start,
  output logic         out_end,
  output logic [7:0]   out_sof_code,
  output logic [7:0]   out_eof_code,
  output logic         out_bad,
  output logic         out_crc_error,    // with out_end: of the bad frames, the CRC errors
  output logic         out_length_error, // with out_end: the other bad frames
  output logic         out_link_up,
  input  logic         core_hold
);

  localparam int ENTRY_BITS = 256 + 8 + 1 + 1 + 8 + 8 + 1 + 1;

  // HOLD FROM THE CORE SIDE
  logic hold;

  sync_cell u_sync_hold (.clk(fc_rx_clk), .rst_n(1'b1), .d(core_hold), .q(hold));

  // FIFO
  logic                  wr_valid;
  logic                  wr_ready;
  logic [ENTRY_BITS-1:0] wr_entry;
  logic                  wr_link_up;
  logic [ENTRY_BITS-1:0] rd_entry;

  cdc_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (DEPTH)
  ) u_fifo (
    .wr_clk     (fc_rx_clk),
    .wr_rst_n   (fc_rx_rst_n),
    .wr_scan_en (rx_scan_en),
    .wr_valid   (wr_valid),
    .wr_data    (wr_entry),
    .wr_ready   (wr_ready),
    .wr_link_up (wr_link_up),
    .rd_clk     (core_clk),
    .rd_rst_n   (core_rst_n),
    .rd_scan_en (core_scan_en),
    .rd_valid   (out_valid),
    .rd_data    (rd_entry),
    .rd_ready   (out_ready),
    .rd_link_up (out_link_up)
  );

  logic rd_crc_error;

  assign link_up = wr_link_up;
  assign {out_words, out_lanes, out_start, out_end, out_sof_code, out_eof_code, out_bad, rd_crc_error} = rd_entry;
  assign out_crc_error    = rd_crc_error;
  assign out_length_error = out_bad && !rd_crc_error;

  // PACKER STATE
  // The open entry collects up to two content words of the accepted frame. It is written
  // only when the next content word arrives, because an EOF in lane 0 of the next word
  // makes it the last. The closed entry holds a frame's last entry for one write slot.
  logic                  accepted;       // the open frame goes into the FIFO
  logic [1:0]            open_count;
  logic [127:0]          open_word_a;
  logic [127:0]          open_word_b;
  logic [7:0]            open_lanes;
  logic                  open_start;     // the frame's first entry is not written yet
  logic [7:0]            frame_sof;
  logic                  frame_bad;
  logic                  closed_valid;
  logic [ENTRY_BITS-1:0] closed_entry;
  logic                  cut_pending;    // a frame cut by overflow owes its end entry
  logic                  cut_start;
  logic [7:0]            cut_sof;

  // WRITE SLOT
  logic                  content;
  logic                  ending;
  logic                  flush_needed;
  logic                  slot_free;
  logic                  flush;
  logic                  overflow;
  logic                  starting;
  logic                  drop;
  logic [ENTRY_BITS-1:0] flush_entry;
  logic [ENTRY_BITS-1:0] cut_entry;

  assign content      = in_valid && accepted && in_old_lanes != '0;
  assign ending       = in_valid && accepted && in_old_end;
  assign flush_needed = content && open_count == 2'd2;
  assign slot_free    = wr_ready && !closed_valid && !cut_pending;
  assign flush        = flush_needed && slot_free;
  assign overflow     = wr_link_up && ((flush_needed && !slot_free) || (ending && closed_valid && !wr_ready));
  assign starting     = in_valid && in_new_start;
  assign drop         = !wr_link_up || hold || cut_pending || overflow;

  // A frame cut short by overflow counts as a length error
  assign flush_entry = {open_word_a, open_word_b, open_lanes, open_start, 1'b0, frame_sof, EOF_A_CODE, 2'b00};
  assign cut_entry   = {256'b0, 8'b0, cut_start, 1'b1, cut_sof, EOF_A_CODE, 2'b10};

  assign wr_valid = closed_valid || cut_pending || flush_needed;

  always_comb begin
    if (closed_valid)
      wr_entry = closed_entry;
    else if (cut_pending)
      wr_entry = cut_entry;
    else
      wr_entry = flush_entry;
  end

  // CLOSING ENTRY
  // After a flush the last word starts an entry of its own, else it joins the open one.
  logic [ENTRY_BITS-1:0] closing;

  always_comb begin
    logic [127:0] word_a;
    logic [127:0] word_b;
    logic [7:0]   lanes;
    logic         start;

    word_a = open_word_a;
    word_b = open_word_b;
    lanes  = open_lanes;
    start  = open_start;
    if (content) begin
      case (open_count)
        2'd0: begin
          word_a = in_data;
          lanes  = {in_old_lanes, 4'b0};
        end
        2'd1: begin
          word_b = in_data;
          lanes  = {open_lanes[7:4], in_old_lanes};
        end
        default: begin
          word_a = in_data;
          word_b = '0;
          lanes  = {in_old_lanes, 4'b0};
          start  = 1'b0;
        end
      endcase
    end
    closing = {word_a, word_b, lanes, start, 1'b1, frame_sof, in_old_eof_code, frame_bad || in_old_bad,
               in_old_crc_error && !frame_bad};
  end

  // OPEN ENTRY LOADS
  logic load_a;
  logic load_b;
  logic load_closed;
  logic clk_a;
  logic clk_b;
  logic clk_closed;

  assign load_a      = (content && !ending && (open_count == 2'd0 || flush)) ||
                       (starting && !drop && in_new_lanes != '0);
  assign load_b      = content && !ending && open_count == 2'd1;
  assign load_closed = ending && !overflow;

  clock_gate u_gate_a (
    .clk_in      (fc_rx_clk),
    .enable      (load_a),
    .test_enable (rx_scan_en),
    .clk_out     (clk_a)
  );

  clock_gate u_gate_b (
    .clk_in      (fc_rx_clk),
    .enable      (load_b),
    .test_enable (rx_scan_en),
    .clk_out     (clk_b)
  );

  clock_gate u_gate_closed (
    .clk_in      (fc_rx_clk),
    .enable      (load_closed),
    .test_enable (rx_scan_en),
    .clk_out     (clk_closed)
  );

  always_ff @(posedge clk_a)
    open_word_a <= in_data;

  always_ff @(posedge clk_b)
    open_word_b <= in_data;

  always_ff @(posedge clk_closed)
    closed_entry <= closing;

  // PACKER CONTROL
  always_ff @(posedge fc_rx_clk) begin
    if (!fc_rx_rst_n || !wr_link_up) begin
      accepted     <= 1'b0;
      open_count   <= 2'd0;
      open_lanes   <= '0;
      open_start   <= 1'b0;
      frame_sof    <= '0;
      frame_bad    <= 1'b0;
      closed_valid <= 1'b0;
      cut_pending  <= 1'b0;
      cut_start    <= 1'b0;
      cut_sof      <= '0;
    end else begin
      if (closed_valid && wr_ready)
        closed_valid <= 1'b0;
      if (!closed_valid && cut_pending && wr_ready)
        cut_pending <= 1'b0;

      // frame in progress
      if (overflow) begin
        accepted    <= 1'b0;
        open_count  <= 2'd0;
        cut_pending <= 1'b1;
        cut_start   <= open_start;
        cut_sof     <= frame_sof;
      end else if (ending) begin
        accepted     <= 1'b0;
        open_count   <= 2'd0;
        closed_valid <= 1'b1;
      end else if (content) begin
        if (open_count == 2'd2) begin
          open_count <= 2'd1;
          open_lanes <= {in_old_lanes, 4'b0};
          open_start <= 1'b0;
        end else if (open_count == 2'd1) begin
          open_count <= 2'd2;
          open_lanes <= {open_lanes[7:4], in_old_lanes};
        end else begin
          open_count <= 2'd1;
          open_lanes <= {in_old_lanes, 4'b0};
        end
      end

      // new frame
      if (starting && !drop) begin
        accepted   <= 1'b1;
        open_count <= (in_new_lanes != '0) ? 2'd1 : 2'd0;
        open_lanes <= {in_new_lanes, 4'b0};
        open_start <= 1'b1;
        frame_sof  <= in_new_sof_code;
        frame_bad  <= in_new_bad;
      end
    end
  end

  // FRAME EVENTS
  always_ff @(posedge fc_rx_clk) begin
    if (!fc_rx_rst_n) begin
      frame_seen    <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      frame_seen    <= starting;
      frame_dropped <= starting && drop;
    end
  end

endmodule
