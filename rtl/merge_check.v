// Same-line check of the four input registers against the pending tags, and the read slots.
module merge_check (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // INPUT REGISTERS
  input  wire [3:0]    in_valid,
  input  wire [3:0]    in_write,
  input  wire [103:0]  in_addr,
  input  wire [415:0]  check_addr,      // copy c serves entries 16*c to 16*c+15
  input  wire [23:0]   in_slot,
  input  wire [255:0]  in_mask,
  input  wire [3:0]    write_oldest,
  output wire [3:0]    read_advance,
  output wire [3:0]    slot_free_next,
  output wire [3:0]    write_admit,

  // PENDING ENTRIES
  input  wire [63:0]   entry_valid,
  input  wire [63:0]   entry_newest,
  input  wire [63:0]   entry_open,      // newest of its line and may take a merge
  input  wire [1663:0] entry_tag,
  input  wire          free_valid,
  input  wire          pipe_accept,     // no write applied now, and the write pipe is free next cycle
  input  wire          drain_grant,
  input  wire [5:0]    drain_entry,
  input  wire [25:0]   drain_addr,      // line of the presented drain
  input  wire          drain_newest,    // presented drain is the newest entry of its line

  output wire          admit,
  output wire [63:0]   admit_mask,

  // ADMITTED WRITE, APPLIED ONE CYCLE LATER
  input  wire          apply_valid,
  input  wire [5:0]    apply_entry,     // merge target or the claimed free entry
  input  wire [63:0]   apply_claim,     // free entry claimed by the applied write
  output wire [63:0]   apply_hits,      // live entries of the line when it was checked
  output wire [63:0]   apply_target,    // open entry it merges into, if any
  output wire [5:0]    apply_newest,    // newest live entry of the line, if any
  output wire [25:0]   apply_addr,
  output wire [1:0]    apply_group,
  output wire [7:0]    apply_blockers,
  output wire [63:0]   mark_entries,    // marks of the reads checked in the last cycle

  // READ SLOTS, CYCLE 5
  input  wire [7:0]    slot_grant,
  output wire [3:0]    waiting_next,    // unheld reads that stay for each port
  output wire          drain_waiter,    // a held read waits for the presented drain
  output wire [3:0]    fresh_waiting,   // unheld reads loaded in the last cycle, by port
  output wire [7:0]    slot_valid,
  output wire [7:0]    slot_held,
  output wire [7:0]    slot_released,
  output wire [31:0]   slot_port,       // bit 8*g+s: slot s is for bank group g
  output wire [207:0]  slot_addr,
  output wire [47:0]   slot_tag,        // staging slot, the lane is the slot pair
  output wire [511:0]  slot_mask,
  output wire [63:0]   slot_older       // bit 8*i+j: slot i was loaded before slot j
);

  // SAME-LINE COMPARE
  // Four addresses against 64 tags in one cycle; this is the deepest logic of the partition.
  // Only read slots and registers load from it.
  // The hits leave out in_valid, which is applied after the OR and after the encode, so that
  // it drives a few gates rather than the 64 compares of its lane. The marks and the write
  // hits take the hits as they are, because a slot load and write_oldest both need in_valid.
  wire [255:0] hit;
  wire [255:0] newest_hit;
  wire [3:0]   any_hit;
  wire [23:0]  newest_found;
  wire [23:0]  newest_index;
  wire [3:0]   newest_draining;
  wire [3:0]   bypass_hit;
  wire [3:0]   lane_held;

  genvar l;
  genvar e;
  generate
    for (l = 0; l < 4; l = l + 1) begin : g_compare
      for (e = 0; e < 64; e = e + 1) begin : g_entry
        localparam COPY = e / 16;
        assign hit[64*l+e] = entry_valid[e] & (entry_tag[26*e +: 26] == check_addr[104*COPY + 26*l +: 26]);
      end

      // Each copy's 16 hits are joined apart from the others, and kept, so that the OR
      // stands beside its entries and only four wires cross the fence.
      (* keep *) wire [3:0] copy_hit;
      genvar c;
      for (c = 0; c < 4; c = c + 1) begin : g_copy
        assign copy_hit[c] = |hit[64*l + 16*c +: 16];
      end

      assign any_hit[l] = in_valid[l] & (|copy_hit);
      assign newest_hit[64*l +: 64] = hit[64*l +: 64] & entry_newest;

      // NEWEST-HIT ENCODE
      // The encode is split along the copies like the OR. Each part gives the low four index
      // bits of its 16 entries and whether it holds the newest hit, and is kept, so that at
      // most five wires a part cross the fence. The parts are ORed, which gives what one
      // 64-bit encode gives for any input.
      (* keep *) wire [15:0] part_index;
      (* keep *) wire [3:1]  part_found;
      for (c = 0; c < 4; c = c + 1) begin : g_part
        // verilator lint_off UNUSEDSIGNAL
        wire [15:0] part = newest_hit[64*l + 16*c +: 16];   // bit 0 of part 0 gives index 0 and needs no term
        // verilator lint_on UNUSEDSIGNAL
        genvar b;
        for (b = 0; b < 4; b = b + 1) begin : g_bit
          wire [15:0] pick;
          genvar p;
          for (p = 0; p < 16; p = p + 1) begin : g_entry
            if (((p >> b) % 2) == 1) begin : g_one
              assign pick[p] = part[p];
            end else begin : g_zero
              assign pick[p] = 1'b0;
            end
          end
          assign part_index[4*c+b] = |pick;
        end
        if (c > 0) begin : g_found
          assign part_found[c] = |part;
        end
      end

      assign newest_found[6*l +: 4] = part_index[3:0] | part_index[7:4] | part_index[11:8] | part_index[15:12];
      assign newest_found[6*l+4] = part_found[1] | part_found[3];
      assign newest_found[6*l+5] = part_found[2] | part_found[3];
      assign newest_index[6*l +: 6] = newest_found[6*l +: 6] & {6{in_valid[l]}};

      // An entry granted its drain now leaves ahead of anything checked now. It is
      // found by its line, beside the compare, rather than among the hits. The drain
      // and bypass compares read copies 1 and 2, so that no copy drives more than 17.
      assign newest_draining[l] = drain_grant & drain_newest & in_valid[l] & (check_addr[104 + 26*l +: 26] == drain_addr);
    end
  endgenerate

  // WRITE BYPASS
  // The write admitted in the last cycle reaches the entries only at the end of this one, so a
  // read checked now also compares with it and is held on the entry that the write takes.
  reg  [25:0] apply_addr_q;
  wire [7:0]  lane_group;

  generate
    for (l = 0; l < 4; l = l + 1) begin : g_bypass
      assign bypass_hit[l] = apply_valid & in_valid[l] & (check_addr[208 + 26*l +: 26] == apply_addr_q);
      assign lane_held[l] = bypass_hit[l] | (any_hit[l] & ~newest_draining[l]);

      merge_bank_select u_lane_group (
        .line_addr (in_addr[26*l +: 26]),
        .group     (lane_group[2*l +: 2])
      );
    end
  endgenerate

  // READ SLOTS
  reg  [7:0]   valid_q;
  reg  [7:0]   held_q;
  reg  [7:0]   released_q;
  wire [47:0]  wait_q;
  wire [207:0] addr_q;
  wire [31:0]  port_q;
  wire [47:0]  tag_q;
  wire [511:0] mask_q;
  reg  [27:0]  older_q;

  wire [7:0]  slot_load;
  wire [7:0]  valid_next;
  wire [7:0]  held_next;
  wire [31:0] port_next;
  wire [7:0]  release_now;

  generate
    for (l = 0; l < 4; l = l + 1) begin : g_advance
      wire wants = in_valid[l] & ~in_write[l];
      assign slot_load[2*l] = wants & ~valid_q[2*l];
      assign slot_load[2*l+1] = wants & valid_q[2*l] & ~valid_q[2*l+1];
      assign read_advance[l] = slot_load[2*l] | slot_load[2*l+1];
      assign slot_free_next[l] = ~valid_next[2*l] | ~valid_next[2*l+1];
    end
  endgenerate

  assign valid_next = slot_load | (valid_q & ~slot_grant);

  genvar s;
  genvar g;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slot
      localparam LANE = s / 2;
      wire [5:0] wait_entry = wait_q[6*s +: 6];
      wire [5:0] wait_next = bypass_hit[LANE] ? apply_entry : newest_index[6*LANE +: 6];
      assign release_now[s] = held_q[s] & drain_grant & (drain_entry == wait_entry);
      assign held_next[s] = slot_load[s] ? lane_held[LANE] : held_q[s] & ~release_now[s];

      for (g = 0; g < 4; g = g + 1) begin : g_port
        assign port_next[8*g+s] = slot_load[s] ? lane_group[2*LANE +: 2] == g : port_q[8*g+s];
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_q[s] <= 1'b0;
          held_q[s] <= 1'b0;
          released_q[s] <= 1'b0;
        end else begin
          valid_q[s] <= valid_next[s];
          held_q[s] <= held_next[s];
          released_q[s] <= ~slot_load[s] & (released_q[s] | release_now[s]);
        end
      end

      // Read payload, only looked at while the slot is valid
      wire        slot_clk;
      reg  [5:0]  slot_wait;
      reg  [25:0] slot_line;
      reg  [5:0]  slot_number;
      reg  [63:0] slot_bytes;
      reg  [3:0]  slot_group;

      agu_clock_gate u_slot_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (slot_load[s]),
        .test_en (scan_en),
        .gclk    (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot_wait <= wait_next;
        slot_line <= in_addr[26*LANE +: 26];
        slot_number <= in_slot[6*LANE +: 6];
        slot_bytes <= in_mask[64*LANE +: 64];
        slot_group <= {port_next[24+s], port_next[16+s], port_next[8+s], port_next[s]};
      end

      assign wait_q[6*s +: 6] = slot_wait;
      assign addr_q[26*s +: 26] = slot_line;
      assign tag_q[6*s +: 6] = slot_number;
      assign mask_q[64*s +: 64] = slot_bytes;
      assign port_q[s] = slot_group[0];
      assign port_q[8+s] = slot_group[1];
      assign port_q[16+s] = slot_group[2];
      assign port_q[24+s] = slot_group[3];
    end
  endgenerate

  // WAITING READS
  // A read that waits for its port holds back that port's other drains. The
  // flags are formed a cycle ahead, in three parts, so that neither the
  // compare nor the drain grant has to reach the grant through the other.
  reg  [3:0] fresh_q;
  wire [7:0] waiters;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_waiting
      wire [3:0] fresh_lane;
      for (l = 0; l < 4; l = l + 1) begin : g_lane
        assign fresh_lane[l] = read_advance[l] & ~lane_held[l] & (lane_group[2*l +: 2] == g);
      end

      always @(posedge clk) begin
        if (!rst_n)
          fresh_q[g] <= 1'b0;
        else
          fresh_q[g] <= |fresh_lane;
      end

      assign waiting_next[g] = |(valid_q & ~held_q & ~slot_grant & port_q[8*g +: 8]);
    end

    for (s = 0; s < 8; s = s + 1) begin : g_waiter
      assign waiters[s] = held_q[s] & (wait_q[6*s +: 6] == drain_entry);
    end
  endgenerate

  assign fresh_waiting = fresh_q;
  assign drain_waiter = |waiters;

  // Held reads mark every entry of their line, which stops merges into them and drains them first.
  // A line whose newest entry drains now has no other entry, so marking it as well is harmless.
  // The marks are registered here, and the entries count them at once in the next cycle.
  reg [63:0] marks;
  reg [63:0] marks_q;
  integer m;
  always @(*) begin
    marks = 64'd0;
    for (m = 0; m < 8; m = m + 1) begin
      if (slot_load[m])
        marks = marks | hit[64*(m/2) +: 64] | (apply_claim & {64{bypass_hit[m/2]}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      marks_q <= 64'd0;
    else
      marks_q <= marks;
  end

  assign mark_entries = marks_q;

  // SLOT AGE
  // A loaded slot is younger than every other; slots loaded together go in lane order.
  genvar i;
  genvar j;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_age_row
      for (j = 0; j < 8; j = j + 1) begin : g_age_col
        if (i < j) begin : g_pair
          localparam PAIR = i * (15 - i) / 2 + (j - i - 1);
          always @(posedge clk) begin
            if (!rst_n)
              older_q[PAIR] <= 1'b0;
            else if (slot_load[j])
              older_q[PAIR] <= 1'b1;
            else if (slot_load[i])
              older_q[PAIR] <= 1'b0;
          end
          assign slot_older[8*i+j] = older_q[PAIR];
          assign slot_older[8*j+i] = ~older_q[PAIR];
        end else if (i == j) begin : g_self
          assign slot_older[8*i+j] = 1'b0;
        end
      end
    end
  endgenerate

  // WRITE ADMISSION
  wire [3:0] beside_read;
  generate
    for (l = 0; l < 4; l = l + 1) begin : g_beside
      wire [3:0] same_line_read;
      genvar o;
      for (o = 0; o < 4; o = o + 1) begin : g_other
        if (o == l) begin : g_self
          assign same_line_read[o] = 1'b0;
        end else begin : g_lane
          assign same_line_read[o] = in_valid[o] & ~in_write[o] & (in_addr[26*o +: 26] == in_addr[26*l +: 26]);
        end
      end
      assign beside_read[l] = |same_line_read;
    end
  endgenerate

  reg  [25:0] write_addr;
  reg  [63:0] write_mask;
  reg  [63:0] write_hits;
  reg  [5:0]  write_newest;
  reg         write_beside_read;
  integer w;
  always @(*) begin
    write_addr = 26'd0;
    write_mask = 64'd0;
    write_hits = 64'd0;
    write_newest = 6'd0;
    write_beside_read = 1'b0;
    for (w = 0; w < 4; w = w + 1) begin
      if (write_oldest[w]) begin
        write_addr = write_addr | in_addr[26*w +: 26];
        write_mask = write_mask | in_mask[64*w +: 64];
        write_hits = write_hits | hit[64*w +: 64];
        write_newest = write_newest | newest_index[6*w +: 6];
        write_beside_read = write_beside_read | beside_read[w];
      end
    end
  end

  // A read beside the write on the same line goes first, so the write waits a cycle for it.
  // A write is admitted only while an entry is free, even when it would merge, which keeps
  // the tag compare out of the admission and of the link ready.
  assign admit = (|write_oldest) & pipe_accept & ~write_beside_read & free_valid;
  assign write_admit = write_oldest & {4{admit}};
  assign admit_mask = write_mask;

  // ADMITTED WRITE REGISTER
  // The check result of an admitted write is only registered here. The pending entries take
  // it in the next cycle, so the tag compare never reaches their state. The target is
  // cleared in other cycles, so that it needs no qualifier where it is used.
  wire        apply_clk;
  reg  [63:0] apply_hits_q;
  reg  [63:0] apply_target_q;
  reg  [5:0]  apply_newest_q;

  agu_clock_gate u_apply_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (admit),
    .test_en (scan_en),
    .gclk    (apply_clk)
  );

  always @(posedge apply_clk) begin
    apply_addr_q <= write_addr;
    apply_hits_q <= write_hits;
    apply_newest_q <= write_newest;
  end

  always @(posedge clk) begin
    if (!rst_n)
      apply_target_q <= 64'd0;
    else
      apply_target_q <= write_hits & entry_open & {64{admit}};
  end

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_blocker
      assign apply_blockers[s] = valid_q[s] & (addr_q[26*s +: 26] == apply_addr_q);
    end
  endgenerate

  merge_bank_select u_bank_select (
    .line_addr (apply_addr_q),
    .group     (apply_group)
  );

  // OUTPUTS
  assign apply_hits = apply_hits_q;
  assign apply_target = apply_target_q;
  assign apply_newest = apply_newest_q;
  assign apply_addr = apply_addr_q;
  assign slot_valid = valid_q;
  assign slot_held = held_q;
  assign slot_released = released_q;
  assign slot_port = port_q;
  assign slot_addr = addr_q;
  assign slot_tag = tag_q;
  assign slot_mask = mask_q;

endmodule
