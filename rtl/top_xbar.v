// Read-return crossbar from the four scratchpad ports to the four lanes.
module top_xbar (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           scan_en,

  input  wire [3:0]     port_valid,
  output reg  [3:0]     port_ready,
  input  wire [31:0]    port_tag,     // 8 bits per port
  input  wire [2047:0]  port_data,    // 512 bits per port

  output reg  [3:0]     lane_valid,
  output wire [23:0]    lane_slot,    // 6 bits per lane
  output wire [2047:0]  lane_data     // 512 bits per lane
);

  // PORT RETURN BUFFERS
  // Entry 0 is the head that competes for its lane, entry 1 catches the
  // return that arrives while the head waits.
  reg  [3:0]   head_valid;
  reg  [3:0]   spare_valid;
  wire [519:0] head [0:3];
  wire [3:0]   take;
  wire [3:0]   head_load;
  wire [3:0]   spare_load;
  wire [3:0]   head_from_spare;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : port
      wire         accept = port_valid[g] & port_ready[g];
      wire [519:0] incoming = {port_tag[8*g +: 8], port_data[512*g +: 512]};
      wire         head_free = ~head_valid[g] | take[g];
      wire         head_clock;
      wire         spare_clock;
      reg  [519:0] head_q;
      reg  [519:0] spare_q;

      assign head_from_spare[g] = take[g] & spare_valid[g];
      assign head_load[g] = head_free & (accept | spare_valid[g]);
      assign spare_load[g] = accept & ~head_free;

      wire head_next = head_load[g] | (head_valid[g] & ~take[g]);
      wire spare_next = spare_load[g] | (spare_valid[g] & ~take[g]);

      agu_clock_gate u_head_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (head_load[g]),
        .test_en (scan_en),
        .gclk    (head_clock)
      );

      agu_clock_gate u_spare_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (spare_load[g]),
        .test_en (scan_en),
        .gclk    (spare_clock)
      );

      // Reset enters through the selects, so clearing costs no gate per bit
      wire from_spare = rst_n & head_from_spare[g];
      wire from_port = rst_n & ~head_from_spare[g];

      always @(posedge head_clock) begin
        head_q <= ({520{from_spare}} & spare_q) | ({520{from_port}} & incoming);
      end

      always @(posedge spare_clock) begin
        if (!rst_n)
          spare_q <= 520'd0;
        else
          spare_q <= incoming;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          head_valid[g] <= 1'b0;
          spare_valid[g] <= 1'b0;
          port_ready[g] <= 1'b0;
        end else begin
          head_valid[g] <= head_next;
          spare_valid[g] <= spare_next;
          port_ready[g] <= ~(head_next & spare_next);
        end
      end

      assign head[g] = head_q;
    end
  endgenerate

  // LANE ARBITERS AND OUTPUT REGISTERS
  wire [3:0] grant [0:3];   // [lane][port]

  genvar l;
  generate
    for (l = 0; l < 4; l = l + 1) begin : lane
      reg  [1:0]   pointer;
      wire [3:0]   request;
      reg  [3:0]   winner;
      reg  [1:0]   winner_index;
      reg  [1:0]   candidate;
      wire         any = |request;
      wire         out_clock;
      reg  [517:0] out_q;
      reg  [517:0] chosen;
      integer      k;
      integer      p;

      assign request[0] = head_valid[0] & (head[0][519:518] == l);
      assign request[1] = head_valid[1] & (head[1][519:518] == l);
      assign request[2] = head_valid[2] & (head[2][519:518] == l);
      assign request[3] = head_valid[3] & (head[3][519:518] == l);

      // Round robin from the port after the last winner
      always @(*) begin
        winner = 4'd0;
        winner_index = 2'd0;
        for (k = 3; k >= 0; k = k - 1) begin
          candidate = pointer + k[1:0];
          if (request[candidate]) begin
            winner = 4'd1 << candidate;
            winner_index = candidate;
          end
        end
      end

      assign grant[l] = winner & {4{rst_n}};

      always @(*) begin
        chosen = 518'd0;
        for (p = 0; p < 4; p = p + 1) begin
          if (grant[l][p])
            chosen = chosen | head[p][517:0];
        end
      end

      agu_clock_gate u_out_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (any),
        .test_en (scan_en),
        .gclk    (out_clock)
      );

      // The grants are low during reset, so the register clears through the mux
      always @(posedge out_clock) begin
        out_q <= chosen;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          pointer <= 2'd0;
          lane_valid[l] <= 1'b0;
        end else begin
          lane_valid[l] <= any;
          if (any)
            pointer <= winner_index + 2'd1;
        end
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
