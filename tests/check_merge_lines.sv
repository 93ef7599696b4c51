// The drain's copy of each pending line agrees with the tag that the same-line check compares.
module check_merge_lines (
  input wire          clk,
  input wire          rst_n,
  input wire [63:0]   held,          // pending entries in use
  input wire [1663:0] tags,          // tags of the same-line compare
  input wire [1663:0] lines,         // the copy in merge_lines
  input wire [3:0]    drain_grant,
  input wire [5:0]    drain_entry,   // presented entry
  input wire [25:0]   drain_line     // presented line
);

  longint     held_checks = 0;
  longint     drain_checks = 0;
  bit [63:0]  ever_held = '0;
  bit         reset_seen = 1'b0;

  // The state is read at the falling edge, once every register and gated
  // clock of the rising edge has settled.
  always @(negedge clk) begin
    if (rst_n !== 1'b1)
      reset_seen = 1'b1;
    else if (reset_seen) begin

      // HELD ENTRIES
      for (int e = 0; e < 64; e++)
        if (held[e]) begin
          held_checks++;
          ever_held[e] = 1'b1;
          if (lines[26*e +: 26] !== tags[26*e +: 26])
            $error("merge_lines: entry %0d is held with line %07h in the copy and tag %07h",
                   e, lines[26*e +: 26], tags[26*e +: 26]);
        end

      // GRANTED DRAIN
      if (|drain_grant) begin
        drain_checks++;
        if (drain_line !== tags[26*drain_entry +: 26])
          $error("merge_lines: drain of entry %0d granted with line %07h, its tag is %07h",
                 drain_entry, drain_line, tags[26*drain_entry +: 26]);
      end
    end
  end

  final
    $display("merge_lines: %0d held entry cycles and %0d granted drains checked, %0d of 64 entries used",
             held_checks, drain_checks, $countones(ever_held));

endmodule

// The copy's registers are read by name, so the checker is bound only where
// the RTL of merge_pending stands, never into a netlist.
bind merge_pending check_merge_lines u_check_lines (
  .clk         (clk),
  .rst_n       (rst_n),
  .held        (entry_valid),
  .tags        (entry_tag),
  .lines       (u_lines.lines),
  .drain_grant (drain_grant),
  .drain_entry (candidate_entry),
  .drain_line  (candidate_addr)
);
