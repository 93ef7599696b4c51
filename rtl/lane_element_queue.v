// Element queue between the coalescer and the staging reader.
module lane_element_queue #(
  parameter WIDTH      = 20,
  parameter DEPTH_LOG2 = 6
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  input  wire             push,
  input  wire [WIDTH-1:0] push_entry,
  output wire             full,

  input  wire             pop,
  output reg              head_valid,
  output reg  [WIDTH-1:0] head_entry,
  output wire             occupied     // an element is anywhere in the queue
);

  localparam DEPTH = 1 << DEPTH_LOG2;

  // INPUT REGISTER
  // The push is registered before the storage write, which keeps the decode of 64
  // entries off the coalescer decision path.
  reg             push_q;
  reg [WIDTH-1:0] push_entry_q;

  always @(posedge clk) begin
    if (!rst_n)
      push_q <= 1'b0;
    else
      push_q <= push;
  end

  always @(posedge clk)
    push_entry_q <= push_entry;

  // POINTERS
  // Every push is written to the storage, also when it goes straight on to the head
  // register, so the storage write never waits on the pop.
  reg [DEPTH_LOG2:0] write_ptr;
  reg [DEPTH_LOG2:0] read_ptr;

  wire [DEPTH_LOG2-1:0] write_index = write_ptr[DEPTH_LOG2-1:0];
  wire [DEPTH_LOG2-1:0] read_index  = read_ptr[DEPTH_LOG2-1:0];
  wire [DEPTH_LOG2:0]   level       = write_ptr - read_ptr;

  localparam [DEPTH_LOG2:0] LAST_FREE = DEPTH - 1;

  wire waiting   = write_ptr != read_ptr;
  wire head_load = ~head_valid | pop;
  wire take      = head_load & (waiting | push_q);

  assign full     = level[DEPTH_LOG2] | ((level == LAST_FREE) & push_q);
  assign occupied = head_valid | push_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= {(DEPTH_LOG2 + 1){1'b0}};
      read_ptr  <= {(DEPTH_LOG2 + 1){1'b0}};
    end else begin
      if (push_q)
        write_ptr <= write_ptr + 1'b1;
      if (take)
        read_ptr <= read_ptr + 1'b1;
    end
  end

  // STORAGE
  wire [WIDTH-1:0] entry [0:DEPTH-1];

  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] stored;

      agu_clock_gate u_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (push_q & (write_index == k)),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk)
        stored <= push_entry_q;

      assign entry[k] = stored;
    end
  endgenerate

  // HEAD REGISTER
  // The staging reader decides from this register, so the 64-way read mux sits before
  // it and not on the pop path.
  always @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else if (head_load)
      head_valid <= waiting | push_q;
  end

  always @(posedge clk) begin
    if (take)
      head_entry <= waiting ? entry[read_index] : push_entry_q;
  end

endmodule
