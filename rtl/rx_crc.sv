// Checks the FC CRC of received frames and holds each word until its frame's result is known.
module rx_crc (
  input  logic         clk,
  input  logic         rst_n,

  // WORD RECORD AND CRC BEAT
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_old_lanes,
  input  logic         in_old_end,
  input  logic         in_old_bad,
  input  logic         in_old_check,
  input  logic [7:0]   in_old_eof_code,
  input  logic         in_new_start,
  input  logic [3:0]   in_new_lanes,
  input  logic         in_new_bad,
  input  logic [7:0]   in_new_sof_code,
  input  logic         crc_valid,
  input  logic         crc_first,
  input  logic         crc_last,
  input  logic [3:0]   crc_lanes,

  // RECORD WITH THE RESULT
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [3:0]   out_old_lanes,
  output logic         out_old_end,
  output logic         out_old_bad,    // final: CRC error included
  output logic         out_old_crc_error,
  output logic [7:0]   out_old_eof_code,
  output logic         out_new_start,
  output logic [3:0]   out_new_lanes,
  output logic         out_new_bad,
  output logic [7:0]   out_new_sof_code
);

  localparam int LATENCY = 2;
  localparam int FIELDS  = 128 + 4 + 1 + 1 + 1 + 8 + 1 + 4 + 1 + 8;

  // CRC
  logic        result_valid;
  logic        result_good;
  logic [31:0] result_fcs;

  crc32_words #(
    .WORDS   (4),
    .LATENCY (LATENCY)
  ) u_crc (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (crc_valid),
    .in_first      (crc_first),
    .in_last       (crc_last),
    .in_data       (in_data),
    .in_word_valid (crc_lanes),
    .out_valid     (result_valid),
    .out_fcs       (result_fcs),
    .out_good      (result_good)
  );

  // DELAY TO THE RESULT
  logic              delay_valid  [LATENCY+1];
  logic [FIELDS-1:0] delay_fields [LATENCY+1];

  assign delay_valid[0]  = in_valid;
  assign delay_fields[0] = {in_data, in_old_lanes, in_old_end, in_old_bad, in_old_check, in_old_eof_code,
                            in_new_start, in_new_lanes, in_new_bad, in_new_sof_code};

  for (genvar s = 1; s <= LATENCY; s++) begin : g_delay
    always_ff @(posedge clk) begin
      if (!rst_n)
        delay_valid[s] <= 1'b0;
      else
        delay_valid[s] <= delay_valid[s-1];
    end

    always_ff @(posedge clk)
      delay_fields[s] <= delay_fields[s-1];
  end

  // SHARED WORD
  // A frame that ends in the word where the next one starts gets no beat of that word, as
  // the beat starts the new frame. Its state is still in the engine for the one cycle
  // before that beat lands, so it is finished here from the engine's output. Such a frame
  // has at most lane 0 of the word, because a new frame with content starts in lane 2 at
  // the latest.
  function automatic logic [31:0] serial_word(input logic [31:0] state, input logic [31:0] word);
    logic [31:0] crc;
    logic        feedback;
    crc = state;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 8; i++) begin
        feedback = crc[0] ^ word[24 - 8*b + i];
        crc = {1'b0, crc[31:1]} ^ (feedback ? 32'hEDB88320 : 32'h0);
      end
    end
    return crc;
  endfunction

  // Row r holds the state bits in [31:0] and the word bits in [63:32] whose sum gives bit r
  function automatic logic [2047:0] word_rows();
    logic [2047:0] rows;
    logic [31:0]   column;
    for (int c = 0; c < 64; c++) begin
      column = (c < 32) ? serial_word(32'h1 << c, 32'h0) : serial_word(32'h0, 32'h1 << (c - 32));
      for (int r = 0; r < 32; r++)
        rows[64*r + c] = column[r];
    end
    return rows;
  endfunction

  function automatic logic [31:0] residue_state();
    logic [31:0] state;
    for (int i = 0; i < 32; i++)
      state[i] = fcoe_pkg::CRC32_RESIDUE[31 - i];
    return state;
  endfunction

  localparam logic [2047:0] ROWS    = word_rows();
  localparam logic [31:0]   RESIDUE = residue_state();

  logic [127:0] tail_data;
  logic [3:0]   tail_lanes;
  logic [31:0]  engine_state;
  logic [31:0]  tail_state;
  logic         shared_good;

  assign {tail_data, tail_lanes} = delay_fields[LATENCY-1][FIELDS-1 -: 132];

  // the engine shows its state only as the complemented FCS
  assign engine_state = ~{result_fcs[7:0], result_fcs[15:8], result_fcs[23:16], result_fcs[31:24]};

  always_comb begin
    logic [63:0] operands;
    operands = {tail_data[127:96], engine_state};
    for (int r = 0; r < 32; r++)
      tail_state[r] = ^(ROWS[64*r +: 64] & operands);
  end

  always_ff @(posedge clk)
    shared_good <= (tail_lanes[3] ? tail_state : engine_state) == RESIDUE;

  // MERGE
  logic old_bad;
  logic old_check;
  logic shared;

  assign {out_data, out_old_lanes, out_old_end, old_bad, old_check, out_old_eof_code,
          out_new_start, out_new_lanes, out_new_bad, out_new_sof_code} = delay_fields[LATENCY];

  assign shared = old_check && out_new_start && out_new_lanes != '0;

  // Only a frame of good length is checked, so a CRC error is never a length error too
  assign out_valid         = delay_valid[LATENCY];
  assign out_old_crc_error = old_check && !(shared ? shared_good : result_valid && result_good);
  assign out_old_bad       = old_bad || out_old_crc_error;

endmodule
