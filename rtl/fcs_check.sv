// Buffers beats from the decapsulation buffer and checks each frame's Ethernet FCS.
module fcs_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CAPTURED dec_* BEATS
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [4:0]   in_empty,
  output logic         in_ready,       // registered, drives dec_ready
  input  logic         admit,          // the link runs or a frame is in progress

  // BEATS TO DECAPSULATION
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [4:0]   out_empty,
  output logic         out_good        // with out_eop: the FCS is correct
);

  // Ready high in cycle c lets the top read a beat in c + 1 that reaches in_valid
  // in c + 4, through the top's copy of ready, the SRAM, the top's boundary flop
  // and the capture flop. Beats of the last FLIGHT cycles of ready may therefore
  // still arrive, and ready rises only while they and two more fit. The second spare
  // slot keeps ready high while one beat waits for decap, because a single low cycle
  // costs the top's reader its bank-pair slot and starves the transmit FIFO.
  localparam int FLIGHT     = 4;
  localparam int DEPTH      = FLIGHT + 2;
  localparam int ENTRY_BITS = 256 + 1 + 1 + 5;
  localparam int RESULTS    = 4;

  // CRC ON ARRIVAL
  logic [7:0] in_word_valid;
  logic       crc_valid;
  logic [31:0] crc_fcs;
  logic       crc_good;

  always_comb begin
    for (int i = 0; i < 8; i++)
      in_word_valid[7-i] = (6'(4 * i) < 6'd32 - 6'(in_empty));
  end

  crc32_words #(
    .WORDS   (8),
    .LATENCY (2)
  ) u_crc (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_first      (in_sop),
    .in_last       (in_eop),
    .in_data       (in_data),
    .in_word_valid (in_word_valid),
    .out_valid     (crc_valid),
    .out_fcs       (crc_fcs),
    .out_good      (crc_good)
  );

  // RESULT QUEUE
  logic [RESULTS-1:0] result;
  logic [2:0]         result_count;
  logic               result_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result       <= '0;
      result_count <= '0;
    end else begin
      result_count <= result_count + 3'(crc_valid) - 3'(result_pop);
      for (int i = 0; i < RESULTS; i++) begin
        if (result_pop && i < RESULTS - 1)
          result[i] <= result[i+1];
        if (crc_valid && 3'(i) == result_count - 3'(result_pop))
          result[i] <= crc_good;
      end
    end
  end

  // BEAT BUFFER
  logic [ENTRY_BITS-1:0] slot [DEPTH];
  logic [2:0]            count;
  logic [2:0]            count_next;
  logic [2:0]            write_position;
  logic                  pop;
  logic [DEPTH-1:0]      slot_load;
  logic [DEPTH-1:0]      slot_shift;
  logic [DEPTH-1:0]      slot_clk;
  logic                  ready_q;
  logic [FLIGHT-2:0]     ready_history;  // ready of the cycles before this one
  logic [2:0]            outstanding;

  assign count_next     = count + 3'(in_valid) - 3'(pop);
  assign write_position = count - 3'(pop);
  assign in_ready       = ready_q;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_shift[i] = pop && (3'(i) < count - 3'd1);
      slot_load[i]  = slot_shift[i] || (in_valid && write_position == 3'(i));
    end
  end

  always_comb begin
    outstanding = 3'(ready_q);
    for (int i = 0; i < FLIGHT - 1; i++)
      outstanding = outstanding + 3'(ready_history[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      ready_q       <= 1'b0;
      ready_history <= '0;
    end else begin
      count         <= count_next;
      ready_q       <= admit && 4'(count_next) + 4'(outstanding) + 4'd1 <= 4'(DEPTH);
      ready_history <= {ready_history[FLIGHT-3:0], ready_q};
    end
  end

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (slot_load[s]),
      .test_enable (scan_en),
      .clk_out     (slot_clk[s])
    );

    logic [ENTRY_BITS-1:0] entry;

    if (s < DEPTH - 1) begin : g_shift
      always_ff @(posedge slot_clk[s]) begin
        if (slot_shift[s])
          entry <= slot[s+1];
        else
          entry <= {in_data, in_sop, in_eop, in_empty};
      end
    end else begin : g_last
      always_ff @(posedge slot_clk[s])
        entry <= {in_data, in_sop, in_eop, in_empty};
    end

    assign slot[s] = entry;
  end

  // HEAD
  // A last beat waits at the head until its CRC result is queued.
  logic head_eop;

  assign {out_data, out_sop, head_eop, out_empty} = slot[0];
  assign out_eop    = head_eop;
  assign out_good   = result[0];
  assign out_valid  = (count != 3'd0) && (!head_eop || result_count != 3'd0);
  assign pop        = out_valid && out_ready;
  assign result_pop = pop && head_eop;

  always_ff @(posedge clk) begin
    if (rst_n && in_valid)
      assert (count != 3'(DEPTH) || pop)
        else $error("fcs_check: beat arrived with the buffer full");
  end

endmodule
