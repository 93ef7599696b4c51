// Pending write entries: tags and states in flops, data and byte masks in macros, and the drain choice.
module merge_pending (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // ADMITTED WRITE
  input  wire          admit,
  input  wire          admit_merge,
  input  wire [5:0]    admit_entry,
  input  wire [25:0]   admit_addr,
  input  wire [1:0]    admit_group,
  input  wire [63:0]   admit_mask,
  input  wire [63:0]   admit_hits,
  input  wire          admit_pred_valid,
  input  wire [5:0]    admit_pred,
  input  wire [7:0]    admit_blockers,
  input  wire [63:0]   mark_entries,
  input  wire [255:0]  beat_data,

  // READ SLOTS
  input  wire [7:0]    slot_valid,
  input  wire [7:0]    slot_grant,

  // ENTRY STATE FOR THE CHECK
  output wire [63:0]   entry_valid,
  output wire [63:0]   entry_newest,
  output wire [63:0]   entry_open,
  output wire [1663:0] entry_tag,
  output wire          free_valid,
  output wire [5:0]    free_entry,
  output wire          pipe_accept,

  // DRAIN
  input  wire [3:0]    credit_ok,
  input  wire          drain_grant,
  output wire          candidate_ok,
  output wire [1:0]    candidate_group,
  output wire          candidate_first,
  output wire [25:0]   candidate_addr,
  output wire [5:0]    candidate_entry,
  output wire [511:0]  drain_data,      // the cycle after the grant
  output wire [63:0]   drain_mask
);

  localparam FULL_LEVEL = 7'd48;

  // ENTRY STATE
  reg  [63:0]   valid_q;
  reg  [63:0]   newest_q;
  reg  [63:0]   marked_q;
  reg  [63:0]   inflight_q;
  reg  [63:0]   pred_valid_q;
  reg  [383:0]  pred_q;
  reg  [511:0]  blockers_q;
  reg  [255:0]  age_q;                 // cycles since the last write, saturating
  reg  [63:0]   seen_q;                // open across one expiry tick
  reg  [63:0]   expired_q;             // open across two ticks
  wire [1663:0] tag_q;
  wire [127:0]  group_q;

  reg  [6:0]    in_use_q;
  reg  [5:0]    tick_q;
  reg           free_valid_q;
  reg  [5:0]    free_entry_q;

  // WRITE PIPE
  reg           pipe_valid_q;
  reg           pipe_merge_q;
  reg           pipe_first_q;
  reg           pipe_read_done_q;
  reg           reserved_q;            // write cycle, no drain may use the data macros
  reg  [5:0]    pipe_entry_q;
  reg  [63:0]   pipe_mask_q;
  reg  [511:0]  pipe_data_q;

  // DRAIN CANDIDATE
  reg           candidate_valid_q;
  reg  [63:0]   candidate_onehot_q;
  reg  [5:0]    candidate_entry_q;
  reg  [1:0]    candidate_group_q;
  reg           candidate_first_q;
  reg  [25:0]   candidate_addr_q;
  reg           skip_valid_q;
  reg  [1:0]    skip_group_q;

  wire [63:0] admit_onehot;
  wire [63:0] alloc_onehot;
  wire [63:0] drain_onehot;
  wire [63:0] written_onehot;
  wire        alloc;
  wire        merge_read;
  wire        write_now;
  wire        tick;
  wire        full;

  assign alloc = admit & ~admit_merge;
  assign merge_read = pipe_valid_q & ~reserved_q & pipe_merge_q & ~pipe_read_done_q & ~drain_grant;
  assign write_now = pipe_valid_q & reserved_q;
  assign tick = &tick_q;
  assign full = in_use_q >= FULL_LEVEL;
  assign drain_onehot = candidate_onehot_q & {64{drain_grant}};

  genvar e;
  generate
    for (e = 0; e < 64; e = e + 1) begin : g_entry
      assign admit_onehot[e] = admit & (admit_entry == e);
      assign alloc_onehot[e] = alloc & (admit_entry == e);
      assign written_onehot[e] = write_now & (pipe_entry_q == e);

      wire [5:0] pred = pred_q[6*e +: 6];
      wire       pred_drains = drain_grant & (candidate_entry_q == pred);
      wire [3:0] age = age_q[4*e +: 4];
      wire [7:0] blockers = blockers_q[8*e +: 8];

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_q[e] <= 1'b0;
          newest_q[e] <= 1'b0;
          marked_q[e] <= 1'b0;
          inflight_q[e] <= 1'b0;
          pred_valid_q[e] <= 1'b0;
          pred_q[6*e +: 6] <= 6'd0;
          blockers_q[8*e +: 8] <= 8'd0;
          age_q[4*e +: 4] <= 4'd0;
          seen_q[e] <= 1'b0;
          expired_q[e] <= 1'b0;
        end else if (alloc_onehot[e]) begin
          valid_q[e] <= 1'b1;
          newest_q[e] <= 1'b1;
          marked_q[e] <= 1'b0;
          inflight_q[e] <= 1'b1;
          pred_valid_q[e] <= admit_pred_valid;
          pred_q[6*e +: 6] <= admit_pred;
          blockers_q[8*e +: 8] <= admit_blockers;
          age_q[4*e +: 4] <= 4'd0;
          seen_q[e] <= 1'b0;
          expired_q[e] <= 1'b0;
        end else begin
          valid_q[e] <= valid_q[e] & ~drain_onehot[e];
          newest_q[e] <= newest_q[e] & ~(alloc & admit_hits[e]);
          marked_q[e] <= marked_q[e] | mark_entries[e];
          inflight_q[e] <= admit_onehot[e] | (inflight_q[e] & ~written_onehot[e]);
          pred_valid_q[e] <= pred_valid_q[e] & ~pred_drains;
          blockers_q[8*e +: 8] <= blockers & slot_valid & ~slot_grant;
          if (admit_onehot[e])
            age_q[4*e +: 4] <= 4'd0;
          else if (age != 4'd15)
            age_q[4*e +: 4] <= age + 4'd1;
          if (tick) begin
            seen_q[e] <= valid_q[e];
            expired_q[e] <= expired_q[e] | (valid_q[e] & seen_q[e]);
          end
        end
      end

      // Tag and bank group change only on allocation
      wire tag_clk;
      reg [25:0] tag;
      reg [1:0]  group;

      agu_clock_gate u_tag_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (alloc_onehot[e]),
        .test_en (scan_en),
        .gclk    (tag_clk)
      );

      always @(posedge tag_clk) begin
        if (!rst_n) begin
          tag <= 26'd0;
          group <= 2'd0;
        end else begin
          tag <= admit_addr;
          group <= admit_group;
        end
      end

      assign tag_q[26*e +: 26] = tag;
      assign group_q[2*e +: 2] = group;
    end
  endgenerate

  // OCCUPANCY, FREE ENTRY AND EXPIRY TICK
  // The free entry is registered, which is safe because two admissions are at least two cycles apart.
  wire [63:0] free_onehot;
  wire [5:0]  free_index;

  merge_first u_free_first (
    .request (~valid_q),
    .grant   (free_onehot)
  );

  merge_encode u_free_encode (
    .onehot (free_onehot),
    .index  (free_index)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      in_use_q <= 7'd0;
      tick_q <= 6'd0;
      free_valid_q <= 1'b0;
      free_entry_q <= 6'd0;
    end else begin
      in_use_q <= in_use_q + {6'd0, alloc} - {6'd0, drain_grant};
      tick_q <= tick_q + 6'd1;
      free_valid_q <= ~&valid_q;
      free_entry_q <= free_index;
    end
  end

  // WRITE PIPE
  // A merge reads the entry and writes it back in the next cycle; only the read can give way to a drain.
  wire reserved_next = pipe_valid_q & ~reserved_q & (~pipe_merge_q | merge_read);
  wire pipe_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid_q <= 1'b0;
      pipe_merge_q <= 1'b0;
      pipe_first_q <= 1'b0;
      pipe_read_done_q <= 1'b0;
      reserved_q <= 1'b0;
      pipe_entry_q <= 6'd0;
      pipe_mask_q <= 64'd0;
    end else if (admit) begin
      pipe_valid_q <= 1'b1;
      pipe_merge_q <= admit_merge;
      pipe_first_q <= 1'b1;
      pipe_read_done_q <= 1'b0;
      reserved_q <= 1'b0;
      pipe_entry_q <= admit_entry;
      pipe_mask_q <= admit_mask;
    end else begin
      pipe_valid_q <= pipe_valid_q & ~write_now;
      pipe_first_q <= 1'b0;
      pipe_read_done_q <= pipe_read_done_q | merge_read;
      reserved_q <= reserved_next;
    end
  end

  agu_clock_gate u_pipe_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (admit | pipe_first_q),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  // First beat at admission, second beat in the first pipe cycle
  always @(posedge pipe_clk) begin
    if (!rst_n) begin
      pipe_data_q <= 512'd0;
    end else if (pipe_first_q) begin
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
  wire         sram_ce = drain_grant | merge_read | write_now;
  wire [5:0]   sram_addr = drain_grant ? candidate_entry_q : pipe_entry_q;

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
    .re    (drain_grant),
    .raddr (candidate_entry_q),
    .rdata (drain_mask)
  );

  assign drain_data = sram_rdata;

  // DRAIN CHOICE
  // First priority for entries with a held read or when 48 are in use, then by bucket of age, then lowest entry.
  wire [63:0] eligible;
  wire [63:0] drainable;
  wire [63:0] first_class;
  reg  [63:0] level_vector;

  generate
    for (e = 0; e < 64; e = e + 1) begin : g_eligible
      wire [1:0] group = group_q[2*e +: 2];
      assign eligible[e] = valid_q[e] & (age_q[4*e+3] | marked_q[e] | full | expired_q[e]);   // age bit 3: 8 cycles idle
      assign first_class[e] = marked_q[e] | full;
      assign drainable[e] = eligible[e] & ~inflight_q[e] & ~pred_valid_q[e] & ~(|blockers_q[8*e +: 8])
                          & credit_ok[group] & ~drain_onehot[e] & ~(skip_valid_q & (skip_group_q == group));
    end
  endgenerate

  reg  [63:0] level_pick;
  integer level;
  integer n;
  always @(*) begin
    level_pick = 64'd0;
    for (level = 0; level < 8; level = level + 1) begin
      for (n = 0; n < 64; n = n + 1) begin
        level_vector[n] = drainable[n] & (first_class[n] == level[2]) & (age_q[4*n+2 +: 2] == level[1:0]);
      end
      if (|level_vector)
        level_pick = level_vector;
    end
  end

  wire [63:0] pick_onehot;
  wire [5:0]  pick_index;

  merge_first u_pick_first (
    .request (level_pick),
    .grant   (pick_onehot)
  );

  merge_encode u_pick_encode (
    .onehot (pick_onehot),
    .index  (pick_index)
  );

  reg  [25:0] pick_addr;
  reg  [1:0]  pick_group;
  integer t;
  always @(*) begin
    pick_addr = 26'd0;
    pick_group = 2'd0;
    for (t = 0; t < 64; t = t + 1) begin
      pick_addr = pick_addr | (tag_q[26*t +: 26] & {26{pick_onehot[t]}});
      pick_group = pick_group | (group_q[2*t +: 2] & {2{pick_onehot[t]}});
    end
  end

  // A candidate that lost its port hands the next choice to the other groups for one cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      candidate_onehot_q <= 64'd0;
      candidate_entry_q <= 6'd0;
      candidate_group_q <= 2'd0;
      candidate_first_q <= 1'b0;
      candidate_addr_q <= 26'd0;
      skip_valid_q <= 1'b0;
      skip_group_q <= 2'd0;
    end else begin
      candidate_valid_q <= |drainable;
      candidate_onehot_q <= pick_onehot;
      candidate_entry_q <= pick_index;
      candidate_group_q <= pick_group;
      candidate_first_q <= |(pick_onehot & first_class);
      candidate_addr_q <= pick_addr;
      skip_valid_q <= candidate_ok & ~drain_grant;
      skip_group_q <= candidate_group_q;
    end
  end

  // OUTPUTS
  assign candidate_ok = candidate_valid_q & ~reserved_q & (|(candidate_onehot_q & valid_q & ~inflight_q));
  assign candidate_group = candidate_group_q;
  assign candidate_first = candidate_first_q;
  assign candidate_addr = candidate_addr_q;
  assign candidate_entry = candidate_entry_q;
  assign entry_valid = valid_q;
  assign entry_newest = newest_q;
  assign entry_open = valid_q & newest_q & ~marked_q & ~expired_q & ~candidate_onehot_q;
  assign entry_tag = tag_q;
  assign free_valid = free_valid_q;
  assign free_entry = free_entry_q;
  assign pipe_accept = ~pipe_valid_q | reserved_q;

endmodule
