// Behavioural model of the 256-word by 128-bit SRAM macro for unit benches.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Read data hold garbage after any cycle without a read, so that a user who
  // takes them unqualified sees wrong data in the bench.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= {4{32'hDEADBEEF}};
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {4{$urandom}};
    end
  end

endmodule
