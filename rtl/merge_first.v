// Lowest set bit of a 64-bit vector, as a one-hot vector, in two levels of eight.
module merge_first (
  input  wire [63:0] request,
  output wire [63:0] grant
);

  wire [7:0] group_any;
  wire [7:0] group_first;

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_group
      assign group_any[g] = |request[8*g +: 8];
    end
  endgenerate

  assign group_first = group_any & ~(group_any - 8'd1);

  generate
    for (g = 0; g < 8; g = g + 1) begin : g_member
      wire [7:0] bits = request[8*g +: 8];
      assign grant[8*g +: 8] = group_first[g] ? (bits & ~(bits - 8'd1)) : 8'd0;
    end
  endgenerate

endmodule
