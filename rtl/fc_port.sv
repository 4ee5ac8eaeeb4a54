// One Fibre Channel port partition: receive, encapsulation, decapsulation and transmit.
module fc_port #(
  parameter int CDC_DEPTH = 8
) (
  // CLOCKS, RESETS AND SCAN
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fc_rx_clk,
  input  logic         fc_rx_rst_n,
  input  logic         fc_tx_clk,
  input  logic         fc_tx_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // FC RECEIVE (fc_rx_clk)
  input  logic [127:0] fc_rx_data,
  input  logic [3:0]   fc_rx_ctrl,
  input  logic         fc_rx_valid,

  // FC TRANSMIT (fc_tx_clk)
  output logic [127:0] fc_tx_data,
  output logic [3:0]   fc_tx_ctrl,

  // ENCAPSULATED FRAMES TO THE TOP (core_clk)
  output logic [255:0] enc_data,
  output logic         enc_valid,
  input  logic         enc_ready,
  output logic         enc_sop,
  output logic         enc_eop,
  output logic [4:0]   enc_empty,
  output logic [2:0]   enc_priority,
  output logic         enc_bad,
  output logic         enc_flush,      // level: drop this port's stored frames uncredited
  input  logic         enc_flushed,    // level: this port holds no cell and no flush is running

  // FRAMES FROM THE TOP FOR DECAPSULATION (core_clk)
  input  logic [255:0] dec_data,
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic         dec_sop,
  input  logic         dec_eop,
  input  logic [4:0]   dec_empty,

  // CREDIT AND ROUTING (core_clk)
  input  logic         credit_return,
  output logic [15:0]  port_id,        // domain and area for fabric ingress routing

  // CONFIGURATION (core_clk)
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ready,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_rvalid
);

endmodule
