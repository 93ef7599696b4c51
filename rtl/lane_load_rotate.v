// Load byte rotator with the unaligned merge and the load output register.
module lane_load_rotate (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         in_valid,
  output wire         in_ready,
  input  wire [511:0] in_data,
  input  wire [5:0]   in_offset,
  input  wire [2:0]   in_size,
  input  wire         in_unit,
  input  wire         in_emit,
  input  wire         in_last,

  output reg          te_ld_valid,
  input  wire         te_ld_ready,
  output reg  [511:0] te_ld_data,
  output reg          te_ld_last,

  output wire         active
);

  // FIRST STAGE: 32, 16 AND 8 BYTES
  wire [511:0] shift32 = in_offset[5] ? {in_data[255:0], in_data[511:256]} : in_data;
  wire [511:0] shift16 = in_offset[4] ? {shift32[127:0], shift32[511:128]} : shift32;
  wire [511:0] shift8  = in_offset[3] ? {shift16[63:0], shift16[511:64]} : shift16;

  reg          first_valid;
  reg  [511:0] first_data;
  reg  [5:0]   first_offset;
  reg  [2:0]   first_size;
  reg          first_unit;
  reg          first_emit;
  reg          first_last;
  reg          skid_valid;

  wire first_load = in_valid & in_ready;
  wire first_clk;

  assign in_ready = ~first_valid | ~skid_valid;

  agu_clock_gate u_gate_first (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (first_load),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  always @(posedge first_clk)
    first_data <= shift8;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_emit  <= 1'b0;
      first_last  <= 1'b0;
    end else if (in_ready) begin
      first_valid <= in_valid;
      first_emit  <= in_emit;
      first_last  <= in_last;
    end
  end

  always @(posedge clk) begin
    if (in_ready) begin
      first_offset <= in_offset;
      first_size   <= in_size;
      first_unit   <= in_unit;
    end
  end

  // SECOND STAGE: 4, 2 AND 1 BYTES
  wire [511:0] shift4 = first_offset[2] ? {first_data[31:0], first_data[511:32]} : first_data;
  wire [511:0] shift2 = first_offset[1] ? {shift4[15:0], shift4[511:16]} : shift4;
  wire [511:0] shift1 = first_offset[0] ? {shift2[7:0], shift2[511:8]} : shift2;

  // UNALIGNED MERGE AND ELEMENT MASK
  // Beat bytes below 64 - offset come from the previous line of a unit-stride stream.
  reg  [511:0] previous;
  reg  [511:0] merged;
  wire [6:0]   split     = 7'd64 - {1'b0, first_offset};
  wire [6:0]   size      = 7'd1 << first_size;
  wire         unaligned = first_unit & (first_offset != 6'd0);

  integer b;

  always @(*) begin
    for (b = 0; b < 64; b = b + 1) begin
      if (unaligned && b < split)
        merged[8*b +: 8] = previous[8*b +: 8];
      else if (first_unit || b < size)
        merged[8*b +: 8] = shift1[8*b +: 8];
      else
        merged[8*b +: 8] = 8'd0;
    end
  end

  wire leave = first_valid & ~skid_valid;
  wire push  = leave & first_emit;

  wire previous_clk;

  agu_clock_gate u_gate_previous (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (leave & first_unit),
    .test_en (scan_en),
    .gclk    (previous_clk)
  );

  always @(posedge previous_clk)
    previous <= shift1;

  // OUTPUT REGISTER AND SKID
  // Only the two gate enables and the flags see te_ld_ready. Everything upstream waits
  // on the registered skid_valid.
  reg [511:0] skid_data;
  reg         skid_last;

  wire output_load = ~te_ld_valid | te_ld_ready;
  wire output_take = output_load & (skid_valid | push);
  wire skid_load   = push & ~output_load;

  wire output_clk;
  wire skid_clk;

  agu_clock_gate u_gate_output (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (output_take),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  agu_clock_gate u_gate_skid (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (skid_load),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always @(posedge output_clk)
    te_ld_data <= skid_valid ? skid_data : merged;

  always @(posedge skid_clk)
    skid_data <= merged;

  always @(posedge clk) begin
    if (!rst_n) begin
      te_ld_valid <= 1'b0;
      te_ld_last  <= 1'b0;
      skid_valid  <= 1'b0;
      skid_last   <= 1'b0;
    end else begin
      te_ld_valid <= skid_valid | push | (te_ld_valid & ~te_ld_ready);
      if (output_take)
        te_ld_last <= skid_valid ? skid_last : first_last;
      if (skid_valid)
        skid_valid <= ~output_load;
      else
        skid_valid <= skid_load;
      if (skid_load)
        skid_last <= first_last;
    end
  end

  assign active = first_valid | skid_valid | te_ld_valid;

endmodule
