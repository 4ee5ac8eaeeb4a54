`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.88888;
  localparam real FC_PERIOD = 2.35294;
  localparam real SCAN_PERIOD = 5.0;
  localparam int RESET_CYCLES = 64;        // of the FC clocks, the slowest functional ones
  localparam int CHECK_AFTER [2] = '{16, 400};   // core cycles after release

  // CLOCKS
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] fc_rx_clk = '0;
  logic [3:0] fc_tx_clk = '0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // Every FC clock runs at its own phase and up to 75 ppm off, as the links do
  localparam real RX_PPM [4] = '{ 40.0, -35.0,  75.0, -60.0};
  localparam real TX_PPM [4] = '{-30.0,  50.0, -20.0,  35.0};

  for (genvar p = 0; p < 4; p++) begin : g_clock
    initial begin
      #(0.31 + 0.53 * p);
      forever #(FC_PERIOD * (1.0 + RX_PPM[p] * 1.0e-6) / 2.0) fc_rx_clk[p] = ~fc_rx_clk[p];
    end
    initial begin
      #(0.97 + 0.41 * p);
      forever #(FC_PERIOD * (1.0 + TX_PPM[p] * 1.0e-6) / 2.0) fc_tx_clk[p] = ~fc_tx_clk[p];
    end
  end

  // INPUTS
  // Functional mode with idle links and fabric
  logic         core_rst_n = 1'b0;
  logic [3:0]   fc_rx_rst_n = '0;
  logic [3:0]   fc_tx_rst_n = '0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [127:0] fc_rx_data [4] = '{default: '0};
  logic [3:0]   fc_rx_ctrl [4] = '{default: '0};
  logic [3:0]   fc_rx_valid = '0;
  logic [255:0] fabric_in_data = '0;
  logic         fabric_in_valid = 1'b0;
  logic         fabric_in_sop = 1'b0;
  logic         fabric_in_eop = 1'b0;
  logic [4:0]   fabric_in_empty = '0;
  logic         fabric_out_ready = 1'b1;

  // OUTPUTS
  wire [39:0]  scan_out;
  wire [127:0] fc_tx_data [4];
  wire [3:0]   fc_tx_ctrl [4];
  wire         fabric_in_ready;
  wire [255:0] fabric_out_data;
  wire         fabric_out_valid;
  wire         fabric_out_sop;
  wire         fabric_out_eop;
  wire [4:0]   fabric_out_empty;

  // DESIGN
  fcoe_adapter dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fc_rx_clk        (fc_rx_clk),
    .fc_rx_rst_n      (fc_rx_rst_n),
    .fc_tx_clk        (fc_tx_clk),
    .fc_tx_rst_n      (fc_tx_rst_n),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fc0_rx_data      (fc_rx_data[0]),
    .fc0_rx_ctrl      (fc_rx_ctrl[0]),
    .fc0_rx_valid     (fc_rx_valid[0]),
    .fc0_tx_data      (fc_tx_data[0]),
    .fc0_tx_ctrl      (fc_tx_ctrl[0]),
    .fc1_rx_data      (fc_rx_data[1]),
    .fc1_rx_ctrl      (fc_rx_ctrl[1]),
    .fc1_rx_valid     (fc_rx_valid[1]),
    .fc1_tx_data      (fc_tx_data[1]),
    .fc1_tx_ctrl      (fc_tx_ctrl[1]),
    .fc2_rx_data      (fc_rx_data[2]),
    .fc2_rx_ctrl      (fc_rx_ctrl[2]),
    .fc2_rx_valid     (fc_rx_valid[2]),
    .fc2_tx_data      (fc_tx_data[2]),
    .fc2_tx_ctrl      (fc_tx_ctrl[2]),
    .fc3_rx_data      (fc_rx_data[3]),
    .fc3_rx_ctrl      (fc_rx_ctrl[3]),
    .fc3_rx_valid     (fc_rx_valid[3]),
    .fc3_tx_data      (fc_tx_data[3]),
    .fc3_tx_ctrl      (fc_tx_ctrl[3]),
    .fabric_in_data   (fabric_in_data),
    .fabric_in_valid  (fabric_in_valid),
    .fabric_in_sop    (fabric_in_sop),
    .fabric_in_eop    (fabric_in_eop),
    .fabric_in_empty  (fabric_in_empty),
    .fabric_in_ready  (fabric_in_ready),
    .fabric_out_data  (fabric_out_data),
    .fabric_out_valid (fabric_out_valid),
    .fabric_out_sop   (fabric_out_sop),
    .fabric_out_eop   (fabric_out_eop),
    .fabric_out_empty (fabric_out_empty),
    .fabric_out_ready (fabric_out_ready)
  );

  // CHECKS
  int checked = 0;
  int unknown = 0;

  function automatic void check(string name, logic [63:0] value, int width);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      $display("%t %s is %s", $realtime, name, $sformatf("%b", value).substr(64 - width, 63));
    end
  endfunction

  `define CHECK(signal) check(`"signal`", 64'(signal), $bits(signal))

  `define CHECK_PORT(N) \
    `CHECK(dut.u_port``N.enc_valid); \
    `CHECK(dut.u_port``N.enc_sop); \
    `CHECK(dut.u_port``N.enc_eop); \
    `CHECK(dut.u_port``N.enc_empty); \
    `CHECK(dut.u_port``N.enc_priority); \
    `CHECK(dut.u_port``N.enc_bad); \
    `CHECK(dut.u_port``N.enc_flush); \
    `CHECK(dut.u_port``N.dec_ready); \
    `CHECK(dut.u_port``N.port_id); \
    `CHECK(dut.u_port``N.cfg_ready); \
    `CHECK(dut.u_port``N.cfg_rvalid); \
    `CHECK(dut.u_port``N.fc_tx_ctrl); \
    `CHECK(dut.u_port``N.scan_out)

  // Every output but the data buses, at the top and at each partition's boundary
  task automatic check_controls();
    `CHECK(scan_out);
    `CHECK(fc_tx_ctrl[0]);
    `CHECK(fc_tx_ctrl[1]);
    `CHECK(fc_tx_ctrl[2]);
    `CHECK(fc_tx_ctrl[3]);
    `CHECK(fabric_in_ready);
    `CHECK(fabric_out_valid);
    `CHECK(fabric_out_sop);
    `CHECK(fabric_out_eop);
    `CHECK(fabric_out_empty);
    `CHECK_PORT(0);
    `CHECK_PORT(1);
    `CHECK_PORT(2);
    `CHECK_PORT(3);
  endtask

  // RESET, RELEASE, CHECK
  // Registers start unknown, so the design's assertions are armed only once the reset has
  // passed every synchronizer
  initial begin
    $timeformat(-9, 3, " ns", 12);
    $assertoff;
    repeat (RESET_CYCLES) @(posedge fc_rx_clk[0]);
    $asserton;

    @(negedge core_clk);
    $display("%t checking in reset", $realtime);
    check_controls();

    core_rst_n = 1'b1;
    fc_rx_rst_n = '1;
    fc_tx_rst_n = '1;
    foreach (CHECK_AFTER[step]) begin
      repeat (CHECK_AFTER[step] - (step > 0 ? CHECK_AFTER[step - 1] : 0)) @(posedge core_clk);
      @(negedge core_clk);
      $display("%t checking %0d core cycles after release", $realtime, CHECK_AFTER[step]);
      check_controls();
    end

    if (unknown != 0 || checked == 0) begin
      $error("%0d of %0d control outputs unknown", unknown, checked);
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS: %0d control outputs known at %0d times",
               checked / ($size(CHECK_AFTER) + 1), $size(CHECK_AFTER) + 1);
    end
    $finish;
  end

endmodule

// RESET SYNCHRONIZERS
// Every synchronizer starts asserted. Left unknown for its first cycles, it would send
// registers down the else branch of their reset if, and that can give a register with no
// reset a known value that the hardware would not have.
module reset_x_asserted;
  initial begin
    force reset_sync.stage = '0;
    #0.1 release reset_sync.stage;
  end
endmodule

bind reset_sync reset_x_asserted u_reset_x_asserted ();
