// Brings a raw active-low reset into one clock domain.
module reset_sync #(
  parameter int STAGES = fcoe_pkg::SYNC_STAGES
) (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  // Assertion also passes through the chain, since every reset is synchronous
  always_ff @(posedge clk)
    stage <= {stage[STAGES-2:0], raw_rst_n};

  assign rst_n = stage[STAGES-1];

endmodule
