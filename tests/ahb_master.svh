// AHB-LITE WRITES
// One transfer at a time. The slave's outputs are read at the rising edge
// before they update, and the bus is driven with nonblocking writes after it.
task automatic ahb_write(input bit [31:0] address, input bit [31:0] data, output bit error);
  @(posedge hclk);
  ahb_hsel <= 1'b1;
  ahb_haddr <= address;
  ahb_htrans <= 2'b10;  // NONSEQ
  ahb_hwrite <= 1'b1;
  ahb_hsize <= 3'd2;

  do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
  ahb_hsel <= 1'b0;
  ahb_htrans <= 2'b00;
  ahb_hwdata <= data;

  do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
  error = ahb_hresp;
endtask

// Words 0 to 6 go to DESC and word 7 to PUSH, which queues the descriptor.
task automatic push_descriptor(input int lane, input bit [255:0] descriptor, output bit error);
  bit word_error;
  error = 1'b0;
  for (int word = 0; word < 8; word++) begin
    ahb_write((word < 7 ? 32'h040 + 4 * word : 32'h05C) + 32'h20 * lane, descriptor[32*word +: 32], word_error);
    error |= word_error;
  end
endtask

// Unit-stride beats of 64 bytes, or strided elements of 2^size_log2 bytes, at one level.
function automatic bit [255:0] load_descriptor(input bit [31:0] base, input bit unit, input bit [2:0] size_log2,
                                               input bit [15:0] count, input bit [31:0] stride);
  bit [255:0] descriptor = '0;
  descriptor[31:0] = base;
  descriptor[32] = 1'b0;
  descriptor[33] = unit;
  descriptor[36:34] = size_log2;
  descriptor[79:64] = count;
  descriptor[95:80] = 16'd1;
  descriptor[111:96] = 16'd1;
  descriptor[127:112] = 16'd1;
  descriptor[159:128] = stride;
  return descriptor;
endfunction
