// Address generator walking a four-level loop nest with running partial sums.
module lane_addrgen (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         start,
  input  wire         active_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [255:0] active,      // word 1 bits 31:15 are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [3:0]   active_single,
  input  wire         active_split,
  input  wire         hold,
  output wire         finish,

  output reg          item_valid,
  input  wire         item_take,
  output reg          item_store,
  output reg          item_unit,
  output reg  [31:0]  item_addr,
  output reg  [2:0]   item_size,
  output reg          item_last,
  output reg          item_emit,   // 0 only on the first line of an unaligned unit-stride load
  output reg          item_upper,  // unit-stride load line after the first: mask below the offset
  output wire         load_held,
  output wire         store_held
);

  // DESCRIPTOR FIELDS
  wire [31:0] base      = active[31:0];
  wire        op_store  = active[32];
  wire        unit      = active[33];
  wire [2:0]  size_log2 = active[36:34];
  wire [4:0]  wrap_log2 = active[41:37];
  wire        xchg      = active[42];
  wire [1:0]  xa        = active[44:43];
  wire [1:0]  xb        = active[46:45];

  wire [15:0] count  [0:3];
  wire [31:0] stride [0:3];

  assign count[0]  = active[79:64];
  assign count[1]  = active[95:80];
  assign count[2]  = active[111:96];
  assign count[3]  = active[127:112];
  assign stride[0] = active[159:128];
  assign stride[1] = active[191:160];
  assign stride[2] = active[223:192];
  assign stride[3] = active[255:224];

  // STRIDES AFTER THE INDEX EXCHANGE
  wire [31:0] step [0:3];

  genvar level;
  generate
    for (level = 0; level < 4; level = level + 1) begin : g_step
      wire swap_a = xchg & (xa == level);
      wire swap_b = xchg & (xb == level);

      assign step[level] = swap_a ? stride[xb] : (swap_b ? stride[xa] : stride[level]);
    end
  endgenerate

  // WALK STATE
  // Each level counts down the iterations it has left, so the end test is a zero
  // detect on a register.
  reg [15:0] remaining [0:3];
  reg [31:0] partial   [0:3];
  reg        first;          // first item of the descriptor
  reg        extra;          // the closing line of an unaligned unit-stride load
  reg        hold_q;
  reg        skid_valid;     // a second item waits behind the output register

  wire [15:0] last_index     [0:3];
  wire [15:0] remaining_step [0:3];
  wire [3:0]  at_end;

  // The counters of a new descriptor are loaded by its first step, so the first item
  // tests the counts themselves.
  generate
    for (level = 0; level < 4; level = level + 1) begin : g_end
      assign last_index[level]     = count[level] - 16'd1;
      assign remaining_step[level] = (first ? last_index[level] : remaining[level]) - 16'd1;
      assign at_end[level]         = first ? active_single[level] : (remaining[level] == 16'd0);
    end
  endgenerate

  wire need_extra = active_split;
  wire loop_done  = &at_end;
  wire last_now   = extra | (loop_done & ~need_extra);

  // Lowest level that still counts up
  reg [1:0] carry_level;

  always @(*) begin
    if (!at_end[0])
      carry_level = 2'd0;
    else if (!at_end[1])
      carry_level = 2'd1;
    else if (!at_end[2])
      carry_level = 2'd2;
    else if (!at_end[3])
      carry_level = 2'd3;
    else
      carry_level = 2'd0;
  end

  wire [31:0] sum = partial[carry_level] + step[carry_level];

  // OUTPUT ADDRESS
  wire [31:0] wrap_mask = ~(32'hffffffff << wrap_log2);
  wire [31:0] offset    = (wrap_log2 == 5'd0) ? partial[0] : (partial[0] & wrap_mask);
  wire [31:0] address   = base + offset;

  wire advance = active_valid & ~hold_q & ~skid_valid;

  assign finish = advance & last_now;

  always @(posedge clk) begin
    if (!rst_n)
      hold_q <= 1'b0;
    else
      hold_q <= hold;
  end

  // STEP
  wire walk_clk;

  agu_clock_gate u_gate_walk (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (start | advance),
    .test_en (scan_en),
    .gclk    (walk_clk)
  );

  integer j;

  always @(posedge walk_clk) begin
    if (!rst_n || start) begin
      for (j = 0; j < 4; j = j + 1) begin
        remaining[j] <= 16'd0;
        partial[j]   <= 32'd0;
      end
      first <= 1'b1;
      extra <= 1'b0;
    end else if (advance && !last_now) begin
      first <= 1'b0;
      if (loop_done) begin
        extra      <= 1'b1;
        partial[0] <= sum;
      end else begin
        for (j = 0; j < 4; j = j + 1) begin
          if (j < carry_level) begin
            remaining[j] <= last_index[j];
            partial[j]   <= sum;
          end else if (j[1:0] == carry_level) begin
            remaining[j] <= remaining_step[j];
            partial[j]   <= sum;
          end else if (first) begin
            remaining[j] <= last_index[j];
          end
        end
      end
    end
  end

  // OUTPUT REGISTER AND SKID
  // The coalescer's take reaches only these two entries. The walk advances while the
  // skid entry is empty, so its enables come from flops alone.
  reg        skid_store;
  reg [38:0] skid_item;

  wire [38:0] fresh = {unit, address, size_log2, last_now, ~(need_extra & first), need_extra & ~first};

  wire item_free = ~item_valid | item_take;
  wire item_load = item_free & (skid_valid | advance);
  wire skid_load = advance & ~item_free;

  always @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item_store <= 1'b0;
      skid_valid <= 1'b0;
      skid_store <= 1'b0;
    end else begin
      item_valid <= skid_valid | advance | ~item_free;
      if (item_load)
        item_store <= skid_valid ? skid_store : op_store;
      if (skid_valid)
        skid_valid <= ~item_free;
      else
        skid_valid <= skid_load;
      if (skid_load)
        skid_store <= op_store;
    end
  end

  always @(posedge clk) begin
    if (item_load)
      {item_unit, item_addr, item_size, item_last, item_emit, item_upper} <= skid_valid ? skid_item : fresh;
    if (skid_load)
      skid_item <= fresh;
  end

  assign load_held  = (item_valid & ~item_store) | (skid_valid & ~skid_store);
  assign store_held = (item_valid & item_store) | (skid_valid & skid_store);

endmodule
