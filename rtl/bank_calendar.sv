// Fixed 16-cycle bank-pair calendar shared by the fabric side and the four ports.
module bank_calendar (
  input  logic            clk,
  input  logic            rst_n,
  output logic [3:0]      cycle,          // calendar position t
  output logic [1:0]      fabric_pair,    // pair owned by the fabric side
  output logic [3:0][1:0] port_pair,      // pair offered to each port
  output logic [3:0]      port_active,    // port has a slot this cycle
  output logic [3:0][1:0] pair_port,      // port that owns each pair
  output logic [3:0]      pair_fabric     // pair belongs to the fabric side
);

  // CYCLE COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 4'd1;
    end
  end

  // PORT OFFSETS
  // Port p uses the offsets of port 0 one round per port later, so every
  // partition keeps the same copy, started by its own synchronizing pulse. Of
  // such tables this one keeps a port that writes its pairs in order at one
  // beat every two cycles, and meets every pair within 9 cycles.
  logic [1:0] round;
  logic [1:0] step;
  logic [3:0][1:0] offset;

  assign round = cycle[3:2];
  assign step  = cycle[1:0];

  always_comb begin
    case (round)
      2'd0:    offset = {2'd1, 2'd3, 2'd2, 2'd0};
      2'd1:    offset = {2'd3, 2'd2, 2'd0, 2'd1};
      2'd2:    offset = {2'd2, 2'd0, 2'd1, 2'd3};
      default: offset = {2'd0, 2'd1, 2'd3, 2'd2};
    endcase
  end

  // SLOTS
  assign fabric_pair = step;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_pair[p]   = step + offset[p];
      port_active[p] = (round != 2'(p));
    end
  end

  always_comb begin
    pair_port   = '0;
    pair_fabric = '0;
    for (int q = 0; q < 4; q++) begin
      pair_fabric[q] = (fabric_pair == 2'(q));
      for (int p = 0; p < 4; p++) begin
        if (port_active[p] && port_pair[p] == 2'(q)) begin
          pair_port[q] = 2'(p);
        end
      end
    end
  end

  // OFFER CHECKS
  logic [15:0] offered;   // bit 4p+q: port p has pair q this cycle

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        offered[4*p+q] = port_active[p] && port_pair[p] == 2'(q);
      end
    end
  end

  // The window opens only after 15 cycles out of reset, since a reset of several cycles
  // stops the offers
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5)
    && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8) && $past(rst_n, 9) && $past(rst_n, 10)
    && $past(rst_n, 11) && $past(rst_n, 12) && $past(rst_n, 13) && $past(rst_n, 14) && $past(rst_n, 15) |->
    &(offered | $past(offered, 1) | $past(offered, 2) | $past(offered, 3)
      | $past(offered, 4) | $past(offered, 5) | $past(offered, 6) | $past(offered, 7)
      | $past(offered, 8) | $past(offered, 9) | $past(offered, 10) | $past(offered, 11)
      | $past(offered, 12) | $past(offered, 13) | $past(offered, 14) | $past(offered, 15)))
    else $error("a port was not offered every bank pair within 16 cycles");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(port_active[0] && port_active[1] && port_active[2] && port_active[3]))
    else $error("calendar offers all four ports in one cycle");

endmodule
