// Open-line table that folds load elements into line reads and closes lines on own stores.
module lane_coalesce #(
  parameter OPEN_LINES = 8
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         item_valid,
  output wire         item_take,
  input  wire         item_store,
  input  wire         item_unit,
  input  wire [31:0]  item_addr,
  input  wire [2:0]   item_size,
  input  wire         item_last,
  input  wire         item_emit,
  input  wire         item_upper,

  input  wire         store_valid,
  input  wire         store_last,
  output wire         store_take,
  output wire         store_error,   // engine marked last on another element

  input  wire         pause,
  input  wire [63:0]  slot_used,
  output wire         alloc,
  output reg  [5:0]   alloc_slot,

  input  wire         queue_full,
  output wire         queue_push,
  output wire [19:0]  queue_entry,

  input  wire         req_free,
  output wire         req_load,
  output wire         req_write,
  output wire [25:0]  req_line,
  output wire [5:0]   req_slot,
  output wire [1:0]   mask_kind
);

  localparam VICTIM_BITS = (OPEN_LINES > 8) ? 4 : ((OPEN_LINES > 4) ? 3 : 2);

  localparam integer           LAST_LINE     = OPEN_LINES - 1;
  localparam [VICTIM_BITS-1:0] LAST_POSITION = LAST_LINE[VICTIM_BITS-1:0];

  localparam [1:0] MASK_ELEMENT = 2'd0;
  localparam [1:0] MASK_LOWER   = 2'd1;
  localparam [1:0] MASK_UPPER   = 2'd2;

  // OPEN-LINE TABLE
  reg [25:0]            line_tag   [0:OPEN_LINES-1];
  reg [5:0]             line_slot  [0:OPEN_LINES-1];
  reg [OPEN_LINES-1:0]  line_valid;                   // line is open and can be hit
  reg [OPEN_LINES-1:0]  line_held;                    // entry still owns its slot
  reg [VICTIM_BITS-1:0] victim;

  // Unaligned unit-stride stores leave as two writes, lower line first. The upper line
  // address is registered during the lower write to keep the adder out of the match.
  reg        part;
  reg [25:0] upper_line;

  wire unaligned = item_unit & (item_addr[5:0] != 6'd0);

  wire [25:0] item_line = part ? upper_line : item_addr[31:6];

  // MATCH
  wire [OPEN_LINES-1:0] match;
  reg  [5:0]            hit_slot;

  genvar line;
  generate
    for (line = 0; line < OPEN_LINES; line = line + 1) begin : g_match
      assign match[line] = line_valid[line] & (line_tag[line] == item_line);
    end
  endgenerate

  integer i;

  always @(*) begin
    hit_slot = 6'd0;
    for (i = 0; i < OPEN_LINES; i = i + 1) begin
      if (match[i])
        hit_slot = hit_slot | line_slot[i];
    end
  end

  wire hit = |match;

  // DECISION
  wire slot_free = ~slot_used[alloc_slot];

  wire load_go  = item_valid & ~item_store & ~pause & ~queue_full & (hit | (slot_free & req_free));
  wire store_go = item_valid & item_store & store_valid & req_free;
  wire store_end = ~unaligned | part;

  assign alloc       = load_go & ~hit;
  assign item_take   = load_go | (store_go & store_end);
  assign store_take  = store_go & store_end;
  assign store_error = store_take & store_last & ~item_last;

  // REQUEST
  assign req_load  = alloc | store_go;
  assign req_write = item_store;
  assign req_line  = item_line;
  assign req_slot  = item_store ? 6'd0 : alloc_slot;
  assign mask_kind = ~item_unit ? MASK_ELEMENT : ((item_store ? part : item_upper) ? MASK_UPPER : MASK_LOWER);

  // ELEMENT QUEUE ENTRY
  // Slots and table positions advance together, so the slot that a new line pushes out
  // is always alloc_slot - OPEN_LINES and only the retire flag is queued.
  wire       retire     = alloc & line_held[victim];
  wire [5:0] entry_slot = hit ? hit_slot : alloc_slot;

  assign queue_push  = load_go;
  assign queue_entry = {retire, alloc, item_last, item_emit, item_unit, item_size, item_addr[5:0], entry_slot};

  // TABLE UPDATE
  // Every reason to close an open line is collected in line_close. A closed line keeps
  // its slot until its table position is allocated again.
  wire [OPEN_LINES-1:0] line_close = {OPEN_LINES{store_go}} & match;

  generate
    for (line = 0; line < OPEN_LINES; line = line + 1) begin : g_line
      localparam [VICTIM_BITS-1:0] POSITION = line;

      wire allocate_here = alloc & (victim == POSITION);

      always @(posedge clk) begin
        if (!rst_n)
          line_valid[line] <= 1'b0;
        else if (allocate_here)
          line_valid[line] <= 1'b1;
        else if (line_close[line])
          line_valid[line] <= 1'b0;
      end

      always @(posedge clk) begin
        if (!rst_n)
          line_held[line] <= 1'b0;
        else if (allocate_here)
          line_held[line] <= 1'b1;
      end

      always @(posedge clk) begin
        if (allocate_here) begin
          line_tag[line]  <= item_line;
          line_slot[line] <= alloc_slot;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      victim     <= {VICTIM_BITS{1'b0}};
      alloc_slot <= 6'd0;
    end else if (alloc) begin
      victim     <= (victim == LAST_POSITION) ? {VICTIM_BITS{1'b0}} : victim + 1'b1;
      alloc_slot <= alloc_slot + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      part <= 1'b0;
    else if (store_go)
      part <= unaligned & ~part;
  end

  always @(posedge clk)
    upper_line <= item_addr[31:6] + 26'd1;

endmodule
