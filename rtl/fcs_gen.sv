// Appends the Ethernet FCS to each encapsulated frame, one beat a cycle.
module fcs_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // BEATS FROM ENCAPSULATION
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [4:0]   in_empty,
  input  logic [2:0]   in_priority,
  input  logic         in_bad,

  // OUTPUT REGISTER, DRIVES THE enc_* PINS
  input  logic         advance,        // registered copy of enc_ready
  input  logic         slot_sync,      // registered copy of enc_slot_sync
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [4:0]   out_empty,
  output logic [2:0]   out_priority,
  output logic         out_bad,

  output logic         busy
);

  localparam int CRC_LATENCY = 2;

  logic step;            // the output register may load, and the pipeline may move

  // CRC
  // The CRC runs on the input side and its result waits in a two-entry queue
  // until the frame's last beat reaches the merge stage. Two entries suffice
  // because a frame has at least two beats.
  logic        move;
  logic        extra;          // FCS beat goes out this cycle, the pipeline holds
  logic        extra_bad;
  logic [7:0]  in_word_valid;
  logic        crc_valid;
  logic [31:0] crc_fcs;
  logic        crc_good;

  assign move     = step && !extra;
  assign in_ready = move;

  always_comb begin
    for (int i = 0; i < 8; i++)
      in_word_valid[7-i] = (6'(4 * i) < 6'd32 - 6'(in_empty));
  end

  crc32_words #(
    .WORDS   (8),
    .LATENCY (CRC_LATENCY)
  ) u_crc (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid && move),
    .in_first      (in_sop),
    .in_last       (in_eop),
    .in_data       (in_data),
    .in_word_valid (in_word_valid),
    .out_valid     (crc_valid),
    .out_fcs       (crc_fcs),
    .out_good      (crc_good)
  );

  logic [31:0] fcs_entry [2];
  logic [1:0]  fcs_count;
  logic        fcs_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fcs_count <= '0;
    end else begin
      fcs_count <= fcs_count + 2'(crc_valid) - 2'(fcs_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fcs_pop) begin
      fcs_entry[0] <= fcs_entry[1];
      if (crc_valid && fcs_count == 2'd2)
        fcs_entry[1] <= crc_fcs;
      else if (crc_valid)
        fcs_entry[0] <= crc_fcs;
    end else if (crc_valid) begin
      if (fcs_count == 2'd0)
        fcs_entry[0] <= crc_fcs;
      else
        fcs_entry[1] <= crc_fcs;
    end
  end

  // DELAY STAGES
  logic         stage_valid [3];
  logic         stage_sop   [3];
  logic         stage_eop   [3];
  logic [4:0]   stage_empty [3];
  logic [2:0]   stage_priority [3];
  logic         stage_bad   [3];
  logic [2:0]   stage_clk;
  logic [2:0]   stage_load;

  assign stage_load[0] = move && in_valid;
  assign stage_load[1] = move && stage_valid[0];
  assign stage_load[2] = move && stage_valid[1];

  for (genvar s = 0; s < 3; s++) begin : g_stage
    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (stage_load[s]),
      .test_enable (scan_en),
      .clk_out     (stage_clk[s])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        stage_valid[s] <= 1'b0;
        stage_sop[s]   <= 1'b0;
        stage_eop[s]   <= 1'b0;
        stage_empty[s] <= '0;
        stage_priority[s] <= '0;
        stage_bad[s]   <= 1'b0;
      end
    end else if (move) begin
      stage_valid[0]    <= in_valid;
      stage_sop[0]      <= in_sop;
      stage_eop[0]      <= in_eop;
      stage_empty[0]    <= in_empty;
      stage_priority[0] <= in_priority;
      stage_bad[0]      <= in_bad;
      for (int s = 1; s < 3; s++) begin
        stage_valid[s]    <= stage_valid[s-1];
        stage_sop[s]      <= stage_sop[s-1];
        stage_eop[s]      <= stage_eop[s-1];
        stage_empty[s]    <= stage_empty[s-1];
        stage_priority[s] <= stage_priority[s-1];
        stage_bad[s]      <= stage_bad[s-1];
      end
    end
  end

  logic [255:0] stage0_data;
  logic [255:0] stage1_data;
  logic [255:0] stage2_data;

  always_ff @(posedge stage_clk[0])
    stage0_data <= in_data;

  always_ff @(posedge stage_clk[1])
    stage1_data <= stage0_data;

  always_ff @(posedge stage_clk[2])
    stage2_data <= stage1_data;

  // CALENDAR COPY
  // A beat loaded into the output register is written by the top two cycles
  // later, from its boundary flop. land_cycle is the position in this port's
  // own calendar of that cycle, so a beat leaves only when it lands in a slot
  // of the bank pair it belongs to: any slot for a first beat, the pair after
  // the previous beat's for the others.
  logic [3:0] land_cycle;
  logic       land_known;
  logic       land_active;
  logic [1:0] land_pair;
  logic [1:0] next_pair;
  logic       slot_open;
  logic       send_sop;
  logic       send_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_known <= 1'b0;
      land_cycle <= '0;
    end else if (slot_sync) begin
      land_known <= 1'b1;
      land_cycle <= 4'd4;
    end else begin
      land_cycle <= land_cycle + 4'd1;
    end
  end

  assign land_active = land_cycle[3:2] != 2'd0;

  always_comb begin
    case (land_cycle[3:2])
      2'd1:    land_pair = land_cycle[1:0] + 2'd1;
      2'd2:    land_pair = land_cycle[1:0] + 2'd3;
      2'd3:    land_pair = land_cycle[1:0] + 2'd2;
      default: land_pair = land_cycle[1:0];
    endcase
  end

  assign send_valid = extra || stage_valid[2];
  assign send_sop   = !extra && stage_sop[2];
  assign slot_open  = land_known && land_active && (send_sop || land_pair == next_pair);
  assign step       = advance && (!send_valid || slot_open);

  always_ff @(posedge clk) begin
    if (step && send_valid)
      next_pair <= land_pair + 2'd1;
  end

  // MERGE
  // A last beat with room takes the FCS in its first free word; a full last beat
  // is followed by a beat of its own that holds only the FCS.
  logic         last_full;
  logic [255:0] merged;
  logic [2:0]   fcs_word;

  assign last_full = stage_valid[2] && stage_eop[2] && (stage_empty[2] == 5'd0);
  assign fcs_word  = 3'(4'd8 - 4'(stage_empty[2][4:2]));
  assign fcs_pop   = step && (extra || (stage_valid[2] && stage_eop[2] && !last_full));

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (stage_eop[2] && 3'(i) == fcs_word && !last_full)
        merged[255-32*i -: 32] = fcs_entry[0];
      else
        merged[255-32*i -: 32] = stage2_data[255-32*i -: 32];
    end
  end

  logic out_load;
  logic out_clk;

  assign out_load = step && (extra || stage_valid[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_sop      <= 1'b0;
      out_eop      <= 1'b0;
      out_empty    <= '0;
      out_priority <= '0;
      out_bad      <= 1'b0;
      extra        <= 1'b0;
      extra_bad    <= 1'b0;
    end else if (!step) begin
      out_valid <= 1'b0;
    end else if (extra) begin
      out_valid <= 1'b1;
      out_sop   <= 1'b0;
      out_eop   <= 1'b1;
      out_empty <= 5'd28;
      out_bad   <= extra_bad;
      extra     <= 1'b0;
    end else begin
      out_valid    <= stage_valid[2];
      out_sop      <= stage_sop[2];
      out_eop      <= stage_eop[2] && !last_full;
      out_empty    <= (stage_eop[2] && !last_full) ? 5'(stage_empty[2] - 5'd4) : 5'd0;
      out_priority <= stage_priority[2];
      out_bad      <= stage_bad[2] && stage_eop[2] && !last_full;
      extra        <= last_full;
      extra_bad    <= stage_bad[2];
    end
  end

  clock_gate u_out_gate (
    .clk_in      (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .clk_out     (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (extra)
      out_data <= {fcs_entry[0], 224'b0};
    else
      out_data <= merged;
  end

  assign busy = stage_valid[0] || stage_valid[1] || stage_valid[2] || extra || out_valid;

  // The result must be queued by the time the last beat reaches the merge stage
  always_ff @(posedge clk) begin
    if (rst_n && fcs_pop)
      assert (fcs_count != 2'd0)
        else $error("fcs_gen: no FCS queued for a last beat");
  end

endmodule
