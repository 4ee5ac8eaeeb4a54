// Four-port Fibre Channel to FCoE adapter with a shared frame buffer.
module fcoe_adapter (
  // CLOCKS, RESETS AND SCAN
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   fc_rx_clk,
  input  logic [3:0]   fc_rx_rst_n,
  input  logic [3:0]   fc_tx_clk,
  input  logic [3:0]   fc_tx_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,

  // FC PORT 0
  input  logic [127:0] fc0_rx_data,
  input  logic [3:0]   fc0_rx_ctrl,
  input  logic         fc0_rx_valid,
  output logic [127:0] fc0_tx_data,
  output logic [3:0]   fc0_tx_ctrl,

  // FC PORT 1
  input  logic [127:0] fc1_rx_data,
  input  logic [3:0]   fc1_rx_ctrl,
  input  logic         fc1_rx_valid,
  output logic [127:0] fc1_tx_data,
  output logic [3:0]   fc1_tx_ctrl,

  // FC PORT 2
  input  logic [127:0] fc2_rx_data,
  input  logic [3:0]   fc2_rx_ctrl,
  input  logic         fc2_rx_valid,
  output logic [127:0] fc2_tx_data,
  output logic [3:0]   fc2_tx_ctrl,

  // FC PORT 3
  input  logic [127:0] fc3_rx_data,
  input  logic [3:0]   fc3_rx_ctrl,
  input  logic         fc3_rx_valid,
  output logic [127:0] fc3_tx_data,
  output logic [3:0]   fc3_tx_ctrl,

  // FABRIC INGRESS
  input  logic [255:0] fabric_in_data,
  input  logic         fabric_in_valid,
  input  logic         fabric_in_sop,
  input  logic         fabric_in_eop,
  input  logic [4:0]   fabric_in_empty,
  output logic         fabric_in_ready,

  // FABRIC EGRESS
  output logic [255:0] fabric_out_data,
  output logic         fabric_out_valid,
  output logic         fabric_out_sop,
  output logic         fabric_out_eop,
  output logic [4:0]   fabric_out_empty,
  input  logic         fabric_out_ready
);

endmodule
