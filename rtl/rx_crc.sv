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

  // MERGE
  logic old_bad;
  logic old_check;

  assign {out_data, out_old_lanes, out_old_end, old_bad, old_check, out_old_eof_code,
          out_new_start, out_new_lanes, out_new_bad, out_new_sof_code} = delay_fields[LATENCY];

  // Only a frame of good length is checked, so a CRC error is never a length error too
  assign out_valid         = delay_valid[LATENCY];
  assign out_old_crc_error = old_check && !(result_valid && result_good);
  assign out_old_bad       = old_bad || out_old_crc_error;

endmodule
