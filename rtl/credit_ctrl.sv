// Buffer-to-buffer credit of one port in both directions, kept in fc_tx_clk.
module credit_ctrl #(
  parameter int COUNT_BITS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // COUNTS FROM THE OTHER DOMAINS
  input  logic [COUNT_BITS-1:0] passed_count,     // frames received and written toward the core
  input  logic                  passed_up,
  input  logic [COUNT_BITS-1:0] dropped_count,    // frames received and dropped at the front end
  input  logic                  dropped_up,
  input  logic [COUNT_BITS-1:0] returned_count,   // credit_return pulses
  input  logic                  core_up,
  input  logic [COUNT_BITS-1:0] rrdy_count,       // R_RDYs seen by the receiver
  input  logic                  rrdy_up,

  // CORE STATE, SYNCHRONIZED
  input  logic [3:0]            credit_limit,     // TX_CREDIT as taken by the core side
  input  logic                  credit_hold,      // credit_limit may change, load nothing
  input  logic                  flush,            // link reset in progress

  // TRANSMIT CREDIT HANDED TO THE CORE SIDE
  output logic                  credit_grant,     // one more frame may be taken from the top
  input  logic                  grant_up,         // the grant count is up at both ends
  input  logic [3:0]            revoked_count,    // grants given back by the core side
  input  logic                  revoked_up,

  // FRAMER
  output logic [2:0]            rrdy_due,         // R_RDYs due now, at most 7 shown
  input  logic [2:0]            rrdy_sent,        // R_RDYs sent this cycle, never more than due
  output logic                  credit_ok,
  input  logic                  frame_started,

  output logic                  repay_done       // to core_clk: repayment after a core reset is complete
);

  // COUNT DELTAS
  // A count is cleared at both ends while its link is down, so the last value
  // read is forgotten then.
  logic [COUNT_BITS-1:0] passed_last;
  logic [COUNT_BITS-1:0] dropped_last;
  logic [COUNT_BITS-1:0] returned_last;
  logic [COUNT_BITS-1:0] rrdy_last;
  logic [COUNT_BITS-1:0] passed_delta;
  logic [COUNT_BITS-1:0] dropped_delta;
  logic [COUNT_BITS-1:0] returned_delta;
  logic [COUNT_BITS-1:0] rrdy_delta;

  assign passed_delta   = passed_up   ? passed_count   - passed_last   : '0;
  assign dropped_delta  = dropped_up  ? dropped_count  - dropped_last  : '0;
  assign returned_delta = core_up     ? returned_count - returned_last : '0;
  assign rrdy_delta     = rrdy_up     ? rrdy_count     - rrdy_last     : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed_last   <= '0;
      dropped_last  <= '0;
      returned_last <= '0;
      rrdy_last     <= '0;
    end else begin
      passed_last   <= passed_up   ? passed_count   : '0;
      dropped_last  <= dropped_up  ? dropped_count  : '0;
      returned_last <= core_up     ? returned_count : '0;
      rrdy_last     <= rrdy_up     ? rrdy_count     : '0;
    end
  end

  // RECEIVE CREDIT
  // balance counts frames received and not yet answered with R_RDY. In normal
  // operation an R_RDY is owed per credit_return and per frame dropped at the
  // front end. After a core reset every frame in the balance is owed, since the
  // buffer that held the rest was discarded; the core keeps dropping new frames
  // until repay_done, so no frame of the new core epoch enters the balance early.
  logic                  repay;
  logic [4:0]            up_time;
  logic [COUNT_BITS-1:0] owed;
  logic [COUNT_BITS-1:0] balance;
  logic [COUNT_BITS-1:0] balance_add;
  logic [COUNT_BITS-1:0] balance_next;
  logic [COUNT_BITS-1:0] owed_next;
  logic [COUNT_BITS-1:0] sent;
  logic [COUNT_BITS-1:0] due;

  assign sent         = COUNT_BITS'(rrdy_sent);
  assign balance_add  = balance + passed_delta + dropped_delta;
  assign balance_next = (balance_add < sent) ? '0 : balance_add - sent;
  assign owed_next    = owed + returned_delta + dropped_delta - (repay ? '0 : sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repay      <= 1'b1;
      up_time    <= '0;
      owed       <= '0;
      balance    <= '0;
      repay_done <= 1'b0;
    end else begin
      // A link reset restarts credit at both ends: the ledger starts empty with the link
      if (flush) begin
        owed    <= '0;
        balance <= '0;
      end else begin
        balance <= balance_next;
        if (repay && core_up && up_time == 5'd31)
          owed <= balance_next;
        else if (!repay)
          owed <= owed_next;
      end

      if (!core_up) begin
        repay   <= 1'b1;
        up_time <= '0;
      end else if (repay) begin
        if (up_time == 5'd31)
          repay <= 1'b0;
        else
          up_time <= up_time + 5'd1;
      end

      repay_done <= !repay && core_up;
    end
  end

  // Counts arriving this cycle are due at once, to keep the R_RDY return short
  assign due      = repay ? balance_add : owed + returned_delta + dropped_delta;
  assign rrdy_due = flush ? 3'd0 : ((due > COUNT_BITS'(7)) ? 3'd7 : 3'(due));

  // TRANSMIT CREDIT
  // Loaded from TX_CREDIT when the link starts, and again after each link reset. The
  // load waits until both flush and the core side's hold on its copy have been low for
  // three cycles. A core reset raises that hold and returns the copy to its reset value
  // at once, and core_up falls a few cycles later, so no load takes a mixed value.
  logic [3:0] credit;
  logic       credit_loaded;
  logic [4:0] credit_sum;
  logic [1:0] stop_history;
  logic       load;

  assign credit_sum = 5'(credit) + 5'(rrdy_delta) - 5'(frame_started);
  assign load       = core_up && !flush && !credit_hold && stop_history == 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit        <= '0;
      credit_loaded <= 1'b0;
      stop_history  <= 2'b11;
    end else begin
      stop_history  <= {stop_history[0], flush || credit_hold};
      if (flush) begin
        credit        <= '0;
        credit_loaded <= 1'b0;
      end else if (!credit_loaded) begin
        if (load) begin
          credit        <= credit_limit;
          credit_loaded <= 1'b1;
        end
      end else if (rrdy_delta > COUNT_BITS'(15) || credit_sum[4]) begin
        credit <= 4'd15;
      end else begin
        credit <= credit_sum[3:0];
      end
    end
  end

  assign credit_ok = credit_loaded && (credit != 4'd0) && !flush;

  // CREDIT GRANTS
  // handed counts grants not yet matched by a frame start, that is frames the core
  // side may still take plus frames it holds. A grant goes out while credit exceeds
  // it, so the core side never holds a frame beyond credit. Frames the core side holds
  // outlive a flush, but grants it has not used do not: it gives them back during the
  // flush, before the new credit is loaded. The count is signed and never clamped, like
  // the core side's, so that a frame taken without a grant is matched by its start and
  // the two ends cannot drift apart. Both are cleared when the grant count goes down,
  // with the core side's frames.
  logic signed [4:0] handed;
  logic [3:0]        revoked_last;
  logic [3:0]        revoked_delta;

  assign credit_grant  = grant_up && credit_ok && $signed({1'b0, credit}) > handed;
  assign revoked_delta = revoked_up ? revoked_count - revoked_last : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      revoked_last <= '0;
    else
      revoked_last <= revoked_up ? revoked_count : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !grant_up)
      handed <= '0;
    else
      handed <= handed + 5'(credit_grant) - 5'(frame_started) - 5'(revoked_delta);
  end

endmodule
