// Priority flow control: pause timers from received PFC and the pause state that is sent.
module pfc (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // RECEIVED PFC
  input  logic          rx_valid,
  input  logic [7:0]    rx_class_enable,
  input  logic [127:0]  rx_times,            // class 0 in [127:112]

  // PAUSE STATE TO THE ENCAPSULATION BUFFER
  output logic [7:0]    paused,

  // DECAPSULATION BUFFER STATE
  input  logic [31:0]   queue_xoff,          // port * 8 + priority, from registers
  input  logic          shared_xoff,         // from a register

  // REGISTERS
  input  logic [15:0]   pause_quanta,
  input  logic [7:0]    pfc_enable,

  // PFC FRAMES TO SEND
  output logic          pfc_request,
  output logic [127:0]  pfc_times,           // class 0 in [127:112]
  input  logic          pfc_grant,           // frame contents taken in this cycle
  input  logic          pfc_started          // a PFC frame enters the egress stream
);

  import fcoe_pkg::*;

  // PAUSE TIMERS
  // One quantum is 512 bit times, two core cycles, so the timers count down every other cycle
  logic        tick;
  logic [15:0] timer [PRIORITIES];

  always_ff @(posedge clk) begin
    if (!rst_n)
      tick <= 1'b0;
    else
      tick <= !tick;
  end

  for (genvar p = 0; p < PRIORITIES; p++) begin : g_timer
    logic load;
    logic timer_clk;

    assign load = rx_valid && rx_class_enable[p];

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (load || (tick && timer[p] != 16'd0) || !rst_n),
      .test_enable (scan_en),
      .clk_out     (timer_clk)
    );

    logic [15:0] count;

    always_ff @(posedge timer_clk) begin
      if (!rst_n)
        count <= '0;
      else if (load)
        count <= rx_times[127 - 16 * p -: 16];
      else
        count <= count - 16'd1;
    end

    assign timer[p] = count;

    always_ff @(posedge clk) begin
      if (!rst_n)
        paused[p] <= 1'b0;
      else
        paused[p] <= timer[p] != 16'd0;
    end
  end

  // TRANSMIT STATE
  logic [7:0]  state_next;
  logic [7:0]  state;
  logic        held;
  logic        refresh_due;
  logic [15:0] refresh_count;

  always_comb begin
    for (int p = 0; p < PRIORITIES; p++)
      state_next[p] = pfc_enable[p] && (shared_xoff || queue_xoff[p] || queue_xoff[8 + p] ||
                                        queue_xoff[16 + p] || queue_xoff[24 + p]);
  end

  assign held        = state != 8'd0;
  assign refresh_due = held && (pause_quanta != 16'd0) && (refresh_count == pause_quanta);

  // A change of state asks for a frame; while any priority is held the frame is repeated after
  // half the pause time, counted from the start of the last one. A reset asks for one frame of zero
  // times, so that a fabric paused before the reset resumes at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= '0;
      pfc_request   <= 1'b1;
      refresh_count <= '0;
    end else begin
      state       <= state_next;
      pfc_request <= (pfc_request && !pfc_grant) || refresh_due || (state_next != state);
      if (pfc_started || !held)
        refresh_count <= '0;
      else
        refresh_count <= refresh_count + 16'd1;
    end
  end

  always_comb begin
    for (int p = 0; p < PRIORITIES; p++)
      pfc_times[127 - 16 * p -: 16] = state[p] ? pause_quanta : 16'd0;
  end

endmodule
