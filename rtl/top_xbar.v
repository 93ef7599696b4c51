// Read-return crossbar from the four scratchpad ports to the four lanes.
module top_xbar (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           scan_en,

  input  wire [3:0]     port_valid,
  output wire [3:0]     port_ready,
  input  wire [31:0]    port_tag,     // 8 bits per port
  input  wire [2047:0]  port_data,    // 512 bits per port

  output reg  [3:0]     lane_valid,
  output wire [23:0]    lane_slot,    // 6 bits per lane
  output wire [2047:0]  lane_data     // 512 bits per lane
);

  // PORT RETURN REGISTERS
  wire [15:0]  want;                  // one-hot target lane per port, zero when empty
  wire [517:0] entry [0:3];
  wire [3:0]   take;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : port
      wire         accept = port_valid[g] & port_ready[g];
      wire [1:0]   target = port_tag[8*g+6 +: 2];
      wire         entry_clock;
      reg  [3:0]   want_q;
      reg  [517:0] entry_q;

      // Ready comes from registers only: the entry is empty or leaves this cycle
      assign port_ready[g] = rst_n & (~(|want_q) | take[g]);

      always @(posedge clk) begin
        if (!rst_n)
          want_q <= 4'd0;
        else if (accept)
          want_q <= 4'd1 << target;
        else if (take[g])
          want_q <= 4'd0;
      end

      assign want[4*g +: 4] = want_q;

      agu_clock_gate u_entry_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (accept),
        .test_en (scan_en),
        .gclk    (entry_clock)
      );

      // Payload only, read while want is set
      always @(posedge entry_clock) begin
        entry_q <= {port_tag[8*g +: 6], port_data[512*g +: 512]};
      end

      assign entry[g] = entry_q;
    end
  endgenerate

  // LANE ARBITERS AND OUTPUT REGISTERS
  wire [3:0] grant [0:3];             // [lane] one-hot port

  genvar l;
  generate
    for (l = 0; l < 4; l = l + 1) begin : lane
      wire [3:0]   request = {want[12+l], want[8+l], want[4+l], want[l]};
      wire         any = |request;
      wire         out_clock;
      reg  [517:0] out_q;
      reg  [517:0] chosen;
      integer      p;

      // Round robin from the port after the last winner. The order is kept
      // decoded as one bit per port pair (1: the lower port goes first), so
      // the grant and sp{g}_rsp_ready are only a few gates after the flops.
      reg  lower_first_01;
      reg  lower_first_02;
      reg  lower_first_03;
      reg  lower_first_12;
      reg  lower_first_13;
      reg  lower_first_23;

      assign grant[l][0] = request[0] & ~(request[1] & ~lower_first_01) & ~(request[2] & ~lower_first_02) & ~(request[3] & ~lower_first_03);
      assign grant[l][1] = request[1] & ~(request[0] & lower_first_01) & ~(request[2] & ~lower_first_12) & ~(request[3] & ~lower_first_13);
      assign grant[l][2] = request[2] & ~(request[0] & lower_first_02) & ~(request[1] & lower_first_12) & ~(request[3] & ~lower_first_23);
      assign grant[l][3] = request[3] & ~(request[0] & lower_first_03) & ~(request[1] & lower_first_13) & ~(request[2] & lower_first_23);

      // After port w wins, the order starts at w + 1, so port q goes ahead of
      // a higher port r unless q <= w < r
      always @(posedge clk) begin
        if (!rst_n) begin
          lower_first_01 <= 1'b1;
          lower_first_02 <= 1'b1;
          lower_first_03 <= 1'b1;
          lower_first_12 <= 1'b1;
          lower_first_13 <= 1'b1;
          lower_first_23 <= 1'b1;
        end else if (any) begin
          lower_first_01 <= ~grant[l][0];
          lower_first_02 <= ~(grant[l][0] | grant[l][1]);
          lower_first_03 <= ~(grant[l][0] | grant[l][1] | grant[l][2]);
          lower_first_12 <= ~grant[l][1];
          lower_first_13 <= ~(grant[l][1] | grant[l][2]);
          lower_first_23 <= ~grant[l][2];
        end
      end

      always @(*) begin
        chosen = 518'd0;
        for (p = 0; p < 4; p = p + 1) begin
          if (grant[l][p])
            chosen = chosen | entry[p];
        end
      end

      agu_clock_gate u_out_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (any),
        .test_en (scan_en),
        .gclk    (out_clock)
      );

      always @(posedge out_clock) begin
        out_q <= chosen;
      end

      always @(posedge clk) begin
        if (!rst_n)
          lane_valid[l] <= 1'b0;
        else
          lane_valid[l] <= any;
      end

      assign lane_slot[6*l +: 6] = out_q[517:512];
      assign lane_data[512*l +: 512] = out_q[511:0];
    end
  endgenerate

  assign take[0] = grant[0][0] | grant[1][0] | grant[2][0] | grant[3][0];
  assign take[1] = grant[0][1] | grant[1][1] | grant[2][1] | grant[3][1];
  assign take[2] = grant[0][2] | grant[1][2] | grant[2][2] | grant[3][2];
  assign take[3] = grant[0][3] | grant[1][3] | grant[2][3] | grant[3][3];

endmodule
