// Bank group of a line address.
module merge_bank_select (
  // verilator lint_off UNUSEDSIGNAL
  input  wire [25:0] line_addr,
  // verilator lint_on UNUSEDSIGNAL
  output wire [1:0]  group
);

  assign group = line_addr[1:0];

endmodule
