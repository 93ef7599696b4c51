`timescale 1ns / 1ps

// CHAINS and CYCLES come from scripts/scan_shift.sh, and the DUT instance
// with each chain's length and inversion from the database.
module scan_shift_tb;

  localparam real PERIOD = 10.0;     // 100 MHz shift clock
  localparam integer SEARCH_WINDOW = 64;

  // The clock starts high and falls first, so every clock gate loads
  // scan_en before the first rising edge.
  reg clock = 1'b1;
  reg [`CHAINS-1:0] scan_in = '0;
  wire [`CHAINS-1:0] scan_out;

  integer length [0:`CHAINS-1];
  reg parity [0:`CHAINS-1];
  reg [`CHAINS-1:0] pattern [0:`CYCLES-1];
  reg [`CHAINS-1:0] observed [0:`CYCLES-1];

  `include "scan_shift_setup.svh"

  always #(PERIOD / 2) clock = ~clock;

  // PATTERNS
  // One xorshift sequence a chain, each from its own seed.
  reg [31:0] state;
  integer chain;
  integer cycle;
  initial begin
    for (chain = 0; chain < `CHAINS; chain = chain + 1) begin
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (cycle = 0; cycle < `CYCLES; cycle = cycle + 1) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[cycle][chain] = state[0];
      end
    end
  end

  // SHIFT
  // Bit t enters at rising edge t and is read back after rising edge t + length - 1.
  integer failures = 0;
  integer errors;
  integer unknown;
  integer compared;
  integer delay;
  integer found;
  integer inverted;
  initial begin
    for (cycle = 0; cycle < `CYCLES; cycle = cycle + 1) begin
      @(negedge clock);
      if (cycle > 0)
        observed[cycle - 1] = scan_out;
      scan_in = pattern[cycle];
    end
    @(negedge clock);
    observed[`CYCLES - 1] = scan_out;

    // CHECK
    for (chain = 0; chain < `CHAINS; chain = chain + 1) begin
      errors = 0;
      unknown = 0;
      compared = 0;
      for (cycle = length[chain] - 1; cycle < `CYCLES; cycle = cycle + 1) begin
        compared = compared + 1;
        if (observed[cycle][chain] !== (pattern[cycle - length[chain] + 1][chain] ^ parity[chain]))
          errors = errors + 1;
        if (observed[cycle][chain] === 1'bx || observed[cycle][chain] === 1'bz)
          unknown = unknown + 1;
      end
      if (length[chain] < 1 || compared < SEARCH_WINDOW) begin
        $display("chain %0d length %0d FAIL not checked, %0d bits compared", chain, length[chain], compared);
        failures = failures + 1;
      end else if (errors == 0) begin
        $display("chain %0d length %0d PASS %0d bits through in %0d cycles, %0s", chain, length[chain],
                 compared, length[chain], parity[chain] ? "inverted" : "not inverted");
      end else begin
        failures = failures + 1;

        // The delay and inversion at which the last bits do come out, if any.
        found = 0;
        for (delay = 1; delay <= `CYCLES - SEARCH_WINDOW && !found; delay = delay + 1) begin
          for (inverted = 0; inverted <= 1 && !found; inverted = inverted + 1) begin
            found = 1;
            for (cycle = `CYCLES - SEARCH_WINDOW; cycle < `CYCLES; cycle = cycle + 1)
              if (observed[cycle][chain] !== (pattern[cycle - delay + 1][chain] ^ inverted[0]))
                found = 0;
            if (found)
              $display("chain %0d length %0d FAIL %0d of %0d bits wrong (%0d unknown); the pattern comes out after %0d cycles, %0s",
                       chain, length[chain], errors, compared, unknown, delay, inverted ? "inverted" : "not inverted");
          end
        end
        if (!found)
          $display("chain %0d length %0d FAIL %0d of %0d bits wrong (%0d unknown); the pattern does not come out",
                   chain, length[chain], errors, compared, unknown);
      end
    end
    $display("scan_shift_tb failures %0d", failures);
    $finish;
  end

endmodule
