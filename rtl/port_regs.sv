// Configuration registers and counters of one port on the cfg_* bus.
module port_regs
  import fcoe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CAPTURED REQUEST
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,

  // RESPONSE, DRIVES THE PINS
  output logic        ready,
  output logic [31:0] rdata,
  output logic        rvalid,

  // REGISTERS
  output logic [23:0] fc_map,
  output logic [47:0] fcf_mac,
  output logic [11:0] vlan_id,
  output logic [15:0] port_id,
  output logic [3:0]  tx_credit,
  input  logic [3:0]  status,

  // COUNTER INCREMENTS
  input  logic        rx_frame,
  input  logic        rx_crc_error,
  input  logic        rx_length_error,
  input  logic [2:0]  rx_dropped,
  input  logic        tx_frame,
  input  logic        tx_fcs_error
);

  // WRITES
  logic       write_hit;
  logic [4:0] write_select;
  logic [4:0] register_clk;

  assign write_hit = request && write;

  always_comb begin
    write_select[0] = write_hit && (addr == PREG_FC_MAP);
    write_select[1] = write_hit && (addr == PREG_FCF_MAC_HI);
    write_select[2] = write_hit && (addr == PREG_FCF_MAC_LO);
    write_select[3] = write_hit && (addr == PREG_VLAN);
    write_select[4] = write_hit && ((addr == PREG_PORT_ID) || (addr == PREG_TX_CREDIT));
  end

  for (genvar r = 0; r < 5; r++) begin : g_register_gate
    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (write_select[r] || !rst_n),
      .test_enable (scan_en),
      .clk_out     (register_clk[r])
    );
  end

  always_ff @(posedge register_clk[0]) begin
    if (!rst_n)
      fc_map <= FC_MAP_DEFAULT;
    else
      fc_map <= wdata[23:0];
  end

  logic [15:0] fcf_mac_high;
  logic [31:0] fcf_mac_low;

  always_ff @(posedge register_clk[1]) begin
    if (!rst_n)
      fcf_mac_high <= '0;
    else
      fcf_mac_high <= wdata[15:0];
  end

  always_ff @(posedge register_clk[2]) begin
    if (!rst_n)
      fcf_mac_low <= '0;
    else
      fcf_mac_low <= wdata;
  end

  assign fcf_mac = {fcf_mac_high, fcf_mac_low};

  always_ff @(posedge register_clk[3]) begin
    if (!rst_n)
      vlan_id <= '0;
    else
      vlan_id <= wdata[11:0];
  end

  always_ff @(posedge register_clk[4]) begin
    if (!rst_n) begin
      port_id   <= '0;
      tx_credit <= TX_CREDIT_DEFAULT;
    end else if (addr == PREG_PORT_ID) begin
      port_id   <= wdata[15:0];
    end else begin
      tx_credit <= wdata[3:0];
    end
  end

  // COUNTERS
  localparam int COUNTERS = 6;

  logic [31:0] counter [COUNTERS];
  logic [2:0]  counter_add [COUNTERS];
  logic [COUNTERS-1:0] counter_clk;

  assign counter_add[0] = 3'(rx_frame);
  assign counter_add[1] = 3'(rx_crc_error);
  assign counter_add[2] = 3'(rx_length_error);
  assign counter_add[3] = rx_dropped;
  assign counter_add[4] = 3'(tx_frame);
  assign counter_add[5] = 3'(tx_fcs_error);

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    clock_gate u_gate (
      .clk_in      (clk),
      .enable      ((counter_add[c] != 3'd0) || !rst_n),
      .test_enable (scan_en),
      .clk_out     (counter_clk[c])
    );

    logic [31:0] value;

    always_ff @(posedge counter_clk[c]) begin
      if (!rst_n)
        value <= '0;
      else
        value <= value + 32'(counter_add[c]);
    end

    assign counter[c] = value;
  end

  // READS
  logic [31:0] read_value;

  always_comb begin
    case (addr)
      PREG_FC_MAP:     read_value = {8'b0, fc_map};
      PREG_FCF_MAC_HI: read_value = {16'b0, fcf_mac[47:32]};
      PREG_FCF_MAC_LO: read_value = fcf_mac[31:0];
      PREG_VLAN:       read_value = {20'b0, vlan_id};
      PREG_PORT_ID:    read_value = {16'b0, port_id};
      PREG_TX_CREDIT:  read_value = {28'b0, tx_credit};
      PREG_STATUS:     read_value = {28'b0, status};
      PREG_RX_FRAMES:  read_value = counter[0];
      PREG_RX_CRC_ERR: read_value = counter[1];
      PREG_RX_LEN_ERR: read_value = counter[2];
      PREG_RX_DROPPED: read_value = counter[3];
      PREG_TX_FRAMES:  read_value = counter[4];
      PREG_TX_FCS_ERR: read_value = counter[5];
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready  <= 1'b0;
      rvalid <= 1'b0;
      rdata  <= '0;
    end else begin
      ready  <= 1'b1;
      rvalid <= request;
      if (request)
        rdata <= write ? 32'b0 : read_value;
    end
  end

endmodule
