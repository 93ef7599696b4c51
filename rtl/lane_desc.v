// Descriptor receiver holding the next and the active descriptor.
module lane_desc (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         desc_valid,
  output reg          desc_ready,
  input  wire [63:0]  desc_data,

  input  wire         finish,         // last item of the active descriptor taken this cycle
  output wire         start,          // the active descriptor is replaced this cycle
  output reg          active_valid,
  output reg  [255:0] active,
  output reg  [3:0]   active_single,  // level runs once
  output reg          active_split,   // unaligned unit-stride load, one extra line
  output reg          next_full,
  output wire         next_store,     // the waiting descriptor is a store
  output wire         invalid         // a complete descriptor is dropped this cycle
);

  // BEAT ASSEMBLY
  reg  [1:0]   beat;
  wire [255:0] next_desc;

  wire accept = desc_valid & desc_ready;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_beat
      wire        beat_clk;
      reg  [63:0] words;

      agu_clock_gate u_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (accept & (beat == k)),
        .test_en (scan_en),
        .gclk    (beat_clk)
      );

      always @(posedge beat_clk)
        words <= desc_data;

      assign next_desc[64*k+63:64*k] = words;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      beat <= 2'd0;
    else if (accept)
      beat <= beat + 2'd1;
  end

  // FIELDS OF THE WAITING DESCRIPTOR
  wire [4:0]  base_low  = next_desc[4:0];
  wire        unit      = next_desc[33];
  wire [2:0]  size_log2 = next_desc[36:34];
  wire [4:0]  wrap_log2 = next_desc[41:37];
  wire        xchg      = next_desc[42];
  wire [15:0] count0    = next_desc[79:64];
  wire [15:0] count1    = next_desc[95:80];
  wire [15:0] count2    = next_desc[111:96];
  wire [15:0] count3    = next_desc[127:112];
  wire [31:0] stride0   = next_desc[159:128];
  wire [4:0]  stride1_low = next_desc[164:160];
  wire [4:0]  stride2_low = next_desc[196:192];
  wire [4:0]  stride3_low = next_desc[228:224];

  // VALIDITY
  wire counts_ok = (count0 != 16'd0) & (count1 != 16'd0) & (count2 != 16'd0) & (count3 != 16'd0);

  wire unit_ok = (stride0 == 32'd64) & (count1 == 16'd1) & (count2 == 16'd1) & (count3 == 16'd1) & (wrap_log2 == 5'd0) & ~xchg;

  wire [4:0] align_mask = ~(5'b11111 << size_log2);
  wire [4:0] low_bits   = base_low | stride0[4:0] | stride1_low | stride2_low | stride3_low;
  wire       aligned    = (low_bits & align_mask) == 5'd0;
  wire       wrap_ok    = (wrap_log2 == 5'd0) | (wrap_log2 >= {2'b00, size_log2});
  wire       strided_ok = (size_log2 <= 3'd5) & aligned & wrap_ok;

  wire next_ok = counts_ok & (unit ? unit_ok : strided_ok);

  assign next_store = next_desc[32];

  // HAND-OVER TO THE ADDRESS GENERATOR
  assign invalid = next_full & ~next_ok;
  assign start   = next_full & next_ok & (~active_valid | finish);

  wire next_full_d = next_full ? ~(invalid | start) : (accept & (beat == 2'd3));

  always @(posedge clk) begin
    if (!rst_n) begin
      next_full  <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      next_full  <= next_full_d;
      desc_ready <= ~next_full_d;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      active_valid <= 1'b0;
    else if (start)
      active_valid <= 1'b1;
    else if (finish)
      active_valid <= 1'b0;
  end

  wire active_clk;

  agu_clock_gate u_gate_active (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (start),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  // The end-test flags are registered with the descriptor, so that the address
  // generator's last-item decision starts at flops.
  wire next_split = unit & ~next_desc[32] & (next_desc[5:0] != 6'd0);

  always @(posedge active_clk) begin
    active        <= next_desc;
    active_single <= {count3 == 16'd1, count2 == 16'd1, count1 == 16'd1, count0 == 16'd1};
    active_split  <= next_split;
  end

endmodule
