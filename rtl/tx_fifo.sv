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
  output logic         out_link_up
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

endmodule
