// Pending write entries: tags and states in flops, data and byte masks in macros, and the drain choice and grant.
module merge_pending (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // ADMITTED WRITE
  input  wire          admit,
  input  wire [63:0]   admit_mask,
  input  wire [255:0]  beat_data,

  // ADMITTED WRITE, APPLIED ONE CYCLE LATER
  output wire          apply_valid,
  output wire [5:0]    apply_entry,
  output wire [63:0]   apply_claim,
  input  wire [63:0]   apply_hits,
  input  wire [63:0]   apply_target,    // zero unless a write is applied
  input  wire [5:0]    apply_newest,    // newest entry of the line when it was checked
  input  wire [25:0]   apply_addr,
  input  wire [1:0]    apply_group,
  input  wire [7:0]    apply_blockers,
  input  wire [63:0]   mark_entries,    // marks of the last cycle, not yet in marked_q

  // READ SLOTS
  input  wire [7:0]    slot_valid,
  input  wire [3:0]    waiting_next,
  input  wire          drain_waiter,
  input  wire [3:0]    fresh_waiting,

  // ENTRY STATE FOR THE CHECK
  output wire [63:0]   entry_valid,
  output wire [63:0]   entry_newest,
  output wire [63:0]   entry_open,
  output wire [1663:0] entry_tag,
  output wire          free_valid,
  output wire          pipe_accept,

  // DRAIN
  input  wire [3:0]    credit_ok,
  input  wire [3:0]    credit_kept,
  input  wire [3:0]    credit_left,
  output wire [3:0]    drain_grant,
  output wire [3:0]    read_turn,       // a waiting read goes ahead of a first-class drain of the group
  output wire [3:0]    first_waiting,   // a first-class drain of the group can go once chosen
  output wire          candidate_ok,
  output wire [1:0]    candidate_group,
  output wire          candidate_first,
  output wire [25:0]   candidate_addr,
  output wire [5:0]    candidate_entry,
  output wire          candidate_newest,
  output wire [511:0]  drain_data,      // the cycle after the grant
  output wire [63:0]   drain_mask       // the cycle after the grant
);

  localparam FULL_LEVEL = 7'd48;

  // ENTRY STATE
  reg  [63:0]   valid_q;
  reg  [63:0]   newest_q;
  reg  [63:0]   marked_q;
  reg  [63:0]   inflight_q;
  reg  [63:0]   pred_valid_q;
  reg  [511:0]  blockers_q;
  reg  [255:0]  age_q;                 // cycles since the last write, saturating
  reg  [191:0]  ticks_q;               // expiry ticks seen while open, saturating at 7
  wire [383:0]  pred_q;
  wire [1663:0] tag_q;
  wire [127:0]  group_q;

  reg  [6:0]    in_use_q;              // one cycle behind, which only delays the full flag
  reg  [5:0]    tick_q;
  reg           free_valid_q;
  reg  [5:0]    free_entry_q;

  // APPLY STAGE AND WRITE PIPE
  reg           apply_valid_q;
  reg  [5:0]    apply_free_q;          // free entry as it stood at the admission
  reg           pipe_valid_q;
  reg           pipe_merge_q;
  reg           pipe_read_done_q;
  reg           reserved_q;            // write cycle, no drain may use the data macros
  reg  [5:0]    pipe_entry_q;
  reg  [63:0]   pipe_mask_q;
  reg  [511:0]  pipe_data_q;

  // DRAIN CHOICE, CANDIDATE AND PRESENTED DRAIN
  reg  [3:0]    group_ok_q;            // credit seen, and not the group that just lost its port
  reg  [63:0]   level_pick_q;
  reg  [63:0]   held_q;                // candidate or presented entry, one-hot
  reg           candidate_valid_q;
  reg  [5:0]    candidate_entry_q;
  reg  [1:0]    candidate_group_q;
  reg           candidate_first_q;
  reg           present_valid_q;
  reg  [5:0]    present_entry_q;
  reg  [1:0]    present_group_q;
  reg           present_first_q;
  reg  [25:0]   present_tag_q;
  reg           present_credit_q;      // credit of the presented group
  reg           present_waiting_q;     // a read that was in a slot waits for the presented group
  reg           offer_q;               // presented drain and no reserved write cycle
  reg           drain_read_q;
  reg  [3:0]    first_waiting_q;
  reg  [3:0]    read_turn_q;

  // ENTRY SELECTS
  // The claimed, candidate and presented entries are kept as numbers and
  // decoded beside each entry, so that only six wires each run along the entries.
  // Steps 1 and 2 of the drain choice read a one-hot copy instead (held_q).
  wire [63:0] claim_onehot;
  wire [63:0] candidate_onehot;
  wire [63:0] present_onehot;

  genvar e;
  generate
    for (e = 0; e < 64; e = e + 1) begin : g_decode
      assign claim_onehot[e] = apply_valid_q & (apply_free_q == e);
      assign candidate_onehot[e] = candidate_valid_q & (candidate_entry_q == e);
      assign present_onehot[e] = present_valid_q & (present_entry_q == e);
    end
  endgenerate

  // DRAIN GRANT
  // The presented drain is granted here, from registers only, by the rule the
  // arbiters use for their reads: a first-class drain goes ahead of reads
  // unless it is the reads' turn on its port, any other waits until no read
  // is left for its port.
  wire        read_waits = present_waiting_q | fresh_waiting[present_group_q];
  wire        read_ahead = present_first_q & read_turn_q[present_group_q] & read_waits;
  wire        drain_now = offer_q & present_credit_q & ((present_first_q & ~read_ahead) | ~read_waits);
  wire        drain_yield = offer_q & present_credit_q & read_ahead;
  wire [63:0] drain_onehot = present_onehot & {64{drain_now}};

  // APPLY STAGE
  // A write admitted in the last cycle takes its entry now, from the registered check: it
  // merges into the entry that was open for it then, or claims the free entry of that cycle.
  wire        apply_merge = |apply_target;
  wire [63:0] alloc_onehot = claim_onehot & {64{~apply_merge}};
  wire [63:0] apply_onehot = apply_merge ? apply_target : claim_onehot;
  wire        alloc = apply_valid_q & ~apply_merge;
  wire [63:0] marked = marked_q | mark_entries;

  // Predecessor: the newest live entry of the line, unless it drains now. Its
  // number was registered by the check at admission, and no entry is claimed
  // between admission and apply.
  wire [63:0] live_newest = apply_hits & newest_q & valid_q;
  wire        pred_valid_next = |(live_newest & ~drain_onehot);

  wire [63:0] written_onehot;
  wire        apply_read = apply_valid_q & apply_merge & ~drain_now;
  wire        merge_read = pipe_valid_q & ~reserved_q & pipe_merge_q & ~pipe_read_done_q & ~drain_now;
  wire        write_now = pipe_valid_q & reserved_q;
  wire        tick = &tick_q;
  wire [3:0]  full_copy;                // the full flag, a copy for each quarter of the entries

  generate
    for (e = 0; e < 64; e = e + 1) begin : g_entry
      assign written_onehot[e] = write_now & (pipe_entry_q == e);

      wire       pred_drains = drain_now & (present_entry_q == pred_q[6*e +: 6]);
      wire [3:0] age = age_q[4*e +: 4];
      wire [2:0] ticks = ticks_q[3*e +: 3];
      wire [7:0] blockers = blockers_q[8*e +: 8];

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_q[e] <= 1'b0;
          newest_q[e] <= 1'b0;
          inflight_q[e] <= 1'b0;
        end else begin
          valid_q[e] <= alloc_onehot[e] | (valid_q[e] & ~drain_onehot[e]);
          newest_q[e] <= alloc_onehot[e] | (newest_q[e] & ~(alloc & apply_hits[e]));
          inflight_q[e] <= apply_onehot[e] | (inflight_q[e] & ~written_onehot[e]);
        end
      end

      // A blocker bit clears once its slot is seen empty, a cycle after the
      // grant, which keeps the arbiters out of this logic.
      // The free entry is claimed whenever a write is applied, which is harmless
      // when the write merges instead, since the entry stays invalid. The write
      // was admitted a cycle ago, so a claimed entry starts one cycle old and
      // sees an expiry tick of this cycle. A read that marks it now is counted
      // in the next cycle's marks.
      always @(posedge clk) begin
        if (!rst_n) begin
          marked_q[e] <= 1'b0;
          pred_valid_q[e] <= 1'b0;
          blockers_q[8*e +: 8] <= 8'd0;
          age_q[4*e +: 4] <= 4'd0;
          ticks_q[3*e +: 3] <= 3'd0;
        end else if (claim_onehot[e]) begin
          marked_q[e] <= 1'b0;
          pred_valid_q[e] <= pred_valid_next;
          blockers_q[8*e +: 8] <= apply_blockers;
          age_q[4*e +: 4] <= 4'd1;
          ticks_q[3*e +: 3] <= {2'd0, tick};
        end else begin
          marked_q[e] <= marked[e];
          pred_valid_q[e] <= pred_valid_q[e] & ~pred_drains;
          blockers_q[8*e +: 8] <= blockers & slot_valid;
          if (apply_onehot[e])
            age_q[4*e +: 4] <= 4'd1;
          else if (age != 4'd15)
            age_q[4*e +: 4] <= age + 4'd1;
          if (tick & valid_q[e] & (ticks != 3'd7))
            ticks_q[3*e +: 3] <= ticks + 3'd1;
        end
      end

      // Tag, bank group and predecessor change only when the entry is claimed
      wire tag_clk;
      reg [25:0] tag;
      reg [1:0]  group;
      reg [5:0]  pred;

      agu_clock_gate u_tag_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (claim_onehot[e]),
        .test_en (scan_en),
        .gclk    (tag_clk)
      );

      always @(posedge tag_clk) begin
        tag <= apply_addr;
        group <= apply_group;
        pred <= apply_newest;
      end

      assign tag_q[26*e +: 26] = tag;
      assign group_q[2*e +: 2] = group;
      assign pred_q[6*e +: 6] = pred;
    end
  endgenerate

  // OCCUPANCY, FREE ENTRY AND EXPIRY TICK
  // The free entry is registered, which is safe because two admissions are at least two cycles
  // apart. It counts the entry that the applied write claims now as taken.
  wire [63:0] taken = valid_q | alloc_onehot;
  wire [6:0]  in_use_next = in_use_q + {6'd0, alloc} - {6'd0, drain_read_q};
  wire [63:0] free_first;
  wire [5:0]  free_index;

  merge_first u_free_first (
    .request (~taken),
    .grant   (free_first)
  );

  merge_encode u_free_encode (
    .onehot (free_first),
    .index  (free_index)
  );

  // FULL FLAG COPIES
  // Each quarter of the entries reads a copy that stands beside it. The
  // copies are marked keep so that synthesis does not merge them, and take
  // no reset, like the other register copies: the count of entries in use is
  // already 0 in the second cycle of a reset, and the partition's reset lasts
  // two cycles or more.
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_full
      (* keep *) reg full_q;

      always @(posedge clk)
        full_q <= in_use_next >= FULL_LEVEL;

      assign full_copy[c] = full_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      in_use_q <= 7'd0;
      tick_q <= 6'd0;
      free_valid_q <= 1'b0;
    end else begin
      in_use_q <= in_use_next;
      tick_q <= tick_q + 6'd1;
      free_valid_q <= ~&taken;
    end
  end

  always @(posedge clk) begin
    free_entry_q <= free_index;
  end

  // WRITE PIPE
  // A merge reads its entry in the apply cycle and writes it back in the next; only the read
  // can give way to a drain, and it is then repeated from the pipe.
  wire reserved_next = apply_valid_q ? ~apply_merge | apply_read
                                     : pipe_valid_q & ~reserved_q & (~pipe_merge_q | merge_read);
  wire admit_clk;
  wire apply_clk;
  wire pipe_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      apply_valid_q <= 1'b0;
      pipe_valid_q <= 1'b0;
      pipe_merge_q <= 1'b0;
      pipe_read_done_q <= 1'b0;
      reserved_q <= 1'b0;
    end else begin
      apply_valid_q <= admit;
      reserved_q <= reserved_next;
      if (apply_valid_q) begin
        pipe_valid_q <= 1'b1;
        pipe_merge_q <= apply_merge;
        pipe_read_done_q <= apply_read;
      end else begin
        pipe_valid_q <= pipe_valid_q & ~write_now;
        pipe_read_done_q <= pipe_read_done_q | merge_read;
      end
    end
  end

  agu_clock_gate u_admit_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (admit),
    .test_en (scan_en),
    .gclk    (admit_clk)
  );

  always @(posedge admit_clk) begin
    apply_free_q <= free_entry_q;
    pipe_mask_q <= admit_mask;
  end

  agu_clock_gate u_apply_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (apply_valid_q),
    .test_en (scan_en),
    .gclk    (apply_clk)
  );

  always @(posedge apply_clk) begin
    pipe_entry_q <= apply_entry;
  end

  agu_clock_gate u_pipe_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (admit | apply_valid_q),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  // First beat at admission, second beat in the apply cycle
  always @(posedge pipe_clk) begin
    if (apply_valid_q) begin
      pipe_data_q[255:128] <= beat_data[127:0];
      pipe_data_q[511:384] <= beat_data[255:128];
    end else begin
      pipe_data_q[127:0] <= beat_data[127:0];
      pipe_data_q[383:256] <= beat_data[255:128];
    end
  end

  // DATA AND BYTE-VALID MACROS
  wire [511:0] sram_rdata;
  wire [511:0] sram_wdata;
  wire         sram_ce = drain_now | apply_read | merge_read | write_now;
  wire [5:0]   sram_addr = drain_now ? present_entry_q : apply_valid_q ? apply_newest : pipe_entry_q;

  genvar b;
  generate
    for (b = 0; b < 64; b = b + 1) begin : g_byte
      assign sram_wdata[8*b +: 8] = pipe_mask_q[b] ? pipe_data_q[8*b +: 8] : sram_rdata[8*b +: 8];
    end
  endgenerate

  agu_sram_64x256 u_data_low (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (write_now),
    .addr  (sram_addr),
    .wdata (sram_wdata[255:0]),
    .rdata (sram_rdata[255:0])
  );

  agu_sram_64x256 u_data_high (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (write_now),
    .addr  (sram_addr),
    .wdata (sram_wdata[511:256]),
    .rdata (sram_rdata[511:256])
  );

  // A new entry writes its whole mask, a merge sets only its own bits
  agu_regfile_64x64 u_byte_valid (
    .clk   (clk),
    .we    (write_now),
    .waddr (pipe_entry_q),
    .wdata (pipe_merge_q ? 64'hffff_ffff_ffff_ffff : pipe_mask_q),
    .wmask (pipe_merge_q ? pipe_mask_q : 64'hffff_ffff_ffff_ffff),
    .re    (drain_now),
    .raddr (present_entry_q),
    .rdata (drain_mask)
  );

  // DRAIN DATA
  always @(posedge clk) begin
    if (!rst_n)
      drain_read_q <= 1'b0;
    else
      drain_read_q <= drain_now;
  end

  assign drain_data = sram_rdata;

  // DRAIN CHOICE
  // The choice takes three registered steps: the best class of drainable
  // entries, the lowest entry in it, and the presented drain with its check.
  // Entries held in the later steps are left out of the earlier ones, so
  // none is chosen twice and the grant never feeds the choice.
  wire [63:0] eligible;
  wire [63:0] drainable;
  wire [63:0] ready;                   // drainable but for its group's port
  wire [255:0] in_group;
  wire [63:0] first_class;
  wire [63:0] expired;
  wire [63:0] urgent;
  wire [127:0] rank;

  // The entry that the applied write merges into counts as in flight already
  wire [63:0] inflight = inflight_q | apply_target;

  // A presented drain that lost its port hands the choice to the other groups for one cycle
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_group_ok
      always @(posedge clk) begin
        if (!rst_n)
          group_ok_q[g] <= 1'b0;
        else
          group_ok_q[g] <= credit_ok[g] & ~(offer_q & ~drain_now & (present_group_q == g));
      end
    end
  endgenerate

  generate
    for (e = 0; e < 64; e = e + 1) begin : g_eligible
      wire [1:0] group = group_q[2*e +: 2];
      assign expired[e] = |ticks_q[3*e+1 +: 2];
      assign urgent[e] = marked[e] | expired[e];
      assign rank[2*e +: 2] = urgent[e] ? ticks_q[3*e+1 +: 2] : age_q[4*e+2 +: 2];
      assign eligible[e] = valid_q[e] & (age_q[4*e+3] | urgent[e] | full_copy[e/16]);   // age bit 3: 8 cycles idle
      assign first_class[e] = urgent[e] | full_copy[e/16];
      assign ready[e] = eligible[e] & ~inflight[e] & ~pred_valid_q[e] & ~(|blockers_q[8*e +: 8]) & ~held_q[e];
      assign drainable[e] = ready[e] & group_ok_q[group];
      for (g = 0; g < 4; g = g + 1) begin : g_member
        assign in_group[64*g+e] = (group == g);
      end
    end
  endgenerate

  // FIRST-CLASS DRAINS BY GROUP
  // A port keeps its last credit while one of these waits, because reads
  // would otherwise take every credit that returns between the choice and
  // the offer. Credits and the choice steps are left out of the flag, since
  // the kept credit must not be needed to raise it.
  wire [63:0] first_ready = valid_q & first_class & ~inflight_q & ~pred_valid_q;
  reg  [3:0]  first_ready_group;
  integer     n;

  always @(*) begin
    first_ready_group = 4'd0;
    for (n = 0; n < 64; n = n + 1) begin
      if (first_ready[n] && !(|blockers_q[8*n +: 8]))
        first_ready_group[group_q[2*n +: 2]] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      first_waiting_q <= 4'd0;
    else
      first_waiting_q <= first_ready_group;
  end

  // Step 1: entries with a held read and expired entries first, by pairs of
  // expiry ticks, then all others by bucket of age. Being first class only
  // because 48 are in use gives no rank, because new writes take the lowest
  // free entry and would keep overtaking an expired entry with a higher number.
  // The levels are gathered by group first and the ports' flags applied
  // last, because a flag that went into every entry's term started the
  // longest path of the partition through the 64-entry ORs.
  wire [511:0] level_ready;
  wire [31:0]  level_group_any;
  wire [7:0]   level_any;

  genvar level;
  generate
    for (level = 0; level < 8; level = level + 1) begin : g_level
      localparam [2:0] KEY = level;
      for (e = 0; e < 64; e = e + 1) begin : g_member
        if (KEY[2]) begin : g_urgent
          assign level_ready[64*level+e] = ready[e] & urgent[e] & (ticks_q[3*e+1 +: 2] == KEY[1:0]);
        end else begin : g_other
          assign level_ready[64*level+e] = ready[e] & ~urgent[e] & (age_q[4*e+2 +: 2] == KEY[1:0]);
        end
      end
      // Each quarter of the entries is joined apart from the others, and
      // kept, so that the OR stands beside its entries
      for (g = 0; g < 4; g = g + 1) begin : g_group
        (* keep *) wire [3:0] quarter_any;
        for (c = 0; c < 4; c = c + 1) begin : g_quarter
          assign quarter_any[c] = |(level_ready[64*level+16*c +: 16] & in_group[64*g+16*c +: 16]);
        end
        assign level_group_any[4*level+g] = |quarter_any;
      end
      assign level_any[level] = |(level_group_any[4*level +: 4] & group_ok_q);
    end
  endgenerate

  // A drainable entry is in the top level when no level above its own has an
  // entry. Each entry masks the levels from its own key, which keeps the
  // priority and encode of the levels off the path.
  wire [63:0] level_pick;

  generate
    for (e = 0; e < 64; e = e + 1) begin : g_pick
      wire [2:0] key = {urgent[e], rank[2*e +: 2]};
      wire [7:0] above = 8'hfe << key;
      assign level_pick[e] = drainable[e] & ~(|(level_any & above));
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      level_pick_q <= 64'd0;
    else
      level_pick_q <= level_pick;
  end

  // Step 2: lowest entry. An entry merged into in the last cycle, or chosen
  // in it, has moved on since step 1.
  wire [63:0] pick_request = level_pick_q & ~inflight & ~held_q;
  wire [63:0] pick_onehot;
  wire [5:0]  pick_index;

  merge_first u_pick_first (
    .request (pick_request),
    .grant   (pick_onehot)
  );

  merge_encode u_pick_encode (
    .onehot (pick_onehot),
    .index  (pick_index)
  );

  reg [1:0] pick_group;
  integer t;
  always @(*) begin
    pick_group = 2'd0;
    for (t = 0; t < 64; t = t + 1) begin
      pick_group = pick_group | (group_q[2*t +: 2] & {2{pick_onehot[t]}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      candidate_valid_q <= 1'b0;
    else
      candidate_valid_q <= |pick_request;
  end

  always @(posedge clk) begin
    candidate_entry_q <= pick_index;
    candidate_group_q <= pick_group;
    candidate_first_q <= |(pick_onehot & first_class);
  end

  // Step 3: the candidate is presented unless a write applied in the cycle
  // it was chosen merged into it; the apply stage or the write pipe then holds
  // its entry. A presented drain that meets a reserved write cycle stays one
  // more cycle, because sustained writes reserve every other cycle. So does a
  // first-class drain that gives way to a read, since the turn is then its own.
  // The offer is registered on its own, from the next present and reserved
  // states, so that the grant starts from one flop.
  wire candidate_written = (pipe_valid_q & (pipe_entry_q == candidate_entry_q))
                         | (apply_merge & candidate_valid_q & (apply_newest == candidate_entry_q));
  wire present_hold = present_valid_q & (reserved_q | drain_yield);
  wire present_next = present_hold | (candidate_valid_q & ~candidate_written);

  always @(posedge clk) begin
    if (!rst_n) begin
      present_valid_q <= 1'b0;
      offer_q <= 1'b0;
    end else begin
      if (!present_hold)
        present_valid_q <= candidate_valid_q & ~candidate_written;
      offer_q <= present_next & ~reserved_next;
    end
  end

  // Entries held in steps 2 and 3 are also kept one-hot, a cycle ahead, so
  // that steps 1 and 2 leave them out without decoding the entry numbers. The
  // next candidate is this cycle's pick.
  wire [63:0] present_onehot_next = present_hold ? present_onehot : candidate_onehot & {64{~candidate_written}};

  always @(posedge clk) begin
    if (!rst_n)
      held_q <= 64'd0;
    else
      held_q <= pick_onehot | present_onehot_next;
  end

  // The drain's line is read by number from a copy of the tags, because a
  // select from the tags themselves pulled each tag away from its compare.
  // The presented line is used only with a grant, so its value while no
  // candidate is held does not matter.
  wire [25:0] candidate_tag;

  merge_lines u_lines (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (apply_valid_q),
    .write_entry (apply_free_q),
    .write_line  (apply_addr),
    .read_entry  (candidate_entry_q),
    .read_line   (candidate_tag)
  );

  always @(posedge clk) begin
    if (!present_hold) begin
      present_entry_q <= candidate_entry_q;
      present_group_q <= candidate_group_q;
      present_first_q <= candidate_first_q;
      present_tag_q <= candidate_tag;
    end
  end

  // The credit and the waiting reads of the group presented next cycle are
  // taken a cycle ahead, so the grant starts from flops. Reads released by
  // this cycle's drain wait on its group next cycle. Reads checked in this
  // cycle are added at the grant, from the check's own flags.
  wire [1:0] present_group_next = present_hold ? present_group_q : candidate_group_q;
  wire       released_waiting = drain_now & drain_waiter & (present_group_q == present_group_next);

  always @(posedge clk) begin
    if (!rst_n) begin
      present_credit_q <= 1'b0;
      present_waiting_q <= 1'b0;
    end else begin
      present_credit_q <= credit_kept[present_group_next] | (credit_left[present_group_next] & ~drain_grant[present_group_next]);
      present_waiting_q <= waiting_next[present_group_next] | released_waiting;
    end
  end

  // TURNS OF READS AND FIRST-CLASS DRAINS
  // A port takes them in turn while both wait. Any drain hands the turn to
  // the port's reads and any read hands it back. A read was granted when the
  // port had a credit that nothing but a read could have taken.
  wire [3:0] read_granted = credit_ok & ~credit_left;

  always @(posedge clk) begin
    if (!rst_n)
      read_turn_q <= 4'd0;
    else
      read_turn_q <= drain_grant | (read_turn_q & ~read_granted);
  end

  // OUTPUTS
  assign drain_grant[0] = drain_now & (present_group_q == 2'd0);
  assign drain_grant[1] = drain_now & (present_group_q == 2'd1);
  assign drain_grant[2] = drain_now & (present_group_q == 2'd2);
  assign drain_grant[3] = drain_now & (present_group_q == 2'd3);
  assign first_waiting = first_waiting_q;
  assign read_turn = read_turn_q;
  assign candidate_ok = offer_q;
  assign candidate_group = present_group_q;
  assign candidate_first = present_first_q;
  assign candidate_addr = present_tag_q;
  assign candidate_entry = present_entry_q;
  assign candidate_newest = |(newest_q & present_onehot);
  assign entry_valid = valid_q;
  assign entry_newest = newest_q;
  assign entry_open = valid_q & newest_q & ~marked & ~expired & ~held_q;
  assign entry_tag = tag_q;
  assign free_valid = free_valid_q;
  assign pipe_accept = ~apply_valid_q & (~pipe_valid_q | reserved_q);
  assign apply_valid = apply_valid_q;
  assign apply_entry = apply_merge ? apply_newest : apply_free_q;
  assign apply_claim = claim_onehot;

endmodule
