// Receive front end of a port: delineation, FC CRC check and the crossing to the core clock.
module rx_front #(
  parameter int DEPTH = 8
) (
  input  logic         fc_rx_clk,
  input  logic         fc_rx_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // PINS (fc_rx_clk)
  input  logic [127:0] fc_rx_data,
  input  logic [3:0]   fc_rx_ctrl,
  input  logic         fc_rx_valid,

  // CONTENT ENTRIES (core_clk)
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_words,
  output logic [7:0]   out_lanes,
  output logic         out_start,
  output logic         out_end,
  output logic [7:0]   out_sof_code,
  output logic [7:0]   out_eof_code,
  output logic         out_bad,
  output logic         out_crc_error,
  output logic         out_length_error,
  output logic         out_link_up,
  input  logic         core_hold,

  // EVENTS (fc_rx_clk)
  output logic [2:0]   rx_rrdy_add,
  output logic         rx_frame_seen,
  output logic         rx_frame_dropped,
  output logic         rx_link_up
);

  // DELINEATION
  logic         word_valid;
  logic [127:0] word_data;
  logic [3:0]   old_lanes;
  logic         old_end;
  logic         old_bad;
  logic         old_check;
  logic [7:0]   old_eof_code;
  logic         new_start;
  logic [3:0]   new_lanes;
  logic         new_bad;
  logic [7:0]   new_sof_code;
  logic         crc_valid;
  logic         crc_first;
  logic         crc_last;
  logic [3:0]   crc_lanes;

  rx_delineate u_delineate (
    .clk          (fc_rx_clk),
    .rst_n        (fc_rx_rst_n),
    .fc_rx_data   (fc_rx_data),
    .fc_rx_ctrl   (fc_rx_ctrl),
    .fc_rx_valid  (fc_rx_valid),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .old_lanes    (old_lanes),
    .old_end      (old_end),
    .old_bad      (old_bad),
    .old_check    (old_check),
    .old_eof_code (old_eof_code),
    .new_start    (new_start),
    .new_lanes    (new_lanes),
    .new_bad      (new_bad),
    .new_sof_code (new_sof_code),
    .crc_valid    (crc_valid),
    .crc_first    (crc_first),
    .crc_last     (crc_last),
    .crc_lanes    (crc_lanes),
    .rrdy_add     (rx_rrdy_add)
  );

  // CRC CHECK
  logic         checked_valid;
  logic [127:0] checked_data;
  logic [3:0]   checked_old_lanes;
  logic         checked_old_end;
  logic         checked_old_bad;
  logic         checked_old_crc_error;
  logic [7:0]   checked_old_eof_code;
  logic         checked_new_start;
  logic [3:0]   checked_new_lanes;
  logic         checked_new_bad;
  logic [7:0]   checked_new_sof_code;

  rx_crc u_crc (
    .clk              (fc_rx_clk),
    .rst_n            (fc_rx_rst_n),
    .in_valid         (word_valid),
    .in_data          (word_data),
    .in_old_lanes     (old_lanes),
    .in_old_end       (old_end),
    .in_old_bad       (old_bad),
    .in_old_check     (old_check),
    .in_old_eof_code  (old_eof_code),
    .in_new_start     (new_start),
    .in_new_lanes     (new_lanes),
    .in_new_bad       (new_bad),
    .in_new_sof_code  (new_sof_code),
    .crc_valid        (crc_valid),
    .crc_first        (crc_first),
    .crc_last         (crc_last),
    .crc_lanes        (crc_lanes),
    .out_valid        (checked_valid),
    .out_data         (checked_data),
    .out_old_lanes    (checked_old_lanes),
    .out_old_end      (checked_old_end),
    .out_old_bad      (checked_old_bad),
    .out_old_crc_error(checked_old_crc_error),
    .out_old_eof_code (checked_old_eof_code),
    .out_new_start    (checked_new_start),
    .out_new_lanes    (checked_new_lanes),
    .out_new_bad      (checked_new_bad),
    .out_new_sof_code (checked_new_sof_code)
  );

  // PACKING AND CROSSING
  rx_fifo #(
    .DEPTH (DEPTH)
  ) u_fifo (
    .fc_rx_clk       (fc_rx_clk),
    .fc_rx_rst_n     (fc_rx_rst_n),
    .rx_scan_en      (scan_en),
    .in_valid        (checked_valid),
    .in_data         (checked_data),
    .in_old_lanes    (checked_old_lanes),
    .in_old_end      (checked_old_end),
    .in_old_bad      (checked_old_bad),
    .in_old_crc_error(checked_old_crc_error),
    .in_old_eof_code (checked_old_eof_code),
    .in_new_start    (checked_new_start),
    .in_new_lanes    (checked_new_lanes),
    .in_new_bad      (checked_new_bad),
    .in_new_sof_code (checked_new_sof_code),
    .frame_seen      (rx_frame_seen),
    .frame_dropped   (rx_frame_dropped),
    .link_up         (rx_link_up),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_scan_en    (scan_en),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_words       (out_words),
    .out_lanes       (out_lanes),
    .out_start       (out_start),
    .out_end         (out_end),
    .out_sof_code    (out_sof_code),
    .out_eof_code    (out_eof_code),
    .out_bad         (out_bad),
    .out_crc_error   (out_crc_error),
    .out_length_error(out_length_error),
    .out_link_up     (out_link_up),
    .core_hold       (core_hold)
  );

endmodule
