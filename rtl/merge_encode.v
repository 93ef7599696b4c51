// Index of the set bit of a one-hot 64-bit vector.
module merge_encode (
  // verilator lint_off UNUSEDSIGNAL
  input  wire [63:0] onehot,            // bit 0 gives index 0 and needs no term
  // verilator lint_on UNUSEDSIGNAL
  output wire [5:0]  index
);

  genvar b;
  generate
    for (b = 0; b < 6; b = b + 1) begin : g_bit
      wire [63:0] pick;
      genvar e;
      for (e = 0; e < 64; e = e + 1) begin : g_entry
        if (((e >> b) % 2) == 1) begin : g_one
          assign pick[e] = onehot[e];
        end else begin : g_zero
          assign pick[e] = 1'b0;
        end
      end
      assign index[b] = |pick;
    end
  endgenerate

endmodule
