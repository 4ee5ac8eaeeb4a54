// Carries word pairs of transmit frames from core_clk to fc_tx_clk.
module tx_fifo #(
  parameter int DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fc_tx_clk,
  input  logic         fc_tx_rst_n,
  input  logic         scan_en,

  // WRITE SIDE (core_clk)
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_words,
  input  logic [7:0]   in_ctrl,
  input  logic         in_second,
  input  logic         in_start,
  input  logic         in_end,
  output logic         in_link_up,

  // READ SIDE (fc_tx_clk)
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_words,
  output logic [7:0]   out_ctrl,
  output logic         out_second,
  output logic         out_start,
  output logic         out_end,
  output logic         out_link_up,
  output logic [7:0]   out_permit_count,   // frames whose last entry is written, or that met a full FIFO
  output logic         out_permit_up
);

  localparam int WIDTH = 256 + 8 + 3;

  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] read_data;

  assign write_data = {in_words, in_ctrl, in_second, in_start, in_end};
  assign {out_words, out_ctrl, out_second, out_start, out_end} = read_data;

  cdc_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .wr_clk      (core_clk),
    .wr_rst_n    (core_rst_n),
    .wr_scan_en  (scan_en),
    .wr_valid    (in_valid),
    .wr_data     (write_data),
    .wr_ready    (in_ready),
    .wr_link_up  (in_link_up),
    .rd_clk      (fc_tx_clk),
    .rd_rst_n    (fc_tx_rst_n),
    .rd_scan_en  (scan_en),
    .rd_valid    (out_valid),
    .rd_data     (read_data),
    .rd_ready    (out_ready),
    .rd_link_up  (out_link_up)
  );

  // FRAME PERMITS
  // One count per frame, once its last entry is written or the FIFO fills under it,
  // so the reader can start a frame that will not run dry.
  logic write;
  logic frame_open;
  logic counted;
  logic full_stall;
  logic permit;

  assign write      = in_valid && in_ready;
  assign full_stall = in_valid && !in_ready && in_link_up && frame_open && !counted;
  assign permit     = (write && in_end && !counted) || full_stall;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !in_link_up) begin
      frame_open <= 1'b0;
      counted    <= 1'b0;
    end else begin
      if (write && in_end) begin
        frame_open <= 1'b0;
        counted    <= 1'b0;
      end else begin
        if (write && in_start)
          frame_open <= 1'b1;
        if (full_stall)
          counted <= 1'b1;
      end
    end
  end

  cdc_count #(
    .WIDTH (8)
  ) u_permit_count (
    .src_clk     (core_clk),
    .src_rst_n   (core_rst_n),
    .src_add     (3'(permit)),
    .src_link_up (),
    .dst_clk     (fc_tx_clk),
    .dst_rst_n   (fc_tx_rst_n),
    .dst_count   (out_permit_count),
    .dst_link_up (out_permit_up)
  );

endmodule
