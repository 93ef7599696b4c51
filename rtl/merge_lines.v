// Line of each pending entry, written when the entry is claimed and read by entry number.
module merge_lines (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        write,
  input  wire [5:0]  write_entry,
  input  wire [25:0] write_line,
  input  wire [5:0]  read_entry,
  output wire [25:0] read_line
);

  wire [1663:0] lines;

  genvar e;
  generate
    for (e = 0; e < 64; e = e + 1) begin : g_entry
      wire       line_clk;
      reg [25:0] line;

      agu_clock_gate u_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (write & (write_entry == e)),
        .test_en (scan_en),
        .gclk    (line_clk)
      );

      always @(posedge line_clk) begin
        line <= write_line;
      end

      assign lines[26*e +: 26] = line;
    end
  endgenerate

  // READ
  reg [25:0] selected;
  integer r;
  always @(*) begin
    selected = 26'd0;
    for (r = 0; r < 64; r = r + 1) begin
      selected = selected | (lines[26*r +: 26] & {26{read_entry == r}});
    end
  end

  assign read_line = selected;

endmodule
