// Simulation model of the kit's integrated clock gate, for local Verilator and Icarus runs.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // Transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
