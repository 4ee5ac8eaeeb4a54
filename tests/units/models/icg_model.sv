// Behavioural model of the integrated clock gate cell for unit simulation.
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;

  // Transparent while the clock is low
  always_latch begin
    if (!CLK)
      enable_held = ENA | SE;
  end

  assign GCLK = CLK & enable_held;

endmodule
