// Reset testbench of the port partition: no control output may be unknown after the shortest reset.
module fc_port_reset_tb;
  import fcoe_pkg::*;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;

  always #0.4444 core_clk = ~core_clk;
  always #1.1765 rx_clk = ~rx_clk;
  always #1.1764 tx_clk = ~tx_clk;

  logic [127:0] fc_rx_data = {4{OS_IDLE}};
  logic [3:0]   fc_rx_ctrl = 4'hF;
  logic         fc_rx_valid = 1'b1;
  logic [127:0] fc_tx_data;
  logic [3:0]   fc_tx_ctrl;
  logic [255:0] enc_data;
  logic         enc_valid;
  logic         enc_ready = 1'b0;
  logic         enc_sop;
  logic         enc_eop;
  logic [4:0]   enc_empty;
  logic [2:0]   enc_priority;
  logic         enc_bad;
  logic         enc_flush;
  logic         enc_flushed = 1'b0;
  logic         enc_slot_sync = 1'b0;
  logic         dec_ready;
  logic         credit_return = 1'b0;
  logic [15:0]  port_id;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic         cfg_ready;
  logic [31:0]  cfg_rdata;
  logic         cfg_rvalid;
  logic [7:0]   scan_out;

  fc_port #(.CDC_DEPTH(8)) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fc_rx_clk     (rx_clk),
    .fc_rx_rst_n   (rx_rst_n),
    .fc_tx_clk     (tx_clk),
    .fc_tx_rst_n   (tx_rst_n),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out),
    .fc_rx_data    (fc_rx_data),
    .fc_rx_ctrl    (fc_rx_ctrl),
    .fc_rx_valid   (fc_rx_valid),
    .fc_tx_data    (fc_tx_data),
    .fc_tx_ctrl    (fc_tx_ctrl),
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
    .dec_data      (256'b0),
    .dec_valid     (1'b0),
    .dec_ready     (dec_ready),
    .dec_sop       (1'b0),
    .dec_eop       (1'b0),
    .dec_empty     (5'b0),
    .credit_return (credit_return),
    .port_id       (port_id),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (32'b0),
    .cfg_ready     (cfg_ready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rvalid    (cfg_rvalid)
  );

  int errors = 0;

  // TOP MODEL
  // Holds no frame, so it acknowledges a flush at once.
  logic [3:0] calendar = '0;

  always @(posedge core_clk) begin
    enc_ready     <= core_rst_n;
    enc_flushed   <= core_rst_n && enc_flush;
    calendar      <= core_rst_n ? calendar + 4'd1 : 4'd0;
    enc_slot_sync <= core_rst_n && calendar == 4'd15;
  end

  // RESETS
  // Each raw reset is held for the depth of its synchronizer, the shortest reset.
  int core_edges = 0;
  int rx_edges = 0;
  int tx_edges = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (core_edges == SYNC_STAGES - 1)
      core_rst_n <= 1'b1;
  end

  always @(posedge rx_clk) begin
    rx_edges <= rx_edges + 1;
    if (rx_edges == SYNC_STAGES - 1)
      rx_rst_n <= 1'b1;
  end

  always @(posedge tx_clk) begin
    tx_edges <= tx_edges + 1;
    if (tx_edges == SYNC_STAGES - 1)
      tx_rst_n <= 1'b1;
  end

  // CHECKS
  // From the first edge after the synchronized reset ends, in each domain
  localparam int SETTLED = 2 * SYNC_STAGES + 1;

  int core_unknown = 0;
  int tx_unknown = 0;

  always @(posedge core_clk) begin
    if (core_edges >= SETTLED) begin
      if ($isunknown({enc_valid, enc_flush, dec_ready, cfg_ready, cfg_rvalid, port_id, scan_out}) ||
          (enc_valid && $isunknown({enc_sop, enc_eop, enc_bad, enc_empty, enc_priority})) ||
          (cfg_rvalid && $isunknown(cfg_rdata)) ||
          $isunknown({dut.core_hold, dut.state, dut.rx_valid, dut.rx_dropped_add, dut.return_link_up,
                      dut.repay_done_sync})) begin
        if (core_unknown < 10)
          $display("UNIT FAIL core_clk %0d: enc_valid %b enc_flush %b dec_ready %b cfg_ready %b cfg_rvalid %b state %b hold %b",
                   core_edges, enc_valid, enc_flush, dec_ready, cfg_ready, cfg_rvalid, dut.state, dut.core_hold);
        core_unknown++;
      end
    end
  end

  always @(posedge tx_clk) begin
    if (tx_edges >= SETTLED) begin
      if ($isunknown({fc_tx_ctrl, fc_tx_data}) ||
          $isunknown({dut.rrdy_due, dut.rrdy_sent, dut.credit_ok, dut.frame_started, dut.repay_done,
                      dut.send_valid, dut.permit_up})) begin
        if (tx_unknown < 10)
          $display("UNIT FAIL fc_tx_clk %0d: fc_tx_ctrl %b rrdy_due %b credit_ok %b frame_started %b repay_done %b",
                   tx_edges, fc_tx_ctrl, dut.rrdy_due, dut.credit_ok, dut.frame_started, dut.repay_done);
        tx_unknown++;
      end
    end
  end

  // SEQUENCE
  // Wait for the link to start, then read STATUS.
  initial begin
    logic [31:0] status;
    status = '0;
    for (int tries = 0; tries < 200 && status[3:0] !== 4'b0111; tries++) begin
      repeat (20) @(negedge core_clk);
      if (cfg_ready === 1'b1) begin
        cfg_valid = 1'b1;
        cfg_addr  = PREG_STATUS;
        @(negedge core_clk);
        cfg_valid = 1'b0;
        repeat (20) begin
          @(negedge core_clk);
          if (cfg_rvalid === 1'b1)
            status = cfg_rdata;
        end
      end
    end
    if (status[3:0] !== 4'b0111) begin
      $display("UNIT FAIL link never started, STATUS %h", status);
      errors++;
    end
    repeat (200) @(posedge core_clk);
    errors += core_unknown + tx_unknown;
    $display("reset: %0d core cycles, %0d unknown core-side samples, %0d unknown transmit samples, STATUS %h",
             core_edges, core_unknown, tx_unknown, status);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #50000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
