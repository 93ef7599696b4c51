// AHB-Lite slave with the fabric registers and the descriptor staging words.
module top_ahb (
  input  wire         hclk,
  input  wire         rst_n,          // fabric reset, synchronous
  input  wire         scan_en,

  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output reg  [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,

  input  wire         core_in_reset,
  output wire         start,
  output reg  [2:0]   start_op,
  output wire [1:0]   start_lane,
  output wire [31:0]  start_word,
  output wire [223:0] stage_words,
  input  wire         cdc_ready,
  input  wire         cdc_busy,
  input  wire         done,
  input  wire         done_error,
  input  wire [31:0]  done_rdata
);

  localparam OP_LSTAT      = 3'd0;
  localparam OP_ERRCLR     = 3'd1;
  localparam OP_HOLD_READ  = 3'd2;
  localparam OP_HOLD_WRITE = 3'd3;
  localparam OP_PUSH       = 3'd4;

  localparam IDLE   = 3'd0;
  localparam LAUNCH = 3'd1;
  localparam WAIT   = 3'd2;
  localparam ERROR1 = 3'd3;
  localparam ERROR2 = 3'd4;
  localparam OKAY   = 3'd5;

  // ADDRESS PHASE CAPTURE
  // These flops are not held by the synchronized reset, which ends two or
  // three cycles after the pin. A transfer that starts in that window is kept
  // and served once the slave leaves reset. The master drives IDLE while
  // hresetn is low, so a capture without a transfer in the last two cycles
  // is cleared, and so is one left over when the reset arrives.
  reg        valid;
  reg [11:0] address;
  reg        write;
  reg [2:0]  size;
  reg        rst_q_n;
  reg [1:0]  recent;

  always @(posedge hclk) begin
    rst_q_n <= rst_n;
    recent <= {recent[0], ahb_hsel & ahb_htrans[1] & ahb_hready};
  end

  always @(posedge hclk) begin
    if (ahb_hready) begin
      valid <= ahb_hsel & ahb_htrans[1];
      address <= ahb_haddr;
      write <= ahb_hwrite;
      size <= ahb_hsize;
    end else if (!rst_n && (rst_q_n || recent == 2'b00)) begin
      valid <= 1'b0;
    end
  end

  // DECODE
  wire       legal = (size == 3'd2) & (address[1:0] == 2'b00);
  wire       low_page = (address[11:5] == 7'd0);
  wire       at_id = low_page & (address[4:2] == 3'd0);
  wire       at_fstat = low_page & (address[4:2] == 3'd1);
  wire       at_lstat = low_page & (address[4:2] == 3'd4);
  wire       at_errclr = low_page & (address[4:2] == 3'd5);
  wire       at_hold = low_page & (address[4:2] == 3'd6);
  wire       at_lane = (address[11:8] == 4'd0) & (address[7] ^ address[6]);
  wire [1:0] lane = {address[7], address[5]};
  wire [2:0] word = address[4:2];
  wire       at_desc = at_lane & (word != 3'd7);
  wire       at_push = at_lane & (word == 3'd7);

  wire fabric_read = legal & ~write & (at_id | at_fstat | at_desc);
  wire fabric_write = legal & write & at_desc;
  wire core_access = legal & ((~write & at_lstat) | (write & at_errclr) | at_hold | (write & at_push));
  wire bad_access = ~fabric_read & ~fabric_write & ~core_access;

  always @(*) begin
    if (at_lstat)
      start_op = OP_LSTAT;
    else if (at_errclr)
      start_op = OP_ERRCLR;
    else if (at_hold)
      start_op = write ? OP_HOLD_WRITE : OP_HOLD_READ;
    else
      start_op = OP_PUSH;
  end

  // DATA PHASE
  // After a reset that met a request on the crossing, accesses to DESC, PUSH
  // and the core registers wait until the crossing is idle and DESC cleared.
  // A request whose hclk half is cleared without done ends with ERROR, so the
  // transfer never waits for an answer that cannot come.
  reg  [2:0] state;
  reg  [2:0] next_state;
  reg        clear_owed;
  wire       stalled = (at_lane | core_access) & (cdc_busy | clear_owed);
  wire       active = valid & (state == IDLE) & ~stalled;

  always @(*) begin
    next_state = state;
    case (state)
      IDLE: begin
        if (active & bad_access)
          next_state = ERROR2;
        else if (active & core_access)
          next_state = core_in_reset ? ERROR2 : LAUNCH;
      end
      LAUNCH: begin
        if (core_in_reset)
          next_state = ERROR1;
        else if (cdc_ready)
          next_state = WAIT;
      end
      WAIT: begin
        if (core_in_reset)
          next_state = ERROR1;
        else if (done)
          next_state = done_error ? ERROR1 : OKAY;
        else if (!cdc_busy)
          next_state = ERROR1;
      end
      ERROR1:  next_state = ERROR2;
      default: next_state = IDLE;
    endcase
  end

  always @(posedge hclk) begin
    if (!rst_n)
      state <= IDLE;
    else
      state <= next_state;
  end

  assign start = (state == LAUNCH) & ~core_in_reset & cdc_ready;
  assign start_lane = lane;
  assign start_word = ahb_hwdata;

  // RESPONSE
  reg ready_out;
  reg error_out;

  always @(*) begin
    case (state)
      IDLE: begin
        ready_out = ~(valid & (stalled | bad_access | core_access));
        error_out = active & (bad_access | (core_access & core_in_reset));
      end
      ERROR1: begin
        ready_out = 1'b0;
        error_out = 1'b1;
      end
      ERROR2: begin
        ready_out = 1'b1;
        error_out = 1'b1;
      end
      OKAY: begin
        ready_out = 1'b1;
        error_out = 1'b0;
      end
      default: begin
        ready_out = 1'b0;
        error_out = 1'b0;
      end
    endcase
  end

  // Held low during reset only for a transfer taken in its last cycles
  wire reset_hold = valid & (|recent) & ~rst_q_n;

  assign ahb_hreadyout = rst_n ? ready_out : ~reset_hold;
  assign ahb_hresp = rst_n & error_out;

  // READ SELECT
  // Reads are decoded at the address phase into one select flop per staging
  // word, so the data phase mux takes no address decode and no fanout of
  // the lane and word bits.
  wire next_read = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00) & ~ahb_hwrite;
  wire next_low_page = (ahb_haddr[11:5] == 7'd0);
  wire next_lane = (ahb_haddr[11:8] == 4'd0) & (ahb_haddr[7] ^ ahb_haddr[6]);
  reg  read_id;
  reg  read_fstat;

  always @(posedge hclk) begin
    if (ahb_hready) begin
      read_id <= next_read & next_low_page & (ahb_haddr[4:2] == 3'd0);
      read_fstat <= next_read & next_low_page & (ahb_haddr[4:2] == 3'd1);
    end
  end

  // DESCRIPTOR STAGING
  // Every staging word has its own copy of the lane select for the crossing,
  // loaded when the request starts. The copies are marked keep so that
  // synthesis does not merge them, and the crossing mux then takes no fanout
  // of the address flops.
  wire [895:0] cross_terms;
  wire [895:0] read_terms;

  // A fabric reset clears DESC only once no request is out, because the clk
  // half may still load the staged words until the crossing has stopped it.
  wire clear_words = (~rst_n | clear_owed) & ~cdc_busy & ~start;

  always @(posedge hclk) begin
    clear_owed <= (~rst_n | clear_owed) & ~clear_words;
  end

  genvar l;
  genvar w;
  generate
    for (l = 0; l < 4; l = l + 1) begin : stage
      for (w = 0; w < 7; w = w + 1) begin : slot
        wire       write_word = active & fabric_write & (lane == l) & (word == w);
        wire       word_clock;
        reg [31:0] stage_word;

        agu_clock_gate u_gate (
          .clk     (hclk),
          .rst_n   (~clear_words),
          .en      (write_word),
          .test_en (scan_en),
          .gclk    (word_clock)
        );

        always @(posedge word_clock) begin
          if (clear_words)
            stage_word <= 32'd0;
          else
            stage_word <= ahb_hwdata;
        end

        (* keep *) reg lane_select;

        always @(posedge hclk) begin
          if (start)
            lane_select <= (lane == l);
        end

        assign cross_terms[32*(7*l+w) +: 32] = {32{lane_select}} & stage_word;

        reg read_word;

        always @(posedge hclk) begin
          if (ahb_hready)
            read_word <= next_read & next_lane & ({ahb_haddr[7], ahb_haddr[5]} == l) & (ahb_haddr[4:2] == w);
        end

        assign read_terms[32*(7*l+w) +: 32] = {32{read_word}} & stage_word;
      end
    end
  endgenerate

  // CROSSING WORDS
  reg     [223:0] selected_words;
  integer         lane_index;

  always @(*) begin
    selected_words = 224'd0;
    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
      selected_words = selected_words | cross_terms[224*lane_index +: 224];
  end

  assign stage_words = selected_words;

  // READ DATA
  reg     [31:0] desc_word;
  wire    [31:0] fabric_status = {30'd0, cdc_busy, core_in_reset};
  integer        slot;

  always @(*) begin
    desc_word = 32'd0;
    for (slot = 0; slot < 28; slot = slot + 1)
      desc_word = desc_word | read_terms[32*slot +: 32];
  end

  always @(*) begin
    if (state == OKAY)
      ahb_hrdata = done_rdata;
    else if (active & read_id)
      ahb_hrdata = 32'h4147_5501;
    else if (active & read_fstat)
      ahb_hrdata = fabric_status;
    else if (active)
      ahb_hrdata = desc_word;
    else
      ahb_hrdata = 32'd0;
  end

endmodule
