// Sequential cells of the ASAP7 kit for the scan shift simulation, with a clock-to-output delay.
`timescale 1ns / 1ps

// The netlist's clock tree has no delay in simulation, so a flop behind more
// buffers than its neighbour would see the neighbour's new value. The 10 ps
// clock-to-output delay keeps every capture on the value from before the edge.
`define CLOCK_TO_Q #0.010

`define SCAN_FLOP(name, edge_name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(edge_name CLK) QN <= `CLOCK_TO_Q ~(SE ? SI : D); \
endmodule

`define FLOP(name, edge_name) \
module name (output reg QN, input D, input CLK); \
  always @(edge_name CLK) QN <= `CLOCK_TO_Q ~D; \
endmodule

`define FLOP_Q(name, edge_name) \
module name (output reg Q, input D, input CLK); \
  always @(edge_name CLK) Q <= `CLOCK_TO_Q D; \
endmodule

`define LATCH(name, level) \
module name (output reg Q, input D, input CLK); \
  always @(D or CLK) if (CLK == level) Q <= `CLOCK_TO_Q D; \
endmodule

// The enable is latched while the clock is low, so a gate's clock is
// pulled low first in the testbench to load scan_en before the first edge.
`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// SCAN FLOPS
`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// PLAIN FLOPS AND LATCHES
`FLOP(DFFHQNx1_ASAP7_75t_R, posedge)
`FLOP(DFFHQNx2_ASAP7_75t_R, posedge)
`FLOP(DFFHQNx3_ASAP7_75t_R, posedge)
`FLOP(DFFLQNx1_ASAP7_75t_R, negedge)
`FLOP(DFFLQNx2_ASAP7_75t_R, negedge)
`FLOP(DFFLQNx3_ASAP7_75t_R, negedge)
`FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)
`LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// RESET SYNCHRONIZER FLOP
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      QN <= `CLOCK_TO_Q 1'b1;
    else if (!SETN)
      QN <= `CLOCK_TO_Q 1'b0;
    else
      QN <= `CLOCK_TO_Q ~D;
endmodule

// CLOCK GATES
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
