`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  // 0011, then a one walking through four places, first bit shifted on the left
  localparam int PATTERN_BITS = 20;
  localparam bit [PATTERN_BITS-1:0] PATTERN = 20'b0011_1000_0100_0010_0001;
  localparam int WINDOW = PATTERN_BITS + 4;
  localparam real PERIOD = 5.0;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) if (LENGTH[chain] > result) result = LENGTH[chain];
    return result;
  endfunction

  localparam int CYCLES = longest() + WINDOW;

  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "dut.svh"

  function automatic logic shifted_bit(int cycle);
    return cycle < PATTERN_BITS ? PATTERN[PATTERN_BITS - 1 - cycle] : 1'b0;
  endfunction

  logic observed [CHAINS][CYCLES + 1];
  int mismatches [CHAINS];

  // SHIFT
  // Inputs change mid-low phase, and outputs are sampled just before the next rising edge
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = shifted_bit(cycle);
      shake_inputs();
      #(PERIOD / 4) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        observed[chain][cycle + 1] = scan_out[chain];
        if (cycle + 1 < LENGTH[chain]) continue;
        expected = shifted_bit(cycle + 1 - LENGTH[chain]) ^ INVERTED[chain];
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 3)
            $display("chain %0d: after %0d cycles scan_out is %b, expected %b",
                     chain, cycle + 1, scan_out[chain], expected);
          mismatches[chain]++;
        end
      end
    end
    report();
  end

  // ARRIVAL
  // The first cycle after which the output shows the whole pattern, of either polarity
  function automatic int arrival(int chain, bit inverted);
    for (int start = 1; start + WINDOW - 1 <= CYCLES; start++) begin
      bit matched = 1'b1;
      for (int offset = 0; offset < WINDOW && matched; offset++)
        if (observed[chain][start + offset] !== (shifted_bit(offset) ^ inverted)) matched = 1'b0;
      if (matched) return start;
    end
    return -1;
  endfunction

  task automatic report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int seen = arrival(chain, INVERTED[chain]);
      int seen_inverted = arrival(chain, !INVERTED[chain]);
      string verdict = (seen == LENGTH[chain] && mismatches[chain] == 0) ? "pass" : "FAIL";
      if (verdict != "pass") failed++;
      if (seen >= 0)
        $display("chain %0d: length %0d, pattern after %0d cycles, %s, %0d mismatches, %s",
                 chain, LENGTH[chain], seen, INVERTED[chain] ? "inverted" : "true",
                 mismatches[chain], verdict);
      else if (seen_inverted >= 0)
        $display("chain %0d: length %0d, pattern after %0d cycles with the wrong polarity, %s",
                 chain, LENGTH[chain], seen_inverted, verdict);
      else
        $display("chain %0d: length %0d, pattern never seen, %0d mismatches, %s",
                 chain, LENGTH[chain], mismatches[chain], verdict);
    end
    if (failed != 0) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    end
    $finish;
  endtask

endmodule
