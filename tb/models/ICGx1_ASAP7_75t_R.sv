// Behavioural model of the kit's integrated clock gate for two-state simulation.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  // The cell's latch is open while CLK is low. Sampling at the falling edge gives the same enable in a
  // zero-delay simulation, and keeps Verilator from passing an enable that changes at the rising edge.
  logic enable;

  always @(negedge CLK)
    enable <= ENA | SE;

  assign GCLK = CLK & enable;

endmodule
