// Unit testbench of crc32_words against a bit-serial reference.
module crc32_words_tb #(
  parameter int WORDS   = 8,
  parameter int LATENCY = 2
);

  logic                clk;
  logic                rst_n;
  logic                in_valid;
  logic                in_first;
  logic                in_last;
  logic [WORDS*32-1:0] in_data;
  logic [WORDS-1:0]    in_word_valid;
  logic                out_valid;
  logic [31:0]         out_fcs;
  logic                out_good;

  crc32_words #(.WORDS(WORDS), .LATENCY(LATENCY)) dut (.*);

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // REFERENCE
  function automatic logic [31:0] serial_crc(input byte unsigned bytes[$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (bytes[n]) begin
      for (int i = 0; i < 8; i++) begin
        logic feedback;
        feedback = crc[0] ^ bytes[n][i];
        crc = {1'b0, crc[31:1]} ^ (feedback ? 32'hEDB88320 : 32'h0);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] wire_order(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // SCOREBOARD
  typedef struct {
    longint      cycle;
    logic [31:0] fcs;
    logic        good;
  } expect_t;

  expect_t expected[$];
  longint  cycle;
  int      errors;
  int      checked;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      expect_t e;
      if (expected.size() == 0) begin
        $display("FAIL: unexpected out_valid at cycle %0d", cycle);
        errors++;
      end else begin
        e = expected.pop_front();
        if (e.cycle != cycle || e.fcs !== out_fcs || e.good !== out_good) begin
          $display("FAIL: cycle %0d (expected %0d) fcs %h (expected %h) good %b (expected %b)",
                   cycle, e.cycle, out_fcs, e.fcs, out_good, e.good);
          errors++;
        end
        checked++;
      end
    end
  end

  // DRIVER
  int gap_percent;

  task automatic send_frame(input byte unsigned bytes[$], input int lead, input logic good);
    int words;
    int position;
    expect_t e;
    words = bytes.size() / 4;
    position = 0;
    while (position < words) begin
      int slot;
      in_data       = 'x;
      in_word_valid = '0;
      in_first      = (position == 0);
      for (slot = (position == 0) ? lead : 0; slot < WORDS && position < words; slot++) begin
        in_data[32*(WORDS-1-slot) +: 32] = {bytes[4*position], bytes[4*position+1],
                                             bytes[4*position+2], bytes[4*position+3]};
        in_word_valid[WORDS-1-slot] = 1'b1;
        position++;
      end
      in_last  = (position == words);
      in_valid = 1'b1;
      if (in_last) begin
        e.cycle = cycle + LATENCY;
        e.fcs   = wire_order(serial_crc(bytes));
        e.good  = good;
        expected.push_back(e);
      end
      @(posedge clk);
      #0.1;
      in_valid = 1'b0;
      in_data  = 'x;
      while ($urandom_range(99) < gap_percent) begin
        @(posedge clk);
        #0.1;
      end
    end
  endtask

  // Appends the FCS in wire order, so that the residue check passes
  function automatic void append_fcs(ref byte unsigned bytes[$]);
    logic [31:0] fcs;
    fcs = wire_order(serial_crc(bytes));
    bytes.push_back(fcs[31:24]);
    bytes.push_back(fcs[23:16]);
    bytes.push_back(fcs[15:8]);
    bytes.push_back(fcs[7:0]);
  endfunction

  // CASES
  byte unsigned frame[$];
  byte unsigned check[$];
  logic [511:0] ethernet;

  initial begin
    rst_n         = 1'b0;
    in_valid      = 1'b0;
    in_first      = 1'b0;
    in_last       = 1'b0;
    in_data       = '0;
    in_word_valid = '0;
    cycle         = 0;
    errors        = 0;
    checked       = 0;
    gap_percent   = 0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // check value of the reference
    check = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (serial_crc(check) !== 32'hCBF43926) begin
      $display("FAIL: reference gives %h for 123456789", serial_crc(check));
      errors++;
    end

    // ARP request padded to 60 bytes, with its FCS
    ethernet = 512'hffffffffffff0e1f2a3b4c5d080600010800060400010e1f2a3b4c5dc0a8010a000000000000c0a8010100000000000000000000000000000000000058561788;
    for (int lead = 0; lead < WORDS; lead++) begin
      frame.delete();
      for (int n = 0; n < 64; n++)
        frame.push_back(ethernet[511 - 8*n -: 8]);
      send_frame(frame, lead, 1'b1);
      frame = frame[0:59];
      send_frame(frame, lead, 1'b0);
    end
    repeat (LATENCY + 2) @(posedge clk);
    #0.1;
    if (expected.size() != 0 || errors != 0) begin
      $display("FAIL: Ethernet frame");
      errors++;
    end

    // random frames: lengths, leading words, gaps, good and corrupted FCS
    for (int n = 0; n < 3000; n++) begin
      int words;
      int lead;
      logic good;
      gap_percent = (n % 3 == 0) ? 0 : 30;
      words = (n % 10 == 0) ? $urandom_range(1, 3) : $urandom_range(1, 140);
      lead  = $urandom_range(WORDS - 1);
      frame.delete();
      for (int b = 0; b < 4 * words; b++)
        frame.push_back(8'($urandom));
      good = 1'b0;
      if ($urandom_range(1)) begin
        append_fcs(frame);
        good = 1'b1;
        if ($urandom_range(3) == 0) begin
          int at;
          at = $urandom_range(frame.size() - 1);
          frame[at] ^= 8'(1 << $urandom_range(7));
          good = 1'b0;
        end
      end
      send_frame(frame, lead, good);
    end

    repeat (LATENCY + 2) @(posedge clk);
    if (expected.size() != 0) begin
      $display("FAIL: %0d results missing", expected.size());
      errors++;
    end
    $display("crc32_words WORDS=%0d LATENCY=%0d: %0d frames checked, %0d errors", WORDS, LATENCY, checked, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
