// Random traffic into two merge partitions, every output compared in every cycle.
`timescale 1ns/1ps

module merge_compare_tb;

  localparam int LANES = 4;
  localparam int PORTS = 4;

  // RUN LENGTH AND SEED
  longint unsigned cycles = 1000000;
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  // CLOCK
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // INPUTS, SHARED BY BOTH PARTITIONS
  logic         rst_n = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic         lane_valid [LANES];
  logic         lane_write [LANES];
  logic [25:0]  lane_addr [LANES];
  logic [5:0]   lane_slot [LANES];
  logic [511:0] lane_data [LANES];
  logic [63:0]  lane_mask [LANES];
  logic         sp_credit [PORTS];

  // OUTPUTS OF EACH PARTITION
  typedef struct packed {
    logic [7:0]   scan_out;
    logic [3:0]   req_ready;
    logic [3:0]   sp_valid;
    logic [3:0]   sp_write;
    logic [103:0] sp_addr;
    logic [31:0]  sp_tag;
    logic [2047:0] sp_data;
    logic [255:0] sp_mask;
    logic [3:0]   wr_idle;
  } outputs_t;

  outputs_t now_new;
  outputs_t now_old;

  // PARTITION UNDER TEST
  agu_merge u_new (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (scan_in),
    .scan_out        (now_new.scan_out),
    .lane0_req_valid (lane_valid[0]),
    .lane0_req_ready (now_new.req_ready[0]),
    .lane0_req_write (lane_write[0]),
    .lane0_req_addr  (lane_addr[0]),
    .lane0_req_slot  (lane_slot[0]),
    .lane0_req_data  (lane_data[0]),
    .lane0_req_mask  (lane_mask[0]),
    .lane1_req_valid (lane_valid[1]),
    .lane1_req_ready (now_new.req_ready[1]),
    .lane1_req_write (lane_write[1]),
    .lane1_req_addr  (lane_addr[1]),
    .lane1_req_slot  (lane_slot[1]),
    .lane1_req_data  (lane_data[1]),
    .lane1_req_mask  (lane_mask[1]),
    .lane2_req_valid (lane_valid[2]),
    .lane2_req_ready (now_new.req_ready[2]),
    .lane2_req_write (lane_write[2]),
    .lane2_req_addr  (lane_addr[2]),
    .lane2_req_slot  (lane_slot[2]),
    .lane2_req_data  (lane_data[2]),
    .lane2_req_mask  (lane_mask[2]),
    .lane3_req_valid (lane_valid[3]),
    .lane3_req_ready (now_new.req_ready[3]),
    .lane3_req_write (lane_write[3]),
    .lane3_req_addr  (lane_addr[3]),
    .lane3_req_slot  (lane_slot[3]),
    .lane3_req_data  (lane_data[3]),
    .lane3_req_mask  (lane_mask[3]),
    .sp0_req_valid   (now_new.sp_valid[0]),
    .sp0_req_write   (now_new.sp_write[0]),
    .sp0_req_addr    (now_new.sp_addr[25:0]),
    .sp0_req_tag     (now_new.sp_tag[7:0]),
    .sp0_req_data    (now_new.sp_data[511:0]),
    .sp0_req_mask    (now_new.sp_mask[63:0]),
    .sp0_req_credit  (sp_credit[0]),
    .sp1_req_valid   (now_new.sp_valid[1]),
    .sp1_req_write   (now_new.sp_write[1]),
    .sp1_req_addr    (now_new.sp_addr[51:26]),
    .sp1_req_tag     (now_new.sp_tag[15:8]),
    .sp1_req_data    (now_new.sp_data[1023:512]),
    .sp1_req_mask    (now_new.sp_mask[127:64]),
    .sp1_req_credit  (sp_credit[1]),
    .sp2_req_valid   (now_new.sp_valid[2]),
    .sp2_req_write   (now_new.sp_write[2]),
    .sp2_req_addr    (now_new.sp_addr[77:52]),
    .sp2_req_tag     (now_new.sp_tag[23:16]),
    .sp2_req_data    (now_new.sp_data[1535:1024]),
    .sp2_req_mask    (now_new.sp_mask[191:128]),
    .sp2_req_credit  (sp_credit[2]),
    .sp3_req_valid   (now_new.sp_valid[3]),
    .sp3_req_write   (now_new.sp_write[3]),
    .sp3_req_addr    (now_new.sp_addr[103:78]),
    .sp3_req_tag     (now_new.sp_tag[31:24]),
    .sp3_req_data    (now_new.sp_data[2047:1536]),
    .sp3_req_mask    (now_new.sp_mask[255:192]),
    .sp3_req_credit  (sp_credit[3]),
    .wr_idle         (now_new.wr_idle)
  );

  // REFERENCE PARTITION
  // The RTL of the base commit, with every module renamed by merge_compare.sh.
  old_agu_merge u_old (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (scan_in),
    .scan_out        (now_old.scan_out),
    .lane0_req_valid (lane_valid[0]),
    .lane0_req_ready (now_old.req_ready[0]),
    .lane0_req_write (lane_write[0]),
    .lane0_req_addr  (lane_addr[0]),
    .lane0_req_slot  (lane_slot[0]),
    .lane0_req_data  (lane_data[0]),
    .lane0_req_mask  (lane_mask[0]),
    .lane1_req_valid (lane_valid[1]),
    .lane1_req_ready (now_old.req_ready[1]),
    .lane1_req_write (lane_write[1]),
    .lane1_req_addr  (lane_addr[1]),
    .lane1_req_slot  (lane_slot[1]),
    .lane1_req_data  (lane_data[1]),
    .lane1_req_mask  (lane_mask[1]),
    .lane2_req_valid (lane_valid[2]),
    .lane2_req_ready (now_old.req_ready[2]),
    .lane2_req_write (lane_write[2]),
    .lane2_req_addr  (lane_addr[2]),
    .lane2_req_slot  (lane_slot[2]),
    .lane2_req_data  (lane_data[2]),
    .lane2_req_mask  (lane_mask[2]),
    .lane3_req_valid (lane_valid[3]),
    .lane3_req_ready (now_old.req_ready[3]),
    .lane3_req_write (lane_write[3]),
    .lane3_req_addr  (lane_addr[3]),
    .lane3_req_slot  (lane_slot[3]),
    .lane3_req_data  (lane_data[3]),
    .lane3_req_mask  (lane_mask[3]),
    .sp0_req_valid   (now_old.sp_valid[0]),
    .sp0_req_write   (now_old.sp_write[0]),
    .sp0_req_addr    (now_old.sp_addr[25:0]),
    .sp0_req_tag     (now_old.sp_tag[7:0]),
    .sp0_req_data    (now_old.sp_data[511:0]),
    .sp0_req_mask    (now_old.sp_mask[63:0]),
    .sp0_req_credit  (sp_credit[0]),
    .sp1_req_valid   (now_old.sp_valid[1]),
    .sp1_req_write   (now_old.sp_write[1]),
    .sp1_req_addr    (now_old.sp_addr[51:26]),
    .sp1_req_tag     (now_old.sp_tag[15:8]),
    .sp1_req_data    (now_old.sp_data[1023:512]),
    .sp1_req_mask    (now_old.sp_mask[127:64]),
    .sp1_req_credit  (sp_credit[1]),
    .sp2_req_valid   (now_old.sp_valid[2]),
    .sp2_req_write   (now_old.sp_write[2]),
    .sp2_req_addr    (now_old.sp_addr[77:52]),
    .sp2_req_tag     (now_old.sp_tag[23:16]),
    .sp2_req_data    (now_old.sp_data[1535:1024]),
    .sp2_req_mask    (now_old.sp_mask[191:128]),
    .sp2_req_credit  (sp_credit[2]),
    .sp3_req_valid   (now_old.sp_valid[3]),
    .sp3_req_write   (now_old.sp_write[3]),
    .sp3_req_addr    (now_old.sp_addr[103:78]),
    .sp3_req_tag     (now_old.sp_tag[31:24]),
    .sp3_req_data    (now_old.sp_data[2047:1536]),
    .sp3_req_mask    (now_old.sp_mask[255:192]),
    .sp3_req_credit  (sp_credit[3]),
    .wr_idle         (now_old.wr_idle)
  );

  // TRAFFIC PHASE
  // Each phase draws its own line pool, write share, lane load and credit
  // rate. Small pools make lines collide, and a low credit rate fills the
  // pending entries and holds reads behind their drains.
  int unsigned phase_left = 0;
  int unsigned pool_size;
  logic [25:0] pool_base;
  int unsigned write_percent;
  int unsigned valid_percent [LANES];
  int unsigned credit_percent [PORTS];
  int unsigned mask_kind;
  int unsigned phases = 0;

  task automatic new_phase();
    case ($urandom_range(3, 0))
      0: pool_size = $urandom_range(4, 1);
      1: pool_size = $urandom_range(24, 5);
      2: pool_size = $urandom_range(80, 25);
      default: pool_size = $urandom_range(4096, 81);
    endcase
    pool_base = 26'($urandom);
    case ($urandom_range(3, 0))
      0: write_percent = 10;
      1: write_percent = 50;
      2: write_percent = 90;
      default: write_percent = 100;
    endcase
    for (int l = 0; l < LANES; l++)
      valid_percent[l] = $urandom_range(3, 0) == 0 ? 0 : $urandom_range(100, 20);
    for (int g = 0; g < PORTS; g++) begin
      case ($urandom_range(9, 0))
        0: credit_percent[g] = 0;
        1, 2: credit_percent[g] = $urandom_range(10, 1);
        3, 4, 5: credit_percent[g] = $urandom_range(60, 20);
        default: credit_percent[g] = 100;
      endcase
    end
    mask_kind = $urandom_range(3, 0);
    phase_left = $urandom_range(20000, 500);
    phases++;
  endtask

  function automatic logic [63:0] random_mask();
    case (mask_kind)
      0: return {$urandom, $urandom};
      1: return 64'hffff_ffff_ffff_ffff;
      2: return 64'd1 << $urandom_range(63, 0);
      default: return {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
    endcase
  endfunction

  task automatic new_request(int lane);
    lane_write[lane] = $urandom_range(99, 0) < write_percent;
    lane_addr[lane] = pool_base + 26'($urandom_range(pool_size - 1, 0));
    lane_slot[lane] = lane_write[lane] ? 6'd0 : 6'($urandom);
    for (int w = 0; w < 16; w++)
      lane_data[lane][32*w +: 32] = $urandom;
    lane_mask[lane] = random_mask();
  endtask

  // SCRATCHPAD CREDITS
  // Each port returns a credit only for a request it has taken, so the count
  // in the partition stays within 32.
  int unsigned outstanding [PORTS];

  // EVENT COUNTS
  // Read from the reference partition, to show that the run reached the
  // states that the restructured logic decides.
  longint unsigned cycle = 0;
  longint unsigned accepted [LANES];
  longint unsigned port_reads = 0;
  longint unsigned port_writes = 0;
  longint unsigned resets = 0;
  longint unsigned busy_cycles = 0;      // 48 or more entries in use
  longint unsigned full_cycles = 0;      // all 64 in use
  longint unsigned held_cycles = 0;
  longint unsigned drained_line_checks = 0;
  longint unsigned bypass_checks = 0;
  longint unsigned skip_cycles = 0;
  longint unsigned merge_applies = 0;
  longint unsigned linked_cycles = 0;
  longint unsigned blocked_cycles = 0;
  longint unsigned expired_cycles = 0;
  int unsigned most_entries = 0;
  int unsigned reset_left = 0;
  logic [3:0] ready_before = 4'd0;

  // CYCLE
  // Outputs are compared and inputs changed on the falling edge. A lane's
  // request moves on when it was valid while ready stood high at the rising edge.
  always @(negedge clk) begin
    cycle++;

    if (now_new !== now_old) begin
      report_mismatch();
      $display("COMPARE FAIL at cycle %0d", cycle);
      $finish;
    end

    if (rst_n) begin
      int unsigned entries = $countones(u_old.u_pending.valid_q);
      if (entries > most_entries)
        most_entries = entries;
      busy_cycles += entries >= 48;
      full_cycles += entries == 64;
      held_cycles += |u_old.u_check.held_q;
      drained_line_checks += |u_old.u_check.newest_draining;
      bypass_checks += |u_old.u_check.bypass_hit;
      skip_cycles += u_old.u_pending.skip_valid_q;
      merge_applies += u_old.u_pending.apply_valid_q & u_old.u_pending.apply_merge;
      linked_cycles += |u_old.u_pending.pred_valid_q;
      blocked_cycles += |u_old.u_pending.blockers_q;
      expired_cycles += |u_old.u_pending.expired_q;
      for (int g = 0; g < PORTS; g++) begin
        if (now_old.sp_valid[g]) begin
          outstanding[g]++;
          if (now_old.sp_write[g])
            port_writes++;
          else
            port_reads++;
        end
      end
    end

    // Reset
    if (reset_left > 0) begin
      reset_left--;
      rst_n = reset_left == 0;
    end else if (cycle > 8 && $urandom_range(49999, 0) == 0) begin
      reset_left = $urandom_range(4, 1);
      rst_n = 1'b0;
      resets++;
    end else if (cycle == 4) begin
      rst_n = 1'b1;
    end
    if (!rst_n) begin
      for (int g = 0; g < PORTS; g++)
        outstanding[g] = 0;
    end

    // Lanes
    if (phase_left == 0)
      new_phase();
    phase_left--;
    for (int l = 0; l < LANES; l++) begin
      if (lane_valid[l] && ready_before[l] && rst_n) begin
        accepted[l]++;
        lane_valid[l] = 1'b0;
      end
      if (!lane_valid[l] && $urandom_range(99, 0) < valid_percent[l]) begin
        new_request(l);
        lane_valid[l] = 1'b1;
      end
    end
    ready_before = now_old.req_ready;

    // Credits
    for (int g = 0; g < PORTS; g++) begin
      sp_credit[g] = outstanding[g] > 0 && $urandom_range(99, 0) < credit_percent[g];
      if (sp_credit[g])
        outstanding[g]--;
    end
    scan_in = 8'($urandom);

    if (cycle >= cycles) begin
      $display("lanes accepted %0d %0d %0d %0d, port reads %0d, port writes %0d, phases %0d, resets %0d",
               accepted[0], accepted[1], accepted[2], accepted[3], port_reads, port_writes, phases, resets);
      $display("most entries in use %0d, cycles with 48 or more %0d, with all 64 %0d", most_entries, busy_cycles, full_cycles);
      $display("cycles with a held read %0d, a linked entry %0d, a blocked entry %0d, an expired entry %0d",
               held_cycles, linked_cycles, blocked_cycles, expired_cycles);
      $display("merges %0d, reads checked against the granted drain %0d, against the applied write %0d, skipped groups %0d",
               merge_applies, drained_line_checks, bypass_checks, skip_cycles);
      $display("COMPARE PASS %0d cycles, seed %0d", cycle, seed);
      $finish;
    end
  end

  // MISMATCH REPORT
  task automatic report_mismatch();
    if (now_new.req_ready !== now_old.req_ready)
      $display("req_ready new %b old %b", now_new.req_ready, now_old.req_ready);
    if (now_new.wr_idle !== now_old.wr_idle)
      $display("wr_idle new %b old %b", now_new.wr_idle, now_old.wr_idle);
    if (now_new.scan_out !== now_old.scan_out)
      $display("scan_out new %h old %h", now_new.scan_out, now_old.scan_out);
    for (int g = 0; g < PORTS; g++) begin
      if (now_new.sp_valid[g] !== now_old.sp_valid[g] || now_new.sp_write[g] !== now_old.sp_write[g])
        $display("sp%0d valid/write new %b%b old %b%b", g, now_new.sp_valid[g], now_new.sp_write[g],
                 now_old.sp_valid[g], now_old.sp_write[g]);
      if (now_new.sp_addr[26*g +: 26] !== now_old.sp_addr[26*g +: 26])
        $display("sp%0d addr new %h old %h", g, now_new.sp_addr[26*g +: 26], now_old.sp_addr[26*g +: 26]);
      if (now_new.sp_tag[8*g +: 8] !== now_old.sp_tag[8*g +: 8])
        $display("sp%0d tag new %h old %h", g, now_new.sp_tag[8*g +: 8], now_old.sp_tag[8*g +: 8]);
      if (now_new.sp_data[512*g +: 512] !== now_old.sp_data[512*g +: 512])
        $display("sp%0d data differs", g);
      if (now_new.sp_mask[64*g +: 64] !== now_old.sp_mask[64*g +: 64])
        $display("sp%0d mask new %h old %h", g, now_new.sp_mask[64*g +: 64], now_old.sp_mask[64*g +: 64]);
    end
  endtask

  // START
  initial begin
    for (int l = 0; l < LANES; l++) begin
      lane_valid[l] = 1'b0;
      lane_write[l] = 1'b0;
      lane_addr[l] = 26'd0;
      lane_slot[l] = 6'd0;
      lane_data[l] = 512'd0;
      lane_mask[l] = 64'd0;
      accepted[l] = 0;
    end
    for (int g = 0; g < PORTS; g++) begin
      sp_credit[g] = 1'b0;
      outstanding[g] = 0;
    end
  end

endmodule
