// Integrated clock gate, held open during reset and scan shift.
module agu_clock_gate (
  input  wire clk,
  input  wire rst_n,    // synchronous core reset; forces the gate open
  input  wire en,
  input  wire test_en,  // scan_en
  output wire gclk
);

  // Open during reset so that every register behind the gate sees the reset
  wire enable = en | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
