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
  input  logic [10:0]   pause_quantum,       // core cycles, 8 fraction bits
  input  logic [7:0]    pfc_enable,

  // PFC FRAMES TO SEND
  output logic          pfc_request,
  output logic [127:0]  pfc_times,           // class 0 in [127:112]
  input  logic          pfc_grant,           // frame contents taken in this cycle
  input  logic          pfc_started          // a PFC frame enters the egress stream
);

  import fcoe_pkg::*;

  // PAUSE TIMERS
  // Each timer keeps the time left in its current quantum, in 1/256 core cycles, so that a pause
  // of n quanta ends exactly ceil(n * quantum) cycles after its load. A quantum below one cycle
  // counts as one cycle, because a timer takes at most one quantum a cycle.
  localparam logic [10:0] CYCLE = 11'h100;

  logic [10:0] quantum;
  logic [10:0] step;
  logic [15:0] timer [PRIORITIES];

  assign quantum = pause_quantum[10:8] == 3'd0 ? CYCLE : pause_quantum;

  // The end of a quantum adds the next one less the cycle that ends it. Timers take the
  // registered step alone, so that every quantum has one length.
  always_ff @(posedge clk)
    step <= quantum - CYCLE;

  for (genvar p = 0; p < PRIORITIES; p++) begin : g_timer
    logic        load;
    logic        timer_clk;
    logic        quantum_clk;
    logic [15:0] count;
    logic [2:0]  remaining;       // whole cycles left in the current quantum
    logic        remaining_whole; // the time left is a whole number of cycles
    logic [10:0] following;     // time left after the next quantum end
    logic        quantum_end;
    logic [7:0]  following_low;
    logic        carry;

    assign load        = rx_valid && rx_class_enable[p];
    assign quantum_end = remaining == 3'd0 || (remaining == 3'd1 && remaining_whole);

    // The time left after an end is the time left at it plus the step, worked out a quantum
    // ahead. At the end the time left is at most one cycle, and exactly one cycle (bit 8 set)
    // only with a low byte of zero, so the low byte's carry and that cycle never meet. The time
    // left in the current quantum keeps its whole cycles and whether it is whole: its fraction
    // decides nothing before the quantum ends.
    assign {carry, following_low} = {1'b0, following[7:0]} + {1'b0, step[7:0]};

    // The count's clock opens at the end of each quantum, and the time left runs on its own
    // gate while the count is not zero
    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (load || (quantum_end && count != 16'd0) || !rst_n),
      .test_enable (scan_en),
      .clk_out     (timer_clk)
    );

    clock_gate u_quantum_gate (
      .clk_in      (clk),
      .enable      (load || count != 16'd0 || !rst_n),
      .test_enable (scan_en),
      .clk_out     (quantum_clk)
    );

    always_ff @(posedge timer_clk) begin
      if (!rst_n)
        count <= '0;
      else if (load)
        count <= rx_times[127 - 16 * p -: 16];
      else
        count <= count - 16'd1;
    end

    // No reset: a load sets both before the count leaves zero. A load takes one quantum
    // (step + 1 cycle), and the time left after its end is twice the step's low byte over the
    // step's integer part, with bit 8 set where that byte is zero.
    always_ff @(posedge quantum_clk) begin
      if (load) begin
        remaining       <= step[10:8] + 3'd1;
        remaining_whole <= step[7:0] == 8'd0;
        following <= {step[10:8] + {2'd0, step[7]} + {2'd0, step[7:0] == 8'd0}, step[6:0], 1'b0};
      end else if (quantum_end) begin
        remaining       <= following[10:8];
        remaining_whole <= following[7:0] == 8'd0;
        following <= {step[10:8] + {2'd0, carry} + {2'd0, following[7:0] == 8'd0}, following_low};
      end else begin
        remaining <= remaining - 3'd1;
      end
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
  logic        refresh_asked;     // a refresh is requested for the running interval
  logic [15:0] refresh_count;

  always_comb begin
    for (int p = 0; p < PRIORITIES; p++)
      state_next[p] = pfc_enable[p] && (shared_xoff || queue_xoff[p] || queue_xoff[8 + p] ||
                                        queue_xoff[16 + p] || queue_xoff[24 + p]);
  end

  assign held        = state != 8'd0;
  // The count runs on until the requested frame starts, and a write can lower PAUSE_QUANTA
  // below it, so an interval ends once the count reaches the register and asks for one frame
  assign refresh_due = held && (pause_quanta != 16'd0) && (refresh_count >= pause_quanta) &&
                       !refresh_asked;

  // A change of state asks for a frame; while any priority is held the frame is repeated every
  // PAUSE_QUANTA cycles, counted from the start of the last one. A reset asks for one frame of
  // zero times, so that a fabric paused before the reset resumes at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= '0;
      pfc_request   <= 1'b1;
      refresh_count <= '0;
      refresh_asked <= 1'b0;
    end else begin
      state       <= state_next;
      pfc_request <= (pfc_request && !pfc_grant) || (refresh_due && !pfc_started) ||
                     (state_next != state);
      if (pfc_started || !held) begin
        refresh_count <= '0;
        refresh_asked <= 1'b0;
      end else begin
        refresh_count <= refresh_count + 16'd1;
        if (refresh_due)
          refresh_asked <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PRIORITIES; p++)
      pfc_times[127 - 16 * p -: 16] = state[p] ? pause_quanta : 16'd0;
  end

endmodule
