// Lane partition: descriptor to element streams and line requests.
module agu_lane #(
  parameter OPEN_LINES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  output wire         te_ld_valid,
  input  wire         te_ld_ready,
  output wire [511:0] te_ld_data,
  output wire         te_ld_last,

  input  wire         te_st_valid,
  output wire         te_st_ready,
  input  wire [511:0] te_st_data,
  input  wire         te_st_last,

  input  wire         desc_valid,
  output wire         desc_ready,
  input  wire [63:0]  desc_data,

  input  wire         hold,
  input  wire         err_clear,
  output wire         busy,
  output wire         error,
  output wire         st_idle,

  output wire         req_valid,
  input  wire         req_ready,
  output wire         req_write,
  output wire [25:0]  req_addr,
  output wire [5:0]   req_slot,
  output wire [511:0] req_data,
  output wire [63:0]  req_mask,

  input  wire         rsp_valid,
  input  wire [5:0]   rsp_slot,
  input  wire [511:0] rsp_data
);

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  wire unused_scan = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // DESCRIPTORS
  wire         start;
  wire         finish;
  wire         active_valid;
  wire [255:0] active;
  wire [3:0]   active_single;
  wire         active_split;
  wire         next_full;
  wire         next_store;
  wire         invalid;

  lane_desc u_desc (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .finish        (finish),
    .start         (start),
    .active_valid  (active_valid),
    .active        (active),
    .active_single (active_single),
    .active_split  (active_split),
    .next_full     (next_full),
    .next_store    (next_store),
    .invalid       (invalid)
  );

  // ADDRESS GENERATOR
  wire        item_valid;
  wire        item_take;
  wire        item_store;
  wire        item_unit;
  wire [31:0] item_addr;
  wire [2:0]  item_size;
  wire        item_last;
  wire        item_emit;
  wire        item_upper;
  wire        load_held;
  wire        store_held;

  lane_addrgen u_addrgen (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .active_valid  (active_valid),
    .active        (active),
    .active_single (active_single),
    .active_split  (active_split),
    .hold          (hold),
    .finish        (finish),
    .item_valid    (item_valid),
    .item_take     (item_take),
    .item_store    (item_store),
    .item_unit     (item_unit),
    .item_addr     (item_addr),
    .item_size     (item_size),
    .item_last     (item_last),
    .item_emit     (item_emit),
    .item_upper    (item_upper),
    .load_held     (load_held),
    .store_held    (store_held)
  );

  // STORE DATA
  wire         store_valid;
  wire         store_last;
  wire         store_take;
  wire [1:0]   mask_kind;
  wire [511:0] store_line;
  wire [63:0]  request_mask;

  lane_store_rotate u_store_rotate (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .te_st_valid (te_st_valid),
    .te_st_ready (te_st_ready),
    .te_st_data  (te_st_data),
    .te_st_last  (te_st_last),
    .held_valid  (store_valid),
    .held_last   (store_last),
    .take        (store_take),
    .offset      (item_addr[5:0]),
    .size        (item_size),
    .kind        (mask_kind),
    .line_data   (store_line),
    .line_mask   (request_mask)
  );

  // COALESCER
  wire        store_error;
  wire        pause;
  wire [63:0] slot_used;
  wire        alloc;
  wire [5:0]  alloc_slot;
  wire        queue_full;
  wire        queue_push;
  wire [19:0] queue_entry;
  wire        request_free;
  wire        request_load;
  wire        request_write;
  wire [25:0] request_line;
  wire [5:0]  request_slot;

  lane_coalesce #(
    .OPEN_LINES (OPEN_LINES)
  ) u_coalesce (
    .clk         (clk),
    .rst_n       (rst_n),
    .item_valid  (item_valid),
    .item_take   (item_take),
    .item_store  (item_store),
    .item_unit   (item_unit),
    .item_addr   (item_addr),
    .item_size   (item_size),
    .item_last   (item_last),
    .item_emit   (item_emit),
    .item_upper  (item_upper),
    .store_valid (store_valid),
    .store_last  (store_last),
    .store_take  (store_take),
    .store_error (store_error),
    .pause       (pause),
    .slot_used   (slot_used),
    .alloc       (alloc),
    .alloc_slot  (alloc_slot),
    .queue_full  (queue_full),
    .queue_push  (queue_push),
    .queue_entry (queue_entry),
    .req_free    (request_free),
    .req_load    (request_load),
    .req_write   (request_write),
    .req_line    (request_line),
    .req_slot    (request_slot),
    .mask_kind   (mask_kind)
  );

  // REQUEST
  wire write_held;

  lane_req u_req (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .free       (request_free),
    .load       (request_load),
    .write      (request_write),
    .line       (request_line),
    .slot       (request_slot),
    .data       (store_line),
    .mask       (request_mask),
    .write_held (write_held),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_slot   (req_slot),
    .req_data   (req_data),
    .req_mask   (req_mask)
  );

  // ELEMENT QUEUE
  wire        head_valid;
  wire [19:0] head_entry;
  wire        head_pop;
  wire        queue_occupied;

  lane_element_queue u_element_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (queue_push),
    .push_entry (queue_entry),
    .full       (queue_full),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .occupied   (queue_occupied)
  );

  // STAGING
  wire         line_valid;
  wire         line_ready;
  wire [511:0] line_data;
  wire [5:0]   line_offset;
  wire [2:0]   line_size;
  wire         line_unit;
  wire         line_emit;
  wire         line_last;

  lane_staging #(
    .OPEN_LINES (OPEN_LINES)
  ) u_staging (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .alloc         (alloc),
    .alloc_slot    (alloc_slot),
    .slot_used     (slot_used),
    .rsp_valid     (rsp_valid),
    .rsp_slot      (rsp_slot),
    .rsp_data      (rsp_data),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .head_pop      (head_pop),
    .issue_waiting (item_valid),
    .pause         (pause),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_data     (line_data),
    .line_offset   (line_offset),
    .line_size     (line_size),
    .line_unit     (line_unit),
    .line_emit     (line_emit),
    .line_last     (line_last)
  );

  // LOAD ROTATOR AND OUTPUT
  wire rotate_active;

  lane_load_rotate u_load_rotate (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (line_valid),
    .in_ready    (line_ready),
    .in_data     (line_data),
    .in_offset   (line_offset),
    .in_size     (line_size),
    .in_unit     (line_unit),
    .in_emit     (line_emit),
    .in_last     (line_last),
    .te_ld_valid (te_ld_valid),
    .te_ld_ready (te_ld_ready),
    .te_ld_data  (te_ld_data),
    .te_ld_last  (te_ld_last),
    .active      (rotate_active)
  );

  // STATUS
  reg error_q;
  reg busy_q;
  reg st_idle_q;

  // A store beat taken ahead is left out of st_idle. While a store descriptor waits
  // for it here or in the top's queue, that descriptor keeps stores done low.
  wire desc_in_lane  = next_full | active_valid | load_held | store_held;
  wire load_in_lane  = queue_occupied | line_valid | rotate_active;
  wire store_desc    = (next_full & next_store) | (active_valid & active[32]) | store_held;
  wire store_in_lane = store_desc | write_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      error_q   <= 1'b0;
      busy_q    <= 1'b0;
      st_idle_q <= 1'b0;
    end else begin
      error_q   <= invalid | store_error | (error_q & ~err_clear);
      busy_q    <= desc_in_lane | load_in_lane;
      st_idle_q <= ~store_in_lane;
    end
  end

  assign error   = error_q;
  assign busy    = busy_q;
  assign st_idle = st_idle_q;

endmodule
