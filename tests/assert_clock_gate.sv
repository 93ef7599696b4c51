// Every clock gate is open while its reset is held, so gated flops see the reset.
package assert_clock_gate_pkg;

  int     gates = 0;           // checkers in the simulation
  int     gates_checked = 0;   // gates seen in reset at least once
  longint checks = 0;
  int     violations = 0;
  int     gates_failed = 0;

endpackage

// One checker is placed on each agu_clock_gate instance. Icarus has no bind,
// so scripts/reset_xcheck.sh lists the instances from the elaborated design
// and connects a checker to each by its hierarchical name.
module assert_clock_gate #(
  parameter string GATE = ""
) (
  input wire clk,
  input wire rst_n,
  input wire enable    // ENA of the ICG
);

  import assert_clock_gate_pkg::*;

  bit checked = 1'b0;
  bit failed = 1'b0;

  initial
    gates++;

  // The ICG latch is open while clk is low and closes on the rising edge, so
  // the enable is checked at the falling edge and holds until that edge.
  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      checks++;
      if (!checked) begin
        checked = 1'b1;
        gates_checked++;
      end
      if (enable !== 1'b1) begin
        violations++;
        if (!failed) begin
          failed = 1'b1;
          gates_failed++;
          if (gates_failed <= 20)
            $display("FAIL clock gate %s enable %b while its reset is held, at %0.3f ns", GATE, enable, $realtime);
        end
      end
    end
  end

endmodule
