// Scratchpad port arbiter with its credit counter and port output register.
module merge_arb #(
  parameter [1:0] GROUP = 2'd0
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // READ SLOTS
  input  wire [7:0]    slot_valid,
  input  wire [7:0]    slot_held,
  input  wire [7:0]    slot_released,
  input  wire [7:0]    slot_here,       // slot's line is in this bank group
  input  wire [207:0]  slot_addr,
  input  wire [47:0]   slot_tag,
  input  wire [511:0]  slot_mask,
  input  wire [63:0]   slot_older,
  output wire [7:0]    slot_grant,

  // DRAIN CANDIDATE
  input  wire          candidate_ok,
  input  wire [1:0]    candidate_group,
  input  wire          candidate_first,
  input  wire [25:0]   candidate_addr,
  input  wire [5:0]    candidate_entry,
  input  wire [511:0]  drain_data,      // data macro output, the cycle after the grant
  input  wire [63:0]   drain_mask,
  input  wire          drain_grant,     // decided beside the pending entries by the same order
  input  wire          first_waiting,   // a first-class drain of this group waits
  input  wire          read_turn,       // a waiting read goes ahead of a first-class drain
  output wire          credit_ok,
  output wire          credit_kept,     // credit_ok of the next cycle, whatever is granted
  output wire          credit_left,     // the same if nothing but a read is granted

  // SCRATCHPAD PORT
  output wire          sp_req_valid,
  output wire          sp_req_write,
  output wire [25:0]   sp_req_addr,
  output wire [7:0]    sp_req_tag,
  output wire [511:0]  sp_req_data,
  output wire [63:0]   sp_req_mask,
  input  wire          sp_req_credit
);

  localparam [5:0] CREDITS = 6'd32;

  // REQUESTS FOR THIS PORT
  wire [7:0] to_port = slot_valid & ~slot_held & slot_here;
  wire [7:0] released_request = to_port & slot_released;
  wire [7:0] new_request = to_port & ~slot_released;

  // Released reads go oldest first
  wire [7:0] released_oldest;
  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_oldest
      wire [7:0] older_than;
      genvar o;
      for (o = 0; o < 8; o = o + 1) begin : g_other
        assign older_than[o] = slot_older[8*o + s];
      end
      assign released_oldest[s] = released_request[s] & ~(|(released_request & older_than));
    end
  endgenerate

  // New reads go round robin among lanes, the older slot first within a lane
  reg  [1:0] pointer_q;
  wire [3:0] lane_request;
  wire [3:0] lane_slot;
  reg  [3:0] lane_pick;
  genvar l;
  generate
    for (l = 0; l < 4; l = l + 1) begin : g_lane
      assign lane_request[l] = new_request[2*l] | new_request[2*l+1];
      assign lane_slot[l] = new_request[2*l+1] & (~new_request[2*l] | slot_older[8*(2*l+1) + 2*l]);
    end
  endgenerate

  integer r;
  reg [1:0] lane_index;
  always @(*) begin
    lane_pick = 4'd0;
    for (r = 3; r >= 0; r = r - 1) begin
      lane_index = pointer_q + r[1:0];
      if (lane_request[lane_index])
        lane_pick = 4'd1 << lane_index;
    end
  end

  // The lane after the granted one goes first next time
  wire [1:0] pointer_next = {lane_pick[1] | lane_pick[2], lane_pick[0] | lane_pick[2]};

  wire [7:0] new_pick;
  generate
    for (l = 0; l < 4; l = l + 1) begin : g_new_pick
      assign new_pick[2*l] = lane_pick[l] & ~lane_slot[l];
      assign new_pick[2*l+1] = lane_pick[l] & lane_slot[l];
    end
  endgenerate

  // PRIORITY
  // Urgent drains, then reads, then other drains, except that reads and
  // first-class drains take turns while both wait. After a drain a waiting
  // read goes next, even over a presented urgent drain. After a read a
  // first-class drain goes next, and a read leaves it the last credit while
  // it waits. Among reads, released and new reads take turns while both
  // wait: after a released read a new read goes next, after a new read a
  // released one. A fixed order starves one side when the other keeps the
  // port busy or its credits return one at a time. A released read that
  // waits its turn still leaves ahead of any newer drain of its line,
  // because its slot blocks every entry allocated for that line after it.
  reg  [5:0] credits_q;
  reg        credit_ok_q;
  reg        new_turn_q;
  wire urgent_drain = candidate_ok & (candidate_group == GROUP) & candidate_first;
  wire any_released = |released_request;
  wire any_new = |new_request;
  wire take_new = any_new & (new_turn_q | ~any_released);
  wire read_ok = credit_ok_q & (read_turn | (~urgent_drain & (~first_waiting | (|credits_q[5:1]))));

  assign credit_ok = credit_ok_q;
  assign slot_grant = {8{read_ok}} & (take_new ? new_pick : released_oldest);

  wire grant = drain_grant | (|slot_grant);

  // CREDITS
  // A credit pulse that would take the count above 32 is ignored. The
  // nonzero flag is kept in its own register, because the drain choice and
  // the grant both start from it. It is formed apart from the count, so that
  // the credit input passes one gate on its way to the drain grant.
  reg [5:0] credits_next;
  always @(*) begin
    credits_next = credits_q;
    if (grant && !sp_req_credit)
      credits_next = credits_q - 6'd1;
    else if (!grant && sp_req_credit && credits_q != CREDITS)
      credits_next = credits_q + 6'd1;
  end

  // A grant needs a credit, so the count stays nonzero unless a grant takes the last
  // one. The drain grant is left to the last gate, because the pending entries
  // form the same flag for the presented drain from these two terms.
  assign credit_kept = sp_req_credit | (|credits_q[5:1]);
  assign credit_left = credit_ok_q & ~(|slot_grant);
  wire   credit_next = credit_kept | (credit_left & ~drain_grant);

  always @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= CREDITS;
      credit_ok_q <= 1'b1;
      pointer_q <= 2'd0;
      new_turn_q <= 1'b0;
    end else begin
      credits_q <= credits_next;
      credit_ok_q <= credit_next;
      if (take_new && read_ok)
        pointer_q <= pointer_next;
      if ((any_released || any_new) && read_ok)
        new_turn_q <= ~take_new;
    end
  end

  // ARBITRATION REGISTER, CYCLE 6
  reg         arb_valid_q;
  reg         arb_write_q;
  reg  [25:0] arb_addr_q;
  reg  [7:0]  arb_tag_q;
  reg  [63:0] arb_mask_q;

  reg  [25:0] read_addr;
  reg  [7:0]  read_tag;
  reg  [63:0] read_mask;
  integer g;
  always @(*) begin
    read_addr = 26'd0;
    read_tag = 8'd0;
    read_mask = 64'd0;
    for (g = 0; g < 8; g = g + 1) begin
      read_addr = read_addr | (slot_addr[26*g +: 26] & {26{slot_grant[g]}});
      read_tag = read_tag | ({g[2:1], slot_tag[6*g +: 6]} & {8{slot_grant[g]}});
      read_mask = read_mask | (slot_mask[64*g +: 64] & {64{slot_grant[g]}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      arb_valid_q <= 1'b0;
      arb_write_q <= 1'b0;
    end else begin
      arb_valid_q <= grant;
      arb_write_q <= drain_grant;
    end
  end

  always @(posedge clk) begin
    arb_addr_q <= drain_grant ? candidate_addr : read_addr;
    arb_tag_q <= drain_grant ? {2'b00, candidate_entry} : read_tag;
    arb_mask_q <= read_mask;
  end

  // PORT OUTPUT REGISTER, CYCLE 7
  // Drain data and mask arrive from the macros in cycle 6, one cycle after
  // the grant read them. Each port keeps its own data register, because one
  // register shared by the four ports could not reach pins spread over half
  // the strip within the output budget.
  reg         out_valid_q;
  reg         out_write_q;
  reg  [25:0] out_addr_q;
  reg  [7:0]  out_tag_q;
  reg  [63:0] out_mask_q;
  reg  [511:0] out_data_q;
  wire        out_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_write_q <= 1'b0;
    end else begin
      out_valid_q <= arb_valid_q;
      out_write_q <= arb_write_q;
    end
  end

  agu_clock_gate u_out_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (arb_valid_q),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always @(posedge out_clk) begin
    out_addr_q <= arb_addr_q;
    out_tag_q <= arb_tag_q;
    out_mask_q <= arb_write_q ? drain_mask : arb_mask_q;
    out_data_q <= drain_data & {512{arb_write_q}};
  end

  assign sp_req_valid = out_valid_q;
  assign sp_req_write = out_write_q;
  assign sp_req_addr = out_addr_q;
  assign sp_req_tag = out_tag_q;
  assign sp_req_data = out_data_q;
  assign sp_req_mask = out_mask_q;

endmodule
