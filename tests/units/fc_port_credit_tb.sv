// Transmit credit testbench of the port partition: a frame offered in a link-reset flush, and TX_CREDIT written as the link starts.
module fc_port_credit_tb;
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
  logic [255:0] dec_data = '0;
  logic         dec_valid = 1'b0;
  logic         dec_ready;
  logic         dec_sop = 1'b0;
  logic         dec_eop = 1'b0;
  logic [4:0]   dec_empty = '0;
  logic [15:0]  port_id;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ready;
  logic [31:0]  cfg_rdata;
  logic         cfg_rvalid;
  logic [7:0]   scan_out;

  fc_port dut (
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
    .fc_rx_valid   (1'b1),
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
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_sop       (dec_sop),
    .dec_eop       (dec_eop),
    .dec_empty     (dec_empty),
    .credit_return (1'b0),
    .port_id       (port_id),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rvalid    (cfg_rvalid)
  );

  int errors = 0;

  function automatic logic [31:0] crc_bytes(input byte unsigned data[$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (data[k]) begin
      crc = crc ^ 32'(data[k]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // TOP MODEL: ENCAPSULATION SIDE
  // The far end sends no frame, so the port never stores one. The top acknowledges a flush
  // only once ack_allowed is set, which lets the sequence choose the cycle the flush ends in.
  logic [3:0] calendar = '0;
  logic       ack_allowed = 1'b0;
  logic       flush_seen = 1'b0;

  always @(posedge core_clk) begin
    flush_seen    <= enc_flush;
    enc_ready     <= core_rst_n && !flush_seen;
    enc_flushed   <= core_rst_n && enc_flush && ack_allowed;
    calendar      <= core_rst_n ? calendar + 4'd1 : 4'd0;
    enc_slot_sync <= core_rst_n && calendar == 4'd15;
  end

  // TOP MODEL: DECAPSULATION SOURCE
  typedef struct {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [4:0]   empty;
  } beat_t;
  beat_t dec_beats[$];
  logic  dec_ready_seen = 1'b0;
  int    dec_frames_queued = 0;

  task automatic queue_dec_frame(input int words);
    byte unsigned bytes[$];
    logic [31:0]  fcs;
    beat_t        b;
    repeat (12) bytes.push_back($urandom());
    bytes.push_back(8'h89); bytes.push_back(8'h06);
    repeat (13) bytes.push_back(8'h00);
    bytes.push_back(SOF_N3_CODE);
    repeat (4 * words) bytes.push_back($urandom());
    bytes.push_back(EOF_T_CODE); repeat (3) bytes.push_back(8'h00);
    fcs = crc_bytes(bytes);
    for (int i = 0; i < 4; i++) bytes.push_back(fcs[8*i +: 8]);
    for (int k = 0; k < bytes.size(); k += 32) begin
      b.data = '0;
      for (int i = 0; i < 32 && k + i < bytes.size(); i++)
        b.data[255-8*i -: 8] = bytes[k+i];
      b.sop   = (k == 0);
      b.eop   = (k + 32 >= bytes.size());
      b.empty = b.eop ? 5'(k + 32 - bytes.size()) : 5'd0;
      dec_beats.push_back(b);
    end
    dec_frames_queued++;
  endtask

  logic  dec_read_valid = 1'b0;
  beat_t dec_read;

  always @(posedge core_clk) begin
    dec_ready_seen <= dec_ready;
    dec_read_valid <= 1'b0;
    if (dec_ready_seen && dec_beats.size() != 0) begin
      dec_read_valid <= 1'b1;
      dec_read       <= dec_beats[0];
      void'(dec_beats.pop_front());
    end
    dec_valid <= dec_read_valid;
    dec_data  <= dec_read.data;
    dec_sop   <= dec_read.sop;
    dec_eop   <= dec_read.eop;
    dec_empty <= dec_read.empty;
  end

  // FAR END
  // Counts the frames the port sends and returns an R_RDY for each only while rrdy_open is set
  int   far_received = 0;
  int   far_owed = 0;
  logic far_inside = 1'b0;
  logic rrdy_open = 1'b0;

  always @(posedge tx_clk) begin
    if (tx_rst_n)
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] w;
        w = fc_tx_data[127-32*lane -: 32];
        if (fc_tx_ctrl[3-lane] && w[31:16] == 16'hBCB5)
          far_inside = 1'b1;
        else if (fc_tx_ctrl[3-lane] && far_inside && w[31:24] == 8'hBC) begin
          far_inside = 1'b0;
          far_received++;
          far_owed++;
        end
      end
  end

  always @(posedge rx_clk) begin
    logic [127:0] word;
    word = {4{OS_IDLE}};
    if (rrdy_open && far_owed != 0) begin
      word[127:96] = OS_R_RDY;
      far_owed--;
    end
    fc_rx_data <= word;
    fc_rx_ctrl <= 4'hF;
  end

  // CONFIGURATION
  task automatic cfg_access(input logic is_write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int wait_cycles = 0;
    @(negedge core_clk);
    while (!cfg_ready) @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = is_write;
    cfg_addr  = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    while (!cfg_rvalid && wait_cycles < 100) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    if (!cfg_rvalid) begin
      $display("UNIT FAIL no configuration response");
      errors++;
    end
    result = cfg_rdata;
  endtask

  task automatic wait_link_up(input string what);
    logic [31:0] status;
    int tries = 0;
    status = 0;
    while (status[3:0] != 4'b0111 && tries < 2000) begin
      repeat (10) @(posedge core_clk);
      cfg_access(1'b0, PREG_STATUS, 0, status);
      tries++;
    end
    if (status[3:0] != 4'b0111) begin
      $display("UNIT FAIL %s: link never started, STATUS %h", what, status);
      errors++;
    end
  endtask

  // Returns R_RDYs until every frame queued has left and been answered
  task automatic drain_frames(input string what, output bit drained);
    int tries = 0;
    rrdy_open = 1'b1;
    while ((far_received != dec_frames_queued || far_owed != 0) && tries < 20000) begin
      @(posedge core_clk);
      tries++;
    end
    repeat (100) @(posedge core_clk);
    rrdy_open = 1'b0;
    drained = far_received == dec_frames_queued && far_owed == 0;
  endtask

  // FRAME OFFERED IN A FLUSH
  // The grants handed over before a link reset outlive the flush, but the transmit credit does
  // not, so the port must leave a frame offered in the flush in the top's buffer until the link
  // runs again. The flush is held by withholding the acknowledge, and the frame must then leave
  // on the credit reloaded at link start, with no R_RDY returned.
  logic flush_watch = 1'b0;
  int   flush_ready_cycles = 0;

  always @(posedge core_clk)
    if (flush_watch && dec_ready)
      flush_ready_cycles++;

  task automatic offer_in_flush();
    int  pending;
    int  sent_before;
    int  tries;
    bit  drained;

    ack_allowed = 1'b0;
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (20) @(posedge rx_clk);
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    for (int k = 0; k < 2000 && enc_flush !== 1'b1; k++)
      @(posedge core_clk);
    if (enc_flush !== 1'b1) begin
      $display("UNIT FAIL frame offered in a flush: no flush after the receive reset");
      errors++;
    end

    // Offer while the flush is held
    sent_before = far_received;
    queue_dec_frame(2);
    pending = dec_beats.size();
    flush_ready_cycles = 0;
    flush_watch = 1'b1;
    repeat (1000) @(posedge core_clk);
    if (dec_beats.size() != pending || flush_ready_cycles != 0) begin
      $display("UNIT FAIL frame offered in a flush: dec_ready high for %0d cycles and %0d of %0d beats taken while the flush was held",
               flush_ready_cycles, pending - dec_beats.size(), pending);
      errors++;
    end
    ack_allowed = 1'b1;
    for (int k = 0; k < 2000 && enc_flush !== 1'b0; k++)
      @(posedge core_clk);
    flush_watch = 1'b0;
    if (flush_ready_cycles != 0 && dec_beats.size() == pending) begin
      $display("UNIT FAIL frame offered in a flush: dec_ready high for %0d cycles before the flush ended",
               flush_ready_cycles);
      errors++;
    end
    wait_link_up("frame offered in a flush");

    // Sent on the credit reloaded at link start
    tries = 0;
    while (far_received == sent_before && tries < 5000) begin
      @(posedge core_clk);
      tries++;
    end
    repeat (500) @(posedge core_clk);
    if (far_received - sent_before != 1 || dec_beats.size() != 0) begin
      $display("UNIT FAIL frame offered in a flush: %0d frames sent after the link started and %0d beats left in the top's buffer, 1 frame and no beat expected",
               far_received - sent_before, dec_beats.size());
      errors++;
    end
    drain_frames("frame offered in a flush", drained);
    if (!drained) begin
      $display("UNIT FAIL frame offered in a flush: %0d frames never left with every R_RDY returned",
               dec_frames_queued - far_received);
      errors++;
    end
    $display("Frame offered in a flush: dec_ready high for %0d cycles in the flush, %0d frames sent after the link started",
             flush_ready_cycles, far_received - sent_before);
  endtask

  // TRIALS
  // Each trial resets the receive link, holds the flush until the top acknowledges it, and writes
  // TX_CREDIT so that all four bits change, `offset` core cycles after the acknowledge. The
  // writes land from before the flush ends to after the link starts, which sweeps them across
  // the cycle in which the transmit side takes the credit. The port then has more frames than
  // any credit and no R_RDY, so the frames it sends are the credit it took, which must be the
  // value before or after the write, and the value written if the write was answered before the
  // flush ended. Once the far end returns R_RDYs every frame must leave.
  localparam int FRAMES       = 16;
  localparam int OFFSET_FIRST = -6;
  localparam int OFFSET_LAST  = 12;
  localparam int SWEEPS       = 12;

  int trials = 0;
  int mixed = 0;
  int late = 0;
  int stuck = 0;

  task automatic trial(input int offset, input logic [3:0] previous, input logic [3:0] written);
    logic [31:0] value;
    int          sent_before;
    int          credit_taken;
    bit          answered_in_flush;
    bit          drained;

    // Link reset, with the flush held until the acknowledge
    ack_allowed = 1'b0;
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (20) @(posedge rx_clk);
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    for (int k = 0; k < 2000 && enc_flush !== 1'b1; k++)
      @(posedge core_clk);
    if (enc_flush !== 1'b1) begin
      $display("UNIT FAIL trial %0d: no flush after the receive reset", trials);
      errors++;
    end
    repeat (300) @(posedge core_clk);

    answered_in_flush = 1'b0;
    fork
      begin
        repeat (-OFFSET_FIRST) @(negedge core_clk);
        ack_allowed = 1'b1;
      end
      begin
        repeat (offset - OFFSET_FIRST) @(negedge core_clk);
        cfg_access(1'b1, PREG_TX_CREDIT, 32'(written), value);
        answered_in_flush = enc_flush;
      end
    join
    for (int k = 0; k < 2000 && enc_flush !== 1'b0; k++)
      @(posedge core_clk);
    wait_link_up($sformatf("trial %0d", trials));

    // Frames beyond any credit, with R_RDYs held back
    sent_before = far_received;
    for (int k = 0; k < FRAMES; k++)
      queue_dec_frame(2);
    repeat (2500) @(posedge core_clk);
    credit_taken = far_received - sent_before;
    trials++;
    if (credit_taken != int'(previous) && credit_taken != int'(written)) begin
      $display("UNIT FAIL trial %0d, write %0d cycles after the flush was released: credit %0d taken, TX_CREDIT %0d before the write and %0d after",
               trials, offset, credit_taken, previous, written);
      errors++;
      mixed++;
    end
    else if (answered_in_flush && credit_taken != int'(written)) begin
      $display("UNIT FAIL trial %0d: credit %0d taken, TX_CREDIT %0d written and answered before the flush ended",
               trials, credit_taken, written);
      errors++;
      late++;
    end
    $display("trial %0d: write %0d cycles after the flush was released, credit %0d taken, TX_CREDIT %0d then %0d",
             trials, offset, credit_taken, previous, written);
    drain_frames($sformatf("trial %0d", trials), drained);
    if (!drained) begin
      $display("UNIT FAIL trial %0d: %0d frames never left with every R_RDY returned", trials,
               dec_frames_queued - far_received);
      errors++;
      stuck++;
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic [3:0]  credit;
    repeat (20) @(posedge tx_clk);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    tx_rst_n   = 1'b1;
    ack_allowed = 1'b1;
    wait_link_up("after reset");
    repeat (2000) @(posedge core_clk);
    cfg_access(1'b0, PREG_TX_CREDIT, 0, value);
    if (value[3:0] != 4'd3) begin
      $display("UNIT FAIL TX_CREDIT %0d after reset", value[3:0]);
      errors++;
    end

    offer_in_flush();

    credit = 4'd3;
    for (int sweep = 0; sweep < SWEEPS; sweep++)
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        logic [3:0] written;
        written = (credit == 4'd3) ? 4'd12 : 4'd3;
        trial(offset, credit, written);
        credit = written;
      end

    $display("TX_CREDIT written as the link starts: %0d trials, %0d with a credit neither before nor after the write, %0d with the value before a write answered in the flush, %0d left frames behind",
             trials, mixed, late, stuck);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
