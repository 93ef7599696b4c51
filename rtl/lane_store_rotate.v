// Store input register, store byte rotator and request byte masks.
module lane_store_rotate (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         te_st_valid,
  output reg          te_st_ready,
  input  wire [511:0] te_st_data,
  input  wire         te_st_last,

  output reg          held_valid,
  output reg          held_last,
  input  wire         take,

  input  wire [5:0]   offset,
  input  wire [2:0]   size,
  input  wire [1:0]   kind,        // 0 element, 1 bytes from offset up, 2 bytes below offset
  output wire [511:0] line_data,
  output reg  [63:0]  line_mask
);

  // INPUT REGISTER
  reg [511:0] held_data;

  wire accept = te_st_valid & te_st_ready;
  wire held_d = (held_valid & ~take) | accept;
  wire held_clk;

  agu_clock_gate u_gate_held (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always @(posedge held_clk) begin
    if (!rst_n)
      held_last <= 1'b0;
    else
      held_last <= te_st_last;
  end

  always @(posedge held_clk)
    held_data <= te_st_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      te_st_ready <= 1'b0;
    end else begin
      held_valid  <= held_d;
      te_st_ready <= ~held_d;
    end
  end

  // ROTATE LEFT BY THE LINE OFFSET
  wire [511:0] shift32 = offset[5] ? {held_data[255:0], held_data[511:256]} : held_data;
  wire [511:0] shift16 = offset[4] ? {shift32[383:0], shift32[511:384]} : shift32;
  wire [511:0] shift8  = offset[3] ? {shift16[447:0], shift16[511:448]} : shift16;
  wire [511:0] shift4  = offset[2] ? {shift8[479:0], shift8[511:480]} : shift8;
  wire [511:0] shift2  = offset[1] ? {shift4[495:0], shift4[511:496]} : shift4;
  wire [511:0] shift1  = offset[0] ? {shift2[503:0], shift2[511:504]} : shift2;

  assign line_data = shift1;

  // BYTE MASK
  wire [6:0] limit = {1'b0, offset} + (7'd1 << size);

  integer b;

  always @(*) begin
    for (b = 0; b < 64; b = b + 1) begin
      case (kind)
        2'd1:    line_mask[b] = b >= offset;
        2'd2:    line_mask[b] = b < offset;
        default: line_mask[b] = (b >= offset) && (b < limit);
      endcase
    end
  end

endmodule
