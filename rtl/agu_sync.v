// Two-stage synchronizer for a level signal.
module agu_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input  wire clk,
  input  wire rst_n,    // synchronous, destination domain
  input  wire d,        // from another clock domain
  output wire q
);

  reg meta;
  reg sync;

  always @(posedge clk) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      sync <= RESET_VALUE;
    end else begin
      meta <= d;
      sync <= meta;
    end
  end

  assign q = sync;

endmodule
