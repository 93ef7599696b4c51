// Descriptor rings, core-side registers and the descriptor dispatcher.
module top_descq (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         cmd_valid,      // one cycle
  input  wire [2:0]   cmd_op,
  input  wire [1:0]   cmd_lane,
  input  wire [255:0] cmd_data,       // descriptor, or the written word in 255:224
  output reg          rsp_valid,
  output reg          rsp_error,
  output reg  [31:0]  rsp_rdata,

  output reg  [3:0]   desc_valid,
  input  wire [3:0]   desc_ready,
  output reg  [63:0]  desc_data,      // shared by the four lanes

  output reg  [3:0]   hold,
  output reg  [3:0]   err_clear,
  input  wire [3:0]   lane_busy,
  input  wire [3:0]   lane_error,
  input  wire [3:0]   lane_st_idle,
  input  wire [3:0]   wr_idle
);

  localparam OP_LSTAT      = 3'd0;
  localparam OP_ERRCLR     = 3'd1;
  localparam OP_HOLD_READ  = 3'd2;
  localparam OP_HOLD_WRITE = 3'd3;
  localparam OP_PUSH       = 3'd4;

  localparam IDLE = 2'd0;
  localparam READ = 2'd1;
  localparam SEND = 2'd2;

  // RING POINTERS
  reg  [3:0] head [0:3];
  reg  [3:0] tail [0:3];
  reg  [4:0] level [0:3];
  wire [4:0] push_level = level[cmd_lane];
  wire       push = cmd_valid & (cmd_op == OP_PUSH) & (push_level != 5'd16);

  // DISPATCH CHOICE
  reg  [1:0] state;
  reg  [1:0] pointer;
  reg  [1:0] send_lane;
  reg        send_store;     // the descriptor in the dispatcher is a store
  reg        handed;         // its last beat was taken at the last edge
  reg  [1:0] beat;
  wire [3:0] candidate;
  reg  [1:0] pick;
  reg  [1:0] lane_order;
  integer    k;

  // Round robin from the lane after the last one served
  always @(*) begin
    pick = pointer;
    for (k = 3; k >= 0; k = k - 1) begin
      lane_order = pointer + k[1:0];
      if (candidate[lane_order])
        pick = lane_order;
    end
  end

  wire       start = (state == IDLE) & (|candidate) & ~push;

  assign candidate[0] = (level[0] != 5'd0) & desc_ready[0];
  assign candidate[1] = (level[1] != 5'd0) & desc_ready[1];
  assign candidate[2] = (level[2] != 5'd0) & desc_ready[2];
  assign candidate[3] = (level[3] != 5'd0) & desc_ready[3];

  // DESCRIPTOR MEMORY
  wire [5:0]   ram_addr = push ? {cmd_lane, tail[cmd_lane]} : {pick, head[pick]};
  wire [255:0] ram_rdata;

  agu_sram_64x256 u_ring (
    .clk   (clk),
    .ce    (push | start),
    .we    (push),
    .addr  (ram_addr),
    .wdata (cmd_data),
    .rdata (ram_rdata)
  );

  integer i;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (i = 0; i < 4; i = i + 1) begin
        head[i] <= 4'd0;
        tail[i] <= 4'd0;
        level[i] <= 5'd0;
      end
    end else if (push) begin
      tail[cmd_lane] <= tail[cmd_lane] + 4'd1;
      level[cmd_lane] <= push_level + 5'd1;
    end else if (start) begin
      head[pick] <= head[pick] + 4'd1;
      level[pick] <= level[pick] - 5'd1;
    end
  end

  // DISPATCHER
  wire       sent = |(desc_valid & desc_ready);
  wire [1:0] next_beat = beat + 2'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pointer <= 2'd0;
      send_lane <= 2'd0;
      send_store <= 1'b0;
      handed <= 1'b0;
      beat <= 2'd0;
      desc_valid <= 4'd0;
    end else begin
      handed <= (state == SEND) & sent & (beat == 2'd3);
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            send_lane <= pick;
            pointer <= pick + 2'd1;
          end
        end
        READ: begin
          state <= SEND;
          send_store <= ram_rdata[32];
          beat <= 2'd0;
          desc_valid <= 4'd1 << send_lane;
        end
        SEND: begin
          if (sent) begin
            if (beat == 2'd3) begin
              state <= IDLE;
              desc_valid <= 4'd0;
            end else begin
              beat <= next_beat;
            end
          end
        end
        default: begin
          state <= IDLE;
          desc_valid <= 4'd0;
        end
      endcase
    end
  end

  // Beat data, no reset
  always @(posedge clk) begin
    if (state == READ)
      desc_data <= ram_rdata[63:0];
    else if ((state == SEND) & sent)
      desc_data <= ram_rdata[64*next_beat +: 64];
  end

  // LANE HANDOVER
  // A descriptor counts in the queue level until it leaves the ring, and in
  // dispatching until the lane's registered flags show it. The lane registers it
  // at the edge that ends its last beat and its flags follow one edge later, so
  // the count of queued stores drops one edge after that last beat.
  wire [3:0] dispatching;
  wire [3:0] stores_idle;
  reg  [4:0] stores_queued [0:3];  // up to 16 in the ring and one in the dispatcher

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_handover
      localparam [1:0] NUMBER = lane;

      wire selected     = send_lane == NUMBER;
      wire store_pushed = push & cmd_data[32] & (cmd_lane == NUMBER);
      wire store_handed = handed & send_store & selected;

      assign dispatching[lane] = ((state != IDLE) | handed) & selected;
      assign stores_idle[lane] = lane_st_idle[lane] & wr_idle[lane] & (stores_queued[lane] == 5'd0);

      always @(posedge clk) begin
        if (!rst_n)
          stores_queued[lane] <= 5'd0;
        else if (store_pushed & ~store_handed)
          stores_queued[lane] <= stores_queued[lane] + 5'd1;
        else if (store_handed & ~store_pushed)
          stores_queued[lane] <= stores_queued[lane] - 5'd1;
      end
    end
  endgenerate

  // STORES DONE
  reg [1:0] idle_run [0:3];
  reg [3:0] stores_done;

  always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      if (!rst_n || !stores_idle[i]) begin
        idle_run[i] <= 2'd0;
        stores_done[i] <= 1'b0;
      end else begin
        if (idle_run[i] != 2'd3)
          idle_run[i] <= idle_run[i] + 2'd1;
        stores_done[i] <= (idle_run[i] == 2'd3);
      end
    end
  end

  // CORE REGISTERS
  wire [31:0] lane_status;
  wire [3:0]  status_busy = lane_busy | dispatching;

  assign lane_status[7:0]   = {level[0], lane_error[0], stores_done[0], status_busy[0]};
  assign lane_status[15:8]  = {level[1], lane_error[1], stores_done[1], status_busy[1]};
  assign lane_status[23:16] = {level[2], lane_error[2], stores_done[2], status_busy[2]};
  assign lane_status[31:24] = {level[3], lane_error[3], stores_done[3], status_busy[3]};

  always @(posedge clk) begin
    if (!rst_n) begin
      hold <= 4'd0;
      err_clear <= 4'd0;
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= cmd_valid;
      err_clear <= 4'd0;
      if (cmd_valid) begin
        rsp_error <= (cmd_op == OP_PUSH) & (push_level == 5'd16);
        if (cmd_op == OP_ERRCLR)
          err_clear <= cmd_data[227:224];
        if (cmd_op == OP_HOLD_WRITE)
          hold <= cmd_data[227:224];
      end
    end
  end

  always @(posedge clk) begin
    if (cmd_valid) begin
      case (cmd_op)
        OP_LSTAT:      rsp_rdata <= lane_status;
        OP_HOLD_READ:  rsp_rdata <= {28'd0, hold};
        default:       rsp_rdata <= 32'd0;
      endcase
    end
  end

endmodule
