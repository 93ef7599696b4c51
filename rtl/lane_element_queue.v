// Element queue between the coalescer and the staging reader.
module lane_element_queue #(
  parameter WIDTH      = 20,
  parameter DEPTH_LOG2 = 6
) (
  input  wire             clk,
  input  wire             rst_n,

  input  wire             push,
  input  wire [WIDTH-1:0] push_entry,
  output wire             full,

  input  wire             pop,
  output wire             head_valid,
  output wire [WIDTH-1:0] head_entry
);

  localparam DEPTH = 1 << DEPTH_LOG2;

  reg [WIDTH-1:0]    entry [0:DEPTH-1];
  reg [DEPTH_LOG2:0] write_ptr;
  reg [DEPTH_LOG2:0] read_ptr;

  wire [DEPTH_LOG2-1:0] write_index = write_ptr[DEPTH_LOG2-1:0];
  wire [DEPTH_LOG2-1:0] read_index  = read_ptr[DEPTH_LOG2-1:0];

  assign full       = (write_index == read_index) & (write_ptr[DEPTH_LOG2] != read_ptr[DEPTH_LOG2]);
  assign head_valid = write_ptr != read_ptr;
  assign head_entry = entry[read_index];

  // STORAGE
  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
      always @(posedge clk) begin
        if (!rst_n)
          entry[k] <= {WIDTH{1'b0}};
        else if (push && write_index == k)
          entry[k] <= push_entry;
      end
    end
  endgenerate

  // POINTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= {(DEPTH_LOG2 + 1){1'b0}};
      read_ptr  <= {(DEPTH_LOG2 + 1){1'b0}};
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
    end
  end

endmodule
