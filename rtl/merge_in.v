// Lane request registers, link ready and the half-width write beats.
module merge_in (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // LANE LINKS
  input  wire [3:0]    req_valid,
  output wire [3:0]    req_ready,
  input  wire [3:0]    req_write,
  input  wire [103:0]  req_addr,
  input  wire [23:0]   req_slot,
  input  wire [2047:0] req_data,
  input  wire [255:0]  req_mask,

  // INPUT REGISTERS, CYCLE 4
  output wire [3:0]    in_valid,
  output wire [3:0]    in_write,
  output wire [103:0]  in_addr,
  output wire [415:0]  check_addr,      // four copies of in_addr for the same-line compare
  output wire [23:0]   in_slot,
  output wire [255:0]  in_mask,
  output wire [3:0]    write_oldest,    // waiting write that arrived first
  input  wire [3:0]    read_advance,    // read moves to a slot this cycle
  input  wire [3:0]    write_admit,     // write enters the write pipe this cycle
  input  wire [3:0]    slot_free_next,  // lane has a free read slot next cycle

  // WRITE BEATS
  output wire [255:0]  beat_west,       // lanes 0 and 1: bytes 0-15 and 32-47, then 16-31 and 48-63
  output wire [255:0]  beat_east,       // lanes 2 and 3, the same bytes
  output wire [3:0]    wr_idle
);

  reg  [3:0]   valid_q;
  reg  [3:0]   write_q;
  reg  [3:0]   second_q;
  wire [103:0] addr_q;
  wire [415:0] check_q;
  wire [23:0]  slot_q;
  wire [255:0] mask_q;
  wire [2047:0] data_q;
  reg  [3:0]   ready_q;
  reg  [3:0]   idle_q;
  reg  [5:0]   older_q;                 // pair order: 0-1, 0-2, 0-3, 1-2, 1-3, 2-3

  wire [3:0] load;
  wire [3:0] leave;
  wire [3:0] valid_next;
  wire [3:0] write_next;
  wire [3:0] second_next;
  wire [3:0] waiting;
  wire [3:0] gated_clk;

  assign load = req_valid & ready_q;
  assign leave = (valid_q & ~write_q & read_advance) | (valid_q & write_q & second_q);
  assign valid_next = load | (valid_q & ~leave);
  assign write_next = (load & req_write) | (~load & write_q);
  assign second_next = ~load & valid_q & ~leave & (second_q | write_admit);

  // READY
  // Ready is promised only when the register is empty next cycle or surely empties in it.
  wire [3:0] ready_next = ~valid_next | (~write_next & slot_free_next) | (write_next & second_next);

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 4'd0;
      write_q <= 4'd0;
      second_q <= 4'd0;
      ready_q <= 4'd0;
      idle_q <= 4'hf;
    end else begin
      valid_q <= valid_next;
      write_q <= write_next;
      second_q <= second_next;
      ready_q <= ready_next;
      idle_q <= ~(valid_next & write_next);
    end
  end

  // REQUEST FIELDS
  // The same-line compare takes four copies of each address, and each copy
  // serves 16 of the 64 entries, so that it can be placed among them. The lane
  // address is kept as well, because synthesis otherwise folds each of its bits
  // into one of the copies, chosen bit by bit.
  genvar l;
  genvar c;
  generate
    for (l = 0; l < 4; l = l + 1) begin : g_lane
      (* keep *) reg [25:0] lane_addr;
      reg [5:0]   lane_slot;
      reg [63:0]  lane_mask;
      reg [511:0] lane_data;

      agu_clock_gate u_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (load[l]),
        .test_en (scan_en),
        .gclk    (gated_clk[l])
      );

      always @(posedge gated_clk[l]) begin
        lane_addr <= req_addr[26*l +: 26];
        lane_slot <= req_slot[6*l +: 6];
        lane_mask <= req_mask[64*l +: 64];
        lane_data <= req_data[512*l +: 512];
      end

      for (c = 0; c < 4; c = c + 1) begin : g_check
        (* keep *) reg [25:0] check_line;

        always @(posedge gated_clk[l])
          check_line <= req_addr[26*l +: 26];

        assign check_q[104*c + 26*l +: 26] = check_line;
      end

      assign addr_q[26*l +: 26] = lane_addr;
      assign slot_q[6*l +: 6] = lane_slot;
      assign mask_q[64*l +: 64] = lane_mask;
      assign data_q[512*l +: 512] = lane_data;
    end
  endgenerate

  // ARRIVAL ORDER OF WRITES
  // A register loaded this cycle is younger than every other, and lane 0 goes first on a tie.
  function pair_next;
    input old_bit;
    input load_low;
    input load_high;
    begin
      if (load_high)
        pair_next = 1'b1;
      else if (load_low)
        pair_next = 1'b0;
      else
        pair_next = old_bit;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      older_q <= 6'd0;
    end else begin
      older_q[0] <= pair_next(older_q[0], load[0], load[1]);
      older_q[1] <= pair_next(older_q[1], load[0], load[2]);
      older_q[2] <= pair_next(older_q[2], load[0], load[3]);
      older_q[3] <= pair_next(older_q[3], load[1], load[2]);
      older_q[4] <= pair_next(older_q[4], load[1], load[3]);
      older_q[5] <= pair_next(older_q[5], load[2], load[3]);
    end
  end

  assign waiting = valid_q & write_q & ~second_q;
  assign write_oldest[0] = waiting[0]
                         & ~(waiting[1] & ~older_q[0])
                         & ~(waiting[2] & ~older_q[1])
                         & ~(waiting[3] & ~older_q[2]);
  assign write_oldest[1] = waiting[1]
                         & ~(waiting[0] & older_q[0])
                         & ~(waiting[2] & ~older_q[3])
                         & ~(waiting[3] & ~older_q[4]);
  assign write_oldest[2] = waiting[2]
                         & ~(waiting[0] & older_q[1])
                         & ~(waiting[1] & older_q[3])
                         & ~(waiting[3] & ~older_q[5]);
  assign write_oldest[3] = waiting[3]
                         & ~(waiting[0] & older_q[2])
                         & ~(waiting[1] & older_q[4])
                         & ~(waiting[2] & older_q[5]);

  // HALF-WIDTH BEATS
  // Each byte half crosses the macros as two quarters, so the far half needs 128 wires, not 256.
  // The first beat is selected by write_oldest rather than by the admission, which keeps
  // the same-line check out of this mux; the write pipe only takes it on admission.
  // The lanes on each side of the strip are muxed apart and joined above this module, so
  // that a lane's data crosses the middle of the strip only as the 128 bits of one half.
  wire         second_beat = |second_q;
  wire [3:0]   beat_select = second_beat ? second_q : write_oldest;
  reg  [511:0] beat_mux;
  integer k;
  always @(*) begin
    beat_mux = 512'd0;
    for (k = 0; k < 4; k = k + 1) begin
      if (beat_select[k] && second_beat)
        beat_mux[256*(k/2) +: 256] = beat_mux[256*(k/2) +: 256] | {data_q[512*k+384 +: 128], data_q[512*k+128 +: 128]};
      else if (beat_select[k])
        beat_mux[256*(k/2) +: 256] = beat_mux[256*(k/2) +: 256] | {data_q[512*k+256 +: 128], data_q[512*k +: 128]};
    end
  end

  assign beat_west = beat_mux[255:0];
  assign beat_east = beat_mux[511:256];
  assign req_ready = ready_q;
  assign in_valid = valid_q;
  assign in_write = write_q;
  assign in_addr = addr_q;
  assign check_addr = check_q;
  assign in_slot = slot_q;
  assign in_mask = mask_q;
  assign wr_idle = idle_q;

endmodule
