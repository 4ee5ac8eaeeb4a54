// Synchronizer model for unit simulation whose first stage may resolve a late change either way.
module sync_cell #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  localparam realtime WINDOW = 0.6;   // ns, shorter than any source period

  logic [STAGES-1:0] stage;
  realtime           changed_at;

  initial
    changed_at = -1.0;

  always @(posedge d or negedge d)
    changed_at = $realtime;

  // A bit that changed just before the edge is taken at its old value half of the time
  always_ff @(posedge clk) begin
    logic sampled;
    sampled = d;
    if ($realtime - changed_at < WINDOW && $urandom_range(1) == 1)
      sampled = ~d;
    if (!rst_n)
      stage <= '0;
    else
      stage <= {stage[STAGES-2:0], sampled};
  end

  assign q = stage[STAGES-1];

endmodule
