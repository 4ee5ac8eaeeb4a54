// Unit testbench of the port registers and counters.
module port_regs_tb;
  import fcoe_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic        request = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  addr = '0;
  logic [31:0] wdata = '0;
  logic        ready;
  logic [31:0] rdata;
  logic        rvalid;
  logic [23:0] fc_map;
  logic [47:0] fcf_mac;
  logic [11:0] vlan_id;
  logic [15:0] port_id;
  logic [3:0]  tx_credit;
  logic        rx_frame = 1'b0;
  logic        rx_crc_error = 1'b0;
  logic        rx_length_error = 1'b0;
  logic [2:0]  rx_dropped = '0;
  logic        tx_frame = 1'b0;
  logic        tx_fcs_error = 1'b0;
  int          errors = 0;

  port_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .request         (request),
    .write           (write),
    .addr            (addr),
    .wdata           (wdata),
    .ready           (ready),
    .rdata           (rdata),
    .rvalid          (rvalid),
    .fc_map          (fc_map),
    .fcf_mac         (fcf_mac),
    .vlan_id         (vlan_id),
    .port_id         (port_id),
    .tx_credit       (tx_credit),
    .status          (4'b0101),
    .rx_frame        (rx_frame),
    .rx_crc_error    (rx_crc_error),
    .rx_length_error (rx_length_error),
    .rx_dropped      (rx_dropped),
    .tx_frame        (tx_frame),
    .tx_fcs_error    (tx_fcs_error)
  );

  task automatic access(input logic is_write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    @(negedge clk);
    request = 1'b1;
    write   = is_write;
    addr    = address;
    wdata   = data;
    @(negedge clk);
    request = 1'b0;
    if (!rvalid) begin
      $display("UNIT FAIL no response at %02x", address);
      errors++;
    end
    result = rdata;
    @(negedge clk);
    if (rvalid) begin
      $display("UNIT FAIL second response at %02x", address);
      errors++;
    end
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected) begin
      $display("UNIT FAIL read %02x: %08x, expected %08x", address, value, expected);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] value;
    repeat (3) @(posedge clk);
    if (ready !== 1'b0) begin
      $display("UNIT FAIL ready in reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (ready !== 1'b1) begin
      $display("UNIT FAIL not ready after reset");
      errors++;
    end

    // Reset values
    check_read(PREG_FC_MAP, 32'(FC_MAP_DEFAULT));
    check_read(PREG_FCF_MAC_HI, 0);
    check_read(PREG_FCF_MAC_LO, 0);
    check_read(PREG_VLAN, 0);
    check_read(PREG_PORT_ID, 0);
    check_read(PREG_TX_CREDIT, 32'(TX_CREDIT_DEFAULT));
    check_read(PREG_STATUS, 32'h5);
    check_read(8'h1C, 0);

    // Writes, widths and read-only addresses
    access(1'b1, PREG_FC_MAP, 32'hFF123456, value);
    if (value !== 0) begin
      $display("UNIT FAIL write answered with data");
      errors++;
    end
    access(1'b1, PREG_FCF_MAC_HI, 32'hFFFFA1B2, value);
    access(1'b1, PREG_FCF_MAC_LO, 32'hC3D4E5F6, value);
    access(1'b1, PREG_VLAN, 32'hFFFFFABC, value);
    access(1'b1, PREG_PORT_ID, 32'h12345678, value);
    access(1'b1, PREG_TX_CREDIT, 32'hFFFFFFF7, value);
    access(1'b1, PREG_STATUS, 32'hFFFFFFFF, value);
    access(1'b1, PREG_RX_FRAMES, 32'hFFFFFFFF, value);
    check_read(PREG_FC_MAP, 32'h123456);
    check_read(PREG_FCF_MAC_HI, 32'hA1B2);
    check_read(PREG_FCF_MAC_LO, 32'hC3D4E5F6);
    check_read(PREG_VLAN, 32'hABC);
    check_read(PREG_PORT_ID, 32'h5678);
    check_read(PREG_TX_CREDIT, 32'h7);
    check_read(PREG_STATUS, 32'h5);
    check_read(PREG_RX_FRAMES, 0);
    if (fcf_mac !== 48'hA1B2C3D4E5F6 || port_id !== 16'h5678 || vlan_id !== 12'hABC || tx_credit !== 4'h7) begin
      $display("UNIT FAIL register outputs");
      errors++;
    end

    // Counters
    @(negedge clk);
    rx_frame = 1'b1; rx_crc_error = 1'b1; rx_dropped = 3'd3; tx_frame = 1'b1;
    @(negedge clk);
    rx_crc_error = 1'b0; rx_length_error = 1'b1; rx_dropped = 3'd4; tx_fcs_error = 1'b1;
    @(negedge clk);
    rx_frame = 1'b0; rx_length_error = 1'b0; rx_dropped = 3'd0; tx_frame = 1'b0; tx_fcs_error = 1'b0;
    check_read(PREG_RX_FRAMES, 2);
    check_read(PREG_RX_CRC_ERR, 1);
    check_read(PREG_RX_LEN_ERR, 1);
    check_read(PREG_RX_DROPPED, 7);
    check_read(PREG_TX_FRAMES, 2);
    check_read(PREG_TX_FCS_ERR, 1);

    // Reset clears everything
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    check_read(PREG_FC_MAP, 32'(FC_MAP_DEFAULT));
    check_read(PREG_TX_FRAMES, 0);

    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

endmodule
