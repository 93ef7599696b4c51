// Staging buffer: return buffer, slot states, element reader and the two memories.
module lane_staging #(
  parameter OPEN_LINES = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         alloc,
  input  wire [5:0]   alloc_slot,
  output reg  [63:0]  slot_used,

  input  wire         rsp_valid,
  input  wire [5:0]   rsp_slot,
  input  wire [511:0] rsp_data,

  input  wire         head_valid,
  input  wire [19:0]  head_entry,
  output wire         head_pop,

  input  wire         issue_waiting,
  output wire         pause,

  output reg          line_valid,
  input  wire         line_ready,
  output wire [511:0] line_data,
  output reg  [5:0]   line_offset,
  output reg  [2:0]   line_size,
  output reg          line_unit,
  output reg          line_emit,
  output reg          line_last
);

  // HEAD ELEMENT
  localparam integer DISTANCE        = OPEN_LINES;
  localparam [5:0]   RETIRE_DISTANCE = DISTANCE[5:0];

  wire       head_retire      = head_entry[19];
  wire       head_first       = head_entry[18];
  wire       head_last        = head_entry[17];
  wire       head_emit        = head_entry[16];
  wire       head_unit        = head_entry[15];
  wire [2:0] head_size        = head_entry[14:12];
  wire [5:0] head_offset      = head_entry[11:6];
  wire [5:0] head_slot        = head_entry[5:0];
  wire [5:0] head_retire_slot = head_slot - RETIRE_DISTANCE;

  // Slot s keeps line half p in memory p ^ s[0]
  wire half_memory = head_offset[5] ^ head_slot[0];
  wire need0       = head_unit | ~half_memory;
  wire need1       = head_unit | half_memory;

  // RETURN BUFFER
  reg  [1:0]   tail;
  reg  [3:0]   buffer_valid;
  reg  [5:0]   buffer_slot  [0:3];
  reg  [3:0]   dirty0;                // half for memory 0 not yet written
  reg  [3:0]   dirty1;
  wire [255:0] buffer_low   [0:3];
  wire [255:0] buffer_high  [0:3];

  wire [255:0] rsp_low  = rsp_data[255:0];
  wire [255:0] rsp_high = rsp_data[511:256];

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_buffer
      wire         buffer_clk;
      reg  [255:0] low;
      reg  [255:0] high;

      agu_clock_gate u_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (rsp_valid & (tail == e)),
        .test_en (scan_en),
        .gclk    (buffer_clk)
      );

      // The line is kept in order and the odd-slot swap is made where it leaves the
      // buffer. rsp_slot arrives on the port budget and cannot select 2,048 data flops.
      always @(posedge buffer_clk) begin
        low  <= rsp_low;
        high <= rsp_high;
      end

      assign buffer_low[e]  = low;
      assign buffer_high[e] = high;
    end
  endgenerate

  // BYPASS LOOKUP
  wire [3:0] hit_vector;

  generate
    for (e = 0; e < 4; e = e + 1) begin : g_hit
      assign hit_vector[e] = buffer_valid[e] & (buffer_slot[e] == head_slot);
    end
  endgenerate

  wire hit = |hit_vector;

  reg [255:0] hit_low;
  reg [255:0] hit_high;

  integer k;

  always @(*) begin
    hit_low  = 256'd0;
    hit_high = 256'd0;
    for (k = 0; k < 4; k = k + 1) begin
      if (hit_vector[k]) begin
        hit_low  = hit_low | buffer_low[k];
        hit_high = hit_high | buffer_high[k];
      end
    end
  end

  // WRITE SELECTION
  // The tail entry is written first when dirty, because the next return overwrites it.
  wire force0 = dirty0[tail];
  wire force1 = dirty1[tail];

  wire [1:0] first_dirty0 = dirty0[0] ? 2'd0 : (dirty0[1] ? 2'd1 : (dirty0[2] ? 2'd2 : 2'd3));
  wire [1:0] first_dirty1 = dirty1[0] ? 2'd0 : (dirty1[1] ? 2'd1 : (dirty1[2] ? 2'd2 : 2'd3));

  wire [1:0] write_entry0 = force0 ? tail : first_dirty0;
  wire [1:0] write_entry1 = force1 ? tail : first_dirty1;

  // WRITE DATA
  wire         write_swap0 = buffer_slot[write_entry0][0];
  wire         write_swap1 = buffer_slot[write_entry1][0];
  wire [255:0] write_data0 = write_swap0 ? buffer_high[write_entry0] : buffer_low[write_entry0];
  wire [255:0] write_data1 = write_swap1 ? buffer_low[write_entry1] : buffer_high[write_entry1];

  // READER
  reg  [63:0] arrived;
  wire        advance = ~line_valid | line_ready;
  wire        memory_ok = (~need0 | ~force0) & (~need1 | ~force1);
  wire        data_ok   = hit | (arrived[head_slot] & memory_ok);

  assign head_pop = head_valid & advance & data_ok;

  wire read0  = head_pop & ~hit & need0;
  wire read1  = head_pop & ~hit & need1;
  wire write0 = ~read0 & (|dirty0);
  wire write1 = ~read1 & (|dirty1);

  wire bypass_load = head_pop & hit;
  wire free        = head_pop & head_retire;

  wire [3:0] free_vector;

  generate
    for (e = 0; e < 4; e = e + 1) begin : g_free
      assign free_vector[e] = free & buffer_valid[e] & (buffer_slot[e] == head_retire_slot);
    end
  endgenerate

  // BUFFER STATE
  always @(posedge clk) begin
    if (!rst_n)
      tail <= 2'd0;
    else if (rsp_valid)
      tail <= tail + 2'd1;
  end

  generate
    for (e = 0; e < 4; e = e + 1) begin : g_state
      wire arrive_here = rsp_valid & (tail == e);

      always @(posedge clk) begin
        if (!rst_n)
          buffer_valid[e] <= 1'b0;
        else if (arrive_here)
          buffer_valid[e] <= 1'b1;
        else if (free_vector[e])
          buffer_valid[e] <= 1'b0;
      end

      always @(posedge clk) begin
        if (arrive_here)
          buffer_slot[e] <= rsp_slot;
      end

      always @(posedge clk) begin
        if (!rst_n)
          dirty0[e] <= 1'b0;
        else if (arrive_here)
          dirty0[e] <= 1'b1;
        else if (free_vector[e] || (write0 && write_entry0 == e))
          dirty0[e] <= 1'b0;
      end

      always @(posedge clk) begin
        if (!rst_n)
          dirty1[e] <= 1'b0;
        else if (arrive_here)
          dirty1[e] <= 1'b1;
        else if (free_vector[e] || (write1 && write_entry1 == e))
          dirty1[e] <= 1'b0;
      end
    end
  endgenerate

  // RETURN REGISTER
  // Only the buffer entry and its flags see rsp_valid in the cycle of the return. The
  // slot's arrived flag is set a cycle later, and until then the buffer hit stands for it.
  reg       return_valid;
  reg [5:0] return_slot;

  always @(posedge clk) begin
    if (!rst_n)
      return_valid <= 1'b0;
    else
      return_valid <= rsp_valid;
  end

  always @(posedge clk)
    return_slot <= rsp_slot;

  // SLOT STATES
  // The allocation is applied a cycle late. The next allocation takes another slot, and
  // a slot is read or freed only many cycles after it was allocated.
  reg       alloc_q;
  reg [5:0] alloc_slot_q;

  always @(posedge clk) begin
    if (!rst_n)
      alloc_q <= 1'b0;
    else
      alloc_q <= alloc;
  end

  always @(posedge clk)
    alloc_slot_q <= alloc_slot;

  genvar s;
  generate
    for (s = 0; s < 64; s = s + 1) begin : g_slot
      always @(posedge clk) begin
        if (!rst_n)
          slot_used[s] <= 1'b0;
        else if (alloc_q && alloc_slot_q == s)
          slot_used[s] <= 1'b1;
        else if (free && head_retire_slot == s)
          slot_used[s] <= 1'b0;
      end

      always @(posedge clk) begin
        if (!rst_n)
          arrived[s] <= 1'b0;
        else if (return_valid && return_slot == s)
          arrived[s] <= 1'b1;
        else if ((alloc_q && alloc_slot_q == s) || (free && head_retire_slot == s))
          arrived[s] <= 1'b0;
      end
    end
  endgenerate

  // STAGING MEMORIES
  wire [255:0] read_data0;
  wire [255:0] read_data1;

  agu_sram_64x256 u_stage_mem0 (
    .clk   (clk),
    .ce    (read0 | write0),
    .we    (write0),
    .addr  (read0 ? head_slot : buffer_slot[write_entry0]),
    .wdata (write_data0),
    .rdata (read_data0)
  );

  agu_sram_64x256 u_stage_mem1 (
    .clk   (clk),
    .ce    (read1 | write1),
    .we    (write1),
    .addr  (read1 ? head_slot : buffer_slot[write_entry1]),
    .wdata (write_data1),
    .rdata (read_data1)
  );

  // BYPASS REGISTER
  reg [255:0] bypass_low;
  reg [255:0] bypass_high;
  wire        bypass_clk;

  agu_clock_gate u_gate_bypass (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (bypass_load),
    .test_en (scan_en),
    .gclk    (bypass_clk)
  );

  always @(posedge bypass_clk) begin
    bypass_low  <= hit_low;
    bypass_high <= hit_high;
  end

  // LINE STAGE
  // The bypass holds its line in order, so only a read from the memories sees the swap.
  wire read_swap   = head_slot[0] & ~hit;
  wire read_source = head_offset[5] ^ read_swap;

  reg line_bypass;
  reg low_source;    // 1: bytes 0 to 31 from memory 1 or the bypass high half
  reg high_source;

  always @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_emit  <= 1'b0;
      line_last  <= 1'b0;
    end else if (advance) begin
      line_valid <= head_pop;
      line_emit  <= head_emit;
      line_last  <= head_last;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      line_bypass <= hit;
      low_source  <= head_unit ? read_swap : read_source;
      high_source <= head_unit ? ~read_swap : read_source;
      line_offset <= head_offset;
      line_size   <= head_size;
      line_unit   <= head_unit;
    end
  end

  // A strided element is copied into both halves, so the rotator finds it at its offset
  wire [255:0] source0 = line_bypass ? bypass_low : read_data0;
  wire [255:0] source1 = line_bypass ? bypass_high : read_data1;

  assign line_data = {(high_source ? source1 : source0), (low_source ? source1 : source0)};

  // ISSUE PAUSE
  // A unit-stride stream that stalls while lines keep returning builds up lines in the
  // buffer. The coalescer skips one issue cycle for each of them (debt), so that a gap in
  // the returns drains the buffer a round trip later. Once a line is pushed out of the
  // buffer before its first element was read, the coalescer stops (brake) until every
  // such line has been read back from the memories, because staged reads and return
  // writes cannot both run at one line a cycle.
  reg [3:0] taken;      // first element of the buffered line has been read
  reg [3:0] debt;
  reg [6:0] staged;     // unit-stride lines pushed out of the buffer before their first read

  wire first_read   = head_pop & head_first;
  wire unit_head    = head_valid & head_unit;
  wire stalled_unit = unit_head & ~advance;
  wire unread       = buffer_valid[tail] & ~taken[tail] & ~(first_read & hit_vector[tail]);
  wire staged_read  = first_read & head_unit & ~hit;
  wire brake        = staged != 7'd0;

  // The tail entry's state is registered beside the return, so the counters below
  // see rsp_valid only through flops and lag the return by one cycle.
  reg unread_q;
  reg stalled_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      unread_q  <= 1'b0;
      stalled_q <= 1'b0;
    end else begin
      unread_q  <= unread;
      stalled_q <= stalled_unit;
    end
  end

  wire push_out      = return_valid & unread_q & unit_head;
  wire stall_arrival = return_valid & stalled_q;

  assign pause = brake | (debt != 4'd0);

  generate
    for (e = 0; e < 4; e = e + 1) begin : g_taken
      always @(posedge clk) begin
        if (!rst_n)
          taken[e] <= 1'b0;
        else if (rsp_valid && tail == e)
          taken[e] <= 1'b0;
        else if (first_read && hit_vector[e])
          taken[e] <= 1'b1;
      end
    end
  endgenerate

  // The count is dropped when no unit-stride element waits, so a strided line that was
  // counted by mistake cannot hold the brake.
  always @(posedge clk) begin
    if (!rst_n || !unit_head)
      staged <= 7'd0;
    else if (push_out && !staged_read)
      staged <= staged + 7'd1;
    else if (staged_read && !push_out && staged != 7'd0)
      staged <= staged - 7'd1;
  end

  always @(posedge clk) begin
    if (!rst_n || brake)
      debt <= 4'd0;
    else
      debt <= debt + {3'd0, stall_arrival & (debt != 4'hf)} - {3'd0, issue_waiting & (debt != 4'd0)};
  end

endmodule
