// Merge partition: combines partial writes per line and feeds the four scratchpad ports.
module agu_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [7:0]   scan_in,        // chains are stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output wire [7:0]   scan_out,

  input  wire         lane0_req_valid,
  output wire         lane0_req_ready,
  input  wire         lane0_req_write,
  input  wire [25:0]  lane0_req_addr,
  input  wire [5:0]   lane0_req_slot,
  input  wire [511:0] lane0_req_data,
  input  wire [63:0]  lane0_req_mask,

  input  wire         lane1_req_valid,
  output wire         lane1_req_ready,
  input  wire         lane1_req_write,
  input  wire [25:0]  lane1_req_addr,
  input  wire [5:0]   lane1_req_slot,
  input  wire [511:0] lane1_req_data,
  input  wire [63:0]  lane1_req_mask,

  input  wire         lane2_req_valid,
  output wire         lane2_req_ready,
  input  wire         lane2_req_write,
  input  wire [25:0]  lane2_req_addr,
  input  wire [5:0]   lane2_req_slot,
  input  wire [511:0] lane2_req_data,
  input  wire [63:0]  lane2_req_mask,

  input  wire         lane3_req_valid,
  output wire         lane3_req_ready,
  input  wire         lane3_req_write,
  input  wire [25:0]  lane3_req_addr,
  input  wire [5:0]   lane3_req_slot,
  input  wire [511:0] lane3_req_data,
  input  wire [63:0]  lane3_req_mask,

  output wire         sp0_req_valid,
  output wire         sp0_req_write,
  output wire [25:0]  sp0_req_addr,
  output wire [7:0]   sp0_req_tag,
  output wire [511:0] sp0_req_data,
  output wire [63:0]  sp0_req_mask,
  input  wire         sp0_req_credit,

  output wire         sp1_req_valid,
  output wire         sp1_req_write,
  output wire [25:0]  sp1_req_addr,
  output wire [7:0]   sp1_req_tag,
  output wire [511:0] sp1_req_data,
  output wire [63:0]  sp1_req_mask,
  input  wire         sp1_req_credit,

  output wire         sp2_req_valid,
  output wire         sp2_req_write,
  output wire [25:0]  sp2_req_addr,
  output wire [7:0]   sp2_req_tag,
  output wire [511:0] sp2_req_data,
  output wire [63:0]  sp2_req_mask,
  input  wire         sp2_req_credit,

  output wire         sp3_req_valid,
  output wire         sp3_req_write,
  output wire [25:0]  sp3_req_addr,
  output wire [7:0]   sp3_req_tag,
  output wire [511:0] sp3_req_data,
  output wire [63:0]  sp3_req_mask,
  input  wire         sp3_req_credit,

  output wire [3:0]   wr_idle
);

  // LINK BUSES
  wire [3:0]    req_valid = {lane3_req_valid, lane2_req_valid, lane1_req_valid, lane0_req_valid};
  wire [3:0]    req_write = {lane3_req_write, lane2_req_write, lane1_req_write, lane0_req_write};
  wire [103:0]  req_addr = {lane3_req_addr, lane2_req_addr, lane1_req_addr, lane0_req_addr};
  wire [23:0]   req_slot = {lane3_req_slot, lane2_req_slot, lane1_req_slot, lane0_req_slot};
  wire [2047:0] req_data = {lane3_req_data, lane2_req_data, lane1_req_data, lane0_req_data};
  wire [255:0]  req_mask = {lane3_req_mask, lane2_req_mask, lane1_req_mask, lane0_req_mask};
  wire [3:0]    req_ready;

  assign lane0_req_ready = req_ready[0];
  assign lane1_req_ready = req_ready[1];
  assign lane2_req_ready = req_ready[2];
  assign lane3_req_ready = req_ready[3];

  assign scan_out = 8'd0;

  // INPUT REGISTERS
  wire [3:0]    in_valid;
  wire [3:0]    in_write;
  wire [103:0]  in_addr;
  wire [415:0]  check_addr;
  wire [23:0]   in_slot;
  wire [255:0]  in_mask;
  wire [3:0]    write_oldest;
  wire [3:0]    read_advance;
  wire [3:0]    write_admit;
  wire [3:0]    slot_free_next;
  wire [255:0]  beat_west;
  wire [255:0]  beat_east;

  merge_in u_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_slot       (req_slot),
    .req_data       (req_data),
    .req_mask       (req_mask),
    .in_valid       (in_valid),
    .in_write       (in_write),
    .in_addr        (in_addr),
    .check_addr     (check_addr),
    .in_slot        (in_slot),
    .in_mask        (in_mask),
    .write_oldest   (write_oldest),
    .read_advance   (read_advance),
    .write_admit    (write_admit),
    .slot_free_next (slot_free_next),
    .beat_west      (beat_west),
    .beat_east      (beat_east),
    .wr_idle        (wr_idle)
  );

  // WRITE BEAT
  // Joined here, outside the units, so that synthesis keeps the two sides apart
  wire [255:0]  beat_data = beat_west | beat_east;

  // SAME-LINE CHECK
  wire [63:0]   entry_valid;
  wire [63:0]   entry_newest;
  wire [63:0]   entry_open;
  wire [1663:0] entry_tag;
  wire          free_valid;
  wire          pipe_accept;
  wire          admit;
  wire [63:0]   admit_mask;
  wire          apply_valid;
  wire [5:0]    apply_entry;
  wire [63:0]   apply_claim;
  wire [63:0]   apply_hits;
  wire [63:0]   apply_target;
  wire [5:0]    apply_newest;
  wire [25:0]   apply_addr;
  wire [1:0]    apply_group;
  wire [7:0]    apply_blockers;
  wire [63:0]   mark_entries;
  wire [7:0]    slot_grant;
  wire [3:0]    waiting_next;
  wire          drain_waiter;
  wire [3:0]    fresh_waiting;
  wire [3:0]    port_drain_grant;
  wire [7:0]    slot_valid;
  wire [7:0]    slot_held;
  wire [7:0]    slot_released;
  wire [31:0]   slot_port;
  wire [207:0]  slot_addr;
  wire [47:0]   slot_tag;
  wire [511:0]  slot_mask;
  wire [63:0]   slot_older;
  wire          drain_grant;
  wire [5:0]    candidate_entry;
  wire          candidate_newest;
  wire [25:0]   candidate_addr;

  merge_check u_check (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_write          (in_write),
    .in_addr           (in_addr),
    .check_addr        (check_addr),
    .in_slot           (in_slot),
    .in_mask           (in_mask),
    .write_oldest      (write_oldest),
    .read_advance      (read_advance),
    .slot_free_next    (slot_free_next),
    .write_admit       (write_admit),
    .entry_valid       (entry_valid),
    .entry_newest      (entry_newest),
    .entry_open        (entry_open),
    .entry_tag         (entry_tag),
    .free_valid        (free_valid),
    .pipe_accept       (pipe_accept),
    .drain_grant       (drain_grant),
    .drain_entry       (candidate_entry),
    .drain_addr        (candidate_addr),
    .drain_newest      (candidate_newest),
    .admit             (admit),
    .admit_mask        (admit_mask),
    .apply_valid       (apply_valid),
    .apply_entry       (apply_entry),
    .apply_claim       (apply_claim),
    .apply_hits        (apply_hits),
    .apply_target      (apply_target),
    .apply_newest      (apply_newest),
    .apply_addr        (apply_addr),
    .apply_group       (apply_group),
    .apply_blockers    (apply_blockers),
    .mark_entries      (mark_entries),
    .slot_grant        (slot_grant),
    .waiting_next      (waiting_next),
    .drain_waiter      (drain_waiter),
    .fresh_waiting     (fresh_waiting),
    .slot_valid        (slot_valid),
    .slot_held         (slot_held),
    .slot_released     (slot_released),
    .slot_port         (slot_port),
    .slot_addr         (slot_addr),
    .slot_tag          (slot_tag),
    .slot_mask         (slot_mask),
    .slot_older        (slot_older)
  );

  // PENDING ENTRIES
  wire [3:0]    credit_ok;
  wire [3:0]    credit_kept;
  wire [3:0]    credit_left;
  wire [3:0]    read_turn;
  wire          candidate_ok;
  wire [1:0]    candidate_group;
  wire          candidate_first;
  wire [3:0]    first_waiting;
  wire [511:0]  drain_data;
  wire [63:0]   drain_mask;

  merge_pending u_pending (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .admit             (admit),
    .admit_mask        (admit_mask),
    .beat_data         (beat_data),
    .apply_valid       (apply_valid),
    .apply_entry       (apply_entry),
    .apply_claim       (apply_claim),
    .apply_hits        (apply_hits),
    .apply_target      (apply_target),
    .apply_newest      (apply_newest),
    .apply_addr        (apply_addr),
    .apply_group       (apply_group),
    .apply_blockers    (apply_blockers),
    .mark_entries      (mark_entries),
    .slot_valid        (slot_valid),
    .waiting_next      (waiting_next),
    .drain_waiter      (drain_waiter),
    .fresh_waiting     (fresh_waiting),
    .entry_valid       (entry_valid),
    .entry_newest      (entry_newest),
    .entry_open        (entry_open),
    .entry_tag         (entry_tag),
    .free_valid        (free_valid),
    .pipe_accept       (pipe_accept),
    .credit_ok         (credit_ok),
    .credit_kept       (credit_kept),
    .credit_left       (credit_left),
    .read_turn         (read_turn),
    .drain_grant       (port_drain_grant),
    .first_waiting     (first_waiting),
    .candidate_ok      (candidate_ok),
    .candidate_group   (candidate_group),
    .candidate_first   (candidate_first),
    .candidate_addr    (candidate_addr),
    .candidate_entry   (candidate_entry),
    .candidate_newest  (candidate_newest),
    .drain_data        (drain_data),
    .drain_mask        (drain_mask)
  );

  // PORT ARBITERS
  wire [31:0] port_slot_grant;

  assign slot_grant = port_slot_grant[7:0] | port_slot_grant[15:8] | port_slot_grant[23:16] | port_slot_grant[31:24];
  assign drain_grant = |port_drain_grant;

  merge_arb #(
    .GROUP (2'd0)
  ) u_arb0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot_valid      (slot_valid),
    .slot_held       (slot_held),
    .slot_released   (slot_released),
    .slot_here       (slot_port[7:0]),
    .slot_addr       (slot_addr),
    .slot_tag        (slot_tag),
    .slot_mask       (slot_mask),
    .slot_older      (slot_older),
    .slot_grant      (port_slot_grant[7:0]),
    .candidate_ok    (candidate_ok),
    .candidate_group (candidate_group),
    .candidate_first (candidate_first),
    .candidate_addr  (candidate_addr),
    .candidate_entry (candidate_entry),
    .drain_data      (drain_data),
    .drain_mask      (drain_mask),
    .drain_grant     (port_drain_grant[0]),
    .first_waiting   (first_waiting[0]),
    .credit_ok       (credit_ok[0]),
    .credit_kept     (credit_kept[0]),
    .credit_left     (credit_left[0]),
    .read_turn       (read_turn[0]),
    .sp_req_valid    (sp0_req_valid),
    .sp_req_write    (sp0_req_write),
    .sp_req_addr     (sp0_req_addr),
    .sp_req_tag      (sp0_req_tag),
    .sp_req_data     (sp0_req_data),
    .sp_req_mask     (sp0_req_mask),
    .sp_req_credit   (sp0_req_credit)
  );

  merge_arb #(
    .GROUP (2'd1)
  ) u_arb1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot_valid      (slot_valid),
    .slot_held       (slot_held),
    .slot_released   (slot_released),
    .slot_here       (slot_port[15:8]),
    .slot_addr       (slot_addr),
    .slot_tag        (slot_tag),
    .slot_mask       (slot_mask),
    .slot_older      (slot_older),
    .slot_grant      (port_slot_grant[15:8]),
    .candidate_ok    (candidate_ok),
    .candidate_group (candidate_group),
    .candidate_first (candidate_first),
    .candidate_addr  (candidate_addr),
    .candidate_entry (candidate_entry),
    .drain_data      (drain_data),
    .drain_mask      (drain_mask),
    .drain_grant     (port_drain_grant[1]),
    .first_waiting   (first_waiting[1]),
    .credit_ok       (credit_ok[1]),
    .credit_kept     (credit_kept[1]),
    .credit_left     (credit_left[1]),
    .read_turn       (read_turn[1]),
    .sp_req_valid    (sp1_req_valid),
    .sp_req_write    (sp1_req_write),
    .sp_req_addr     (sp1_req_addr),
    .sp_req_tag      (sp1_req_tag),
    .sp_req_data     (sp1_req_data),
    .sp_req_mask     (sp1_req_mask),
    .sp_req_credit   (sp1_req_credit)
  );

  merge_arb #(
    .GROUP (2'd2)
  ) u_arb2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot_valid      (slot_valid),
    .slot_held       (slot_held),
    .slot_released   (slot_released),
    .slot_here       (slot_port[23:16]),
    .slot_addr       (slot_addr),
    .slot_tag        (slot_tag),
    .slot_mask       (slot_mask),
    .slot_older      (slot_older),
    .slot_grant      (port_slot_grant[23:16]),
    .candidate_ok    (candidate_ok),
    .candidate_group (candidate_group),
    .candidate_first (candidate_first),
    .candidate_addr  (candidate_addr),
    .candidate_entry (candidate_entry),
    .drain_data      (drain_data),
    .drain_mask      (drain_mask),
    .drain_grant     (port_drain_grant[2]),
    .first_waiting   (first_waiting[2]),
    .credit_ok       (credit_ok[2]),
    .credit_kept     (credit_kept[2]),
    .credit_left     (credit_left[2]),
    .read_turn       (read_turn[2]),
    .sp_req_valid    (sp2_req_valid),
    .sp_req_write    (sp2_req_write),
    .sp_req_addr     (sp2_req_addr),
    .sp_req_tag      (sp2_req_tag),
    .sp_req_data     (sp2_req_data),
    .sp_req_mask     (sp2_req_mask),
    .sp_req_credit   (sp2_req_credit)
  );

  merge_arb #(
    .GROUP (2'd3)
  ) u_arb3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot_valid      (slot_valid),
    .slot_held       (slot_held),
    .slot_released   (slot_released),
    .slot_here       (slot_port[31:24]),
    .slot_addr       (slot_addr),
    .slot_tag        (slot_tag),
    .slot_mask       (slot_mask),
    .slot_older      (slot_older),
    .slot_grant      (port_slot_grant[31:24]),
    .candidate_ok    (candidate_ok),
    .candidate_group (candidate_group),
    .candidate_first (candidate_first),
    .candidate_addr  (candidate_addr),
    .candidate_entry (candidate_entry),
    .drain_data      (drain_data),
    .drain_mask      (drain_mask),
    .drain_grant     (port_drain_grant[3]),
    .first_waiting   (first_waiting[3]),
    .credit_ok       (credit_ok[3]),
    .credit_kept     (credit_kept[3]),
    .credit_left     (credit_left[3]),
    .read_turn       (read_turn[3]),
    .sp_req_valid    (sp3_req_valid),
    .sp_req_write    (sp3_req_write),
    .sp_req_addr     (sp3_req_addr),
    .sp_req_tag      (sp3_req_tag),
    .sp_req_data     (sp3_req_data),
    .sp_req_mask     (sp3_req_mask),
    .sp_req_credit   (sp3_req_credit)
  );

endmodule
