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

  // CLOCK AND RESET
  logic core_root;
  logic sync_rst_n;
  logic rst_n;

  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_root)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_root),
    .raw_rst_n (core_rst_n),
    .rst_n     (sync_rst_n)
  );

  // The logic's reset follows the synchronizer by one register, so that fabric_in_ready,
  // loaded from the synchronizer itself, is low from the first cycle of reset.
  always_ff @(posedge core_root)
    rst_n <= sync_rst_n;

  // The top's own chains are stitched after placement
  assign scan_out[7:0] = '0;

  // PARTITION STREAMS
  logic [3:0][255:0] enc_data;
  logic [3:0]        enc_valid;
  logic [3:0]        enc_ready;
  logic [3:0]        enc_sop;
  logic [3:0]        enc_eop;
  logic [3:0][4:0]   enc_empty;
  logic [3:0][2:0]   enc_priority;
  logic [3:0]        enc_bad;
  logic [3:0]        enc_flush;
  logic [3:0]        enc_flushed;
  logic [3:0]        enc_slot_sync;
  logic [3:0]        credit_return;
  logic [3:0][255:0] dec_data;
  logic [3:0]        dec_valid;
  logic [3:0]        dec_ready;
  logic [3:0]        dec_sop;
  logic [3:0]        dec_eop;
  logic [3:0][4:0]   dec_empty;
  logic [3:0][15:0]  port_id;
  logic [3:0]        cfg_valid;
  logic [3:0]        cfg_write;
  logic [3:0][7:0]   cfg_addr;
  logic [3:0][31:0]  cfg_wdata;
  logic [3:0]        cfg_ready;
  logic [3:0][31:0]  cfg_rdata;
  logic [3:0]        cfg_rvalid;

  // PORT PARTITIONS
  fc_port u_port0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fc_rx_clk     (fc_rx_clk[0]),
    .fc_rx_rst_n   (fc_rx_rst_n[0]),
    .fc_tx_clk     (fc_tx_clk[0]),
    .fc_tx_rst_n   (fc_tx_rst_n[0]),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8 +: 8]),
    .scan_out      (scan_out[8 +: 8]),
    .fc_rx_data    (fc0_rx_data),
    .fc_rx_ctrl    (fc0_rx_ctrl),
    .fc_rx_valid   (fc0_rx_valid),
    .fc_tx_data    (fc0_tx_data),
    .fc_tx_ctrl    (fc0_tx_ctrl),
    .enc_data      (enc_data[0]),
    .enc_valid     (enc_valid[0]),
    .enc_ready     (enc_ready[0]),
    .enc_sop       (enc_sop[0]),
    .enc_eop       (enc_eop[0]),
    .enc_empty     (enc_empty[0]),
    .enc_priority  (enc_priority[0]),
    .enc_bad       (enc_bad[0]),
    .enc_flush     (enc_flush[0]),
    .enc_flushed   (enc_flushed[0]),
    .enc_slot_sync (enc_slot_sync[0]),
    .dec_data      (dec_data[0]),
    .dec_valid     (dec_valid[0]),
    .dec_ready     (dec_ready[0]),
    .dec_sop       (dec_sop[0]),
    .dec_eop       (dec_eop[0]),
    .dec_empty     (dec_empty[0]),
    .credit_return (credit_return[0]),
    .port_id       (port_id[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .cfg_ready     (cfg_ready[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .cfg_rvalid    (cfg_rvalid[0])
  );

  fc_port u_port1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fc_rx_clk     (fc_rx_clk[1]),
    .fc_rx_rst_n   (fc_rx_rst_n[1]),
    .fc_tx_clk     (fc_tx_clk[1]),
    .fc_tx_rst_n   (fc_tx_rst_n[1]),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[16 +: 8]),
    .scan_out      (scan_out[16 +: 8]),
    .fc_rx_data    (fc1_rx_data),
    .fc_rx_ctrl    (fc1_rx_ctrl),
    .fc_rx_valid   (fc1_rx_valid),
    .fc_tx_data    (fc1_tx_data),
    .fc_tx_ctrl    (fc1_tx_ctrl),
    .enc_data      (enc_data[1]),
    .enc_valid     (enc_valid[1]),
    .enc_ready     (enc_ready[1]),
    .enc_sop       (enc_sop[1]),
    .enc_eop       (enc_eop[1]),
    .enc_empty     (enc_empty[1]),
    .enc_priority  (enc_priority[1]),
    .enc_bad       (enc_bad[1]),
    .enc_flush     (enc_flush[1]),
    .enc_flushed   (enc_flushed[1]),
    .enc_slot_sync (enc_slot_sync[1]),
    .dec_data      (dec_data[1]),
    .dec_valid     (dec_valid[1]),
    .dec_ready     (dec_ready[1]),
    .dec_sop       (dec_sop[1]),
    .dec_eop       (dec_eop[1]),
    .dec_empty     (dec_empty[1]),
    .credit_return (credit_return[1]),
    .port_id       (port_id[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .cfg_ready     (cfg_ready[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .cfg_rvalid    (cfg_rvalid[1])
  );

  fc_port u_port2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fc_rx_clk     (fc_rx_clk[2]),
    .fc_rx_rst_n   (fc_rx_rst_n[2]),
    .fc_tx_clk     (fc_tx_clk[2]),
    .fc_tx_rst_n   (fc_tx_rst_n[2]),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[24 +: 8]),
    .scan_out      (scan_out[24 +: 8]),
    .fc_rx_data    (fc2_rx_data),
    .fc_rx_ctrl    (fc2_rx_ctrl),
    .fc_rx_valid   (fc2_rx_valid),
    .fc_tx_data    (fc2_tx_data),
    .fc_tx_ctrl    (fc2_tx_ctrl),
    .enc_data      (enc_data[2]),
    .enc_valid     (enc_valid[2]),
    .enc_ready     (enc_ready[2]),
    .enc_sop       (enc_sop[2]),
    .enc_eop       (enc_eop[2]),
    .enc_empty     (enc_empty[2]),
    .enc_priority  (enc_priority[2]),
    .enc_bad       (enc_bad[2]),
    .enc_flush     (enc_flush[2]),
    .enc_flushed   (enc_flushed[2]),
    .enc_slot_sync (enc_slot_sync[2]),
    .dec_data      (dec_data[2]),
    .dec_valid     (dec_valid[2]),
    .dec_ready     (dec_ready[2]),
    .dec_sop       (dec_sop[2]),
    .dec_eop       (dec_eop[2]),
    .dec_empty     (dec_empty[2]),
    .credit_return (credit_return[2]),
    .port_id       (port_id[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_wdata     (cfg_wdata[2]),
    .cfg_ready     (cfg_ready[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .cfg_rvalid    (cfg_rvalid[2])
  );

  fc_port u_port3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fc_rx_clk     (fc_rx_clk[3]),
    .fc_rx_rst_n   (fc_rx_rst_n[3]),
    .fc_tx_clk     (fc_tx_clk[3]),
    .fc_tx_rst_n   (fc_tx_rst_n[3]),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[32 +: 8]),
    .scan_out      (scan_out[32 +: 8]),
    .fc_rx_data    (fc3_rx_data),
    .fc_rx_ctrl    (fc3_rx_ctrl),
    .fc_rx_valid   (fc3_rx_valid),
    .fc_tx_data    (fc3_tx_data),
    .fc_tx_ctrl    (fc3_tx_ctrl),
    .enc_data      (enc_data[3]),
    .enc_valid     (enc_valid[3]),
    .enc_ready     (enc_ready[3]),
    .enc_sop       (enc_sop[3]),
    .enc_eop       (enc_eop[3]),
    .enc_empty     (enc_empty[3]),
    .enc_priority  (enc_priority[3]),
    .enc_bad       (enc_bad[3]),
    .enc_flush     (enc_flush[3]),
    .enc_flushed   (enc_flushed[3]),
    .enc_slot_sync (enc_slot_sync[3]),
    .dec_data      (dec_data[3]),
    .dec_valid     (dec_valid[3]),
    .dec_ready     (dec_ready[3]),
    .dec_sop       (dec_sop[3]),
    .dec_eop       (dec_eop[3]),
    .dec_empty     (dec_empty[3]),
    .credit_return (credit_return[3]),
    .port_id       (port_id[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_wdata     (cfg_wdata[3]),
    .cfg_ready     (cfg_ready[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .cfg_rvalid    (cfg_rvalid[3])
  );

  // ENCAPSULATION BUFFER
  logic [255:0] egr_data;
  logic         egr_valid;
  logic         egr_ready;
  logic         egr_sop;
  logic         egr_eop;
  logic [4:0]   egr_empty;
  logic         egr_starting;
  logic         egr_hold;
  logic [7:0]   paused;
  logic [3:0]   enc_bad_frame;
  logic [3:0]   enc_excess_frame;

  enc_buffer u_enc_buffer (
    .clk           (core_root),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enc_data      (enc_data),
    .enc_valid     (enc_valid),
    .enc_ready     (enc_ready),
    .enc_sop       (enc_sop),
    .enc_eop       (enc_eop),
    .enc_empty     (enc_empty),
    .enc_priority  (enc_priority),
    .enc_bad       (enc_bad),
    .enc_flush     (enc_flush),
    .enc_flushed   (enc_flushed),
    .enc_slot_sync (enc_slot_sync),
    .credit_return (credit_return),
    .paused        (paused),
    .egr_data      (egr_data),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_sop       (egr_sop),
    .egr_eop       (egr_eop),
    .egr_empty     (egr_empty),
    .egr_starting  (egr_starting),
    .egr_hold      (egr_hold),
    .bad_frame     (enc_bad_frame),
    .excess_frame  (enc_excess_frame)
  );

  // FABRIC INGRESS
  logic [255:0] ing_data;
  logic         ing_valid;
  logic         ing_ready;
  logic         ing_sop;
  logic         ing_eop;
  logic [4:0]   ing_empty;
  logic [1:0]   ing_port;
  logic [2:0]   ing_priority;
  logic         ing_bad;
  logic         rx_pfc_valid;
  logic [7:0]   rx_pfc_class_enable;
  logic [127:0] rx_pfc_times;
  logic         request_valid;
  logic [47:0]  request_source;
  logic [15:0]  request_sequence;
  logic [7:0]   request_opcode;
  logic [7:0]   request_target;
  logic [7:0]   request_address;
  logic [31:0]  request_data;
  logic         count_fab_frame;
  logic         count_fab_fcs_error;
  logic         count_fab_length_error;
  logic         count_fab_dropped;

  fabric_rx u_fabric_rx (
    .clk                (core_root),
    .rst_n              (rst_n),
    .rst_next_n         (sync_rst_n),
    .scan_en            (scan_en),
    .fabric_in_data     (fabric_in_data),
    .fabric_in_valid    (fabric_in_valid),
    .fabric_in_sop      (fabric_in_sop),
    .fabric_in_eop      (fabric_in_eop),
    .fabric_in_empty    (fabric_in_empty),
    .fabric_in_ready    (fabric_in_ready),
    .port_id            (port_id),
    .ing_data           (ing_data),
    .ing_valid          (ing_valid),
    .ing_sop            (ing_sop),
    .ing_eop            (ing_eop),
    .ing_empty          (ing_empty),
    .ing_port           (ing_port),
    .ing_priority       (ing_priority),
    .ing_bad            (ing_bad),
    .ing_ready          (ing_ready),
    .pfc_valid          (rx_pfc_valid),
    .pfc_class_enable   (rx_pfc_class_enable),
    .pfc_times          (rx_pfc_times),
    .request_valid      (request_valid),
    .request_source     (request_source),
    .request_sequence   (request_sequence),
    .request_opcode     (request_opcode),
    .request_target     (request_target),
    .request_address    (request_address),
    .request_data       (request_data),
    .count_frame        (count_fab_frame),
    .count_fcs_error    (count_fab_fcs_error),
    .count_length_error (count_fab_length_error),
    .count_dropped      (count_fab_dropped)
  );

  // DECAPSULATION BUFFER
  logic [7:0]   xoff_cells;
  logic [7:0]   xon_cells;
  logic [7:0]   shared_xoff_cells;
  logic [7:0]   pfc_enable;
  logic [31:0]  queue_xoff;
  logic         shared_xoff;
  logic         dec_dropped_frame;

  dec_buffer u_dec_buffer (
    .clk               (core_root),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ing_data          (ing_data),
    .ing_valid         (ing_valid),
    .ing_ready         (ing_ready),
    .ing_sop           (ing_sop),
    .ing_eop           (ing_eop),
    .ing_empty         (ing_empty),
    .ing_port          (ing_port),
    .ing_priority      (ing_priority),
    .ing_bad           (ing_bad),
    .xoff_cells        (xoff_cells),
    .xon_cells         (xon_cells),
    .shared_xoff_cells (shared_xoff_cells),
    .pfc_enable        (pfc_enable),
    .queue_xoff        (queue_xoff),
    .shared_xoff       (shared_xoff),
    .dec_data          (dec_data),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_sop           (dec_sop),
    .dec_eop           (dec_eop),
    .dec_empty         (dec_empty),
    .dropped_frame     (dec_dropped_frame)
  );

  // PRIORITY FLOW CONTROL
  logic [15:0]  pause_quanta;
  logic [10:0]  pause_quantum;
  logic         pfc_request;
  logic [127:0] pfc_times;
  logic         pfc_grant;
  logic         pfc_started;

  pfc u_pfc (
    .clk             (core_root),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rx_valid        (rx_pfc_valid),
    .rx_class_enable (rx_pfc_class_enable),
    .rx_times        (rx_pfc_times),
    .paused          (paused),
    .queue_xoff      (queue_xoff),
    .shared_xoff     (shared_xoff),
    .pause_quanta    (pause_quanta),
    .pause_quantum   (pause_quantum),
    .pfc_enable      (pfc_enable),
    .pfc_request     (pfc_request),
    .pfc_times       (pfc_times),
    .pfc_grant       (pfc_grant),
    .pfc_started     (pfc_started)
  );

  // CONFIGURATION
  logic         response_valid;
  logic [47:0]  response_destination;
  logic [15:0]  response_sequence;
  logic [7:0]   response_opcode;
  logic [7:0]   response_target;
  logic [7:0]   response_address;
  logic [31:0]  response_data;
  logic [7:0]   response_status;
  logic         response_grant;
  logic         response_started;
  logic [47:0]  adapter_mac;

  config_unit u_config (
    .clk                    (core_root),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .request_valid          (request_valid),
    .request_source         (request_source),
    .request_sequence       (request_sequence),
    .request_opcode         (request_opcode),
    .request_target         (request_target),
    .request_address        (request_address),
    .request_data           (request_data),
    .response_valid         (response_valid),
    .response_destination   (response_destination),
    .response_sequence      (response_sequence),
    .response_opcode        (response_opcode),
    .response_target        (response_target),
    .response_address       (response_address),
    .response_data          (response_data),
    .response_status        (response_status),
    .response_grant         (response_grant),
    .response_started       (response_started),
    .cfg_valid              (cfg_valid),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_ready              (cfg_ready),
    .cfg_rdata              (cfg_rdata),
    .cfg_rvalid             (cfg_rvalid),
    .adapter_mac            (adapter_mac),
    .xoff_cells             (xoff_cells),
    .xon_cells              (xon_cells),
    .pause_quanta           (pause_quanta),
    .pause_quantum          (pause_quantum),
    .shared_xoff            (shared_xoff_cells),
    .pfc_enable             (pfc_enable),
    .count_fab_frame        (count_fab_frame),
    .count_fab_fcs_error    (count_fab_fcs_error),
    .count_fab_length_error (count_fab_length_error),
    .count_fab_dropped      (count_fab_dropped),
    .count_pfc_rx           (rx_pfc_valid),
    .count_pfc_tx           (pfc_started),
    .count_enc_bad          (enc_bad_frame),
    .count_enc_excess       (enc_excess_frame),
    .count_dec_dropped      (dec_dropped_frame)
  );

  // FABRIC EGRESS
  // The pin stage inside u_fabric_tx (pin_*) drives fabric_out_* directly and is the register
  // group that the skew schedule clocks early.
  fabric_tx u_fabric_tx (
    .clk                  (core_root),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .egr_data             (egr_data),
    .egr_valid            (egr_valid),
    .egr_sop              (egr_sop),
    .egr_eop              (egr_eop),
    .egr_empty            (egr_empty),
    .egr_ready            (egr_ready),
    .egr_starting         (egr_starting),
    .egr_hold             (egr_hold),
    .pfc_request          (pfc_request),
    .pfc_times            (pfc_times),
    .pfc_grant            (pfc_grant),
    .pfc_started          (pfc_started),
    .response_valid       (response_valid),
    .response_destination (response_destination),
    .response_sequence    (response_sequence),
    .response_opcode      (response_opcode),
    .response_target      (response_target),
    .response_address     (response_address),
    .response_data        (response_data),
    .response_status      (response_status),
    .response_grant       (response_grant),
    .response_started     (response_started),
    .adapter_mac          (adapter_mac),
    .fabric_out_data      (fabric_out_data),
    .fabric_out_valid     (fabric_out_valid),
    .fabric_out_sop       (fabric_out_sop),
    .fabric_out_eop       (fabric_out_eop),
    .fabric_out_empty     (fabric_out_empty),
    .fabric_out_ready     (fabric_out_ready)
  );

endmodule
