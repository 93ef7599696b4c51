package agu_ref_pkg;

  // SIZES
  localparam int LANES        = 4;
  localparam int GROUPS       = 4;
  localparam int LINE_BYTES   = 64;
  localparam int QUEUE_DEPTH  = 16;
  localparam int PORT_CREDITS = 32;

  // REVISION
  // AGU_ECO selects the ECO revision: bank groups by an XOR of six address bits, and open
  // lines closed after IDLE_CLOSE_CYCLES cycles without a hit.
`ifdef AGU_ECO
  localparam bit ECO_REVISION = 1'b1;
`else
  localparam bit ECO_REVISION = 1'b0;
`endif

  localparam bit XOR_BANK_SELECT   = ECO_REVISION;
  localparam bit IDLE_CLOSE        = ECO_REVISION;
  localparam int IDLE_CLOSE_CYCLES = 16;

  typedef bit [25:0]  line_address_t;
  typedef bit [511:0] line_data_t;

  typedef struct packed {
    bit [3:0][31:0] stride;
    bit [3:0][15:0] count;
    bit [16:0]      reserved;
    bit [1:0]       xb;
    bit [1:0]       xa;
    bit             xchg;
    bit [4:0]       wrap_log2;
    bit [2:0]       size_log2;
    bit             unit;
    bit             store;
    bit [31:0]      base;
  } descriptor_t;

  // DESCRIPTOR FORMAT
  // The field order above is the word layout, so the packed value is the 256-bit descriptor.
  function automatic bit [255:0] descriptor_bits(descriptor_t d);
    return d;
  endfunction

  function automatic bit [31:0] descriptor_word(descriptor_t d, int word);
    bit [255:0] bits = d;
    return bits[32*word +: 32];
  endfunction

  function automatic descriptor_t unit_descriptor(bit store, bit [31:0] base, int beats);
    descriptor_t d = '0;
    d.base = base;
    d.store = store;
    d.unit = 1'b1;
    d.size_log2 = 3'd0;
    d.count[0] = 16'(beats);
    d.count[1] = 16'd1;
    d.count[2] = 16'd1;
    d.count[3] = 16'd1;
    d.stride[0] = 32'd64;
    return d;
  endfunction

  function automatic descriptor_t strided_descriptor(bit store, bit [31:0] base, int size_log2,
                                                     int count0, int count1, int count2, int count3,
                                                     int stride0, int stride1, int stride2, int stride3);
    descriptor_t d = '0;
    d.base = base;
    d.store = store;
    d.size_log2 = 3'(size_log2);
    d.count[0] = 16'(count0);
    d.count[1] = 16'(count1);
    d.count[2] = 16'(count2);
    d.count[3] = 16'(count3);
    d.stride[0] = 32'(stride0);
    d.stride[1] = 32'(stride1);
    d.stride[2] = 32'(stride2);
    d.stride[3] = 32'(stride3);
    return d;
  endfunction

  function automatic descriptor_t exchanged(descriptor_t d, int xa, int xb);
    d.xchg = 1'b1;
    d.xa = 2'(xa);
    d.xb = 2'(xb);
    return d;
  endfunction

  // VALIDITY
  function automatic bit descriptor_valid(descriptor_t d);
    bit [31:0] size_mask;
    for (int level = 0; level < 4; level++)
      if (d.count[level] == 16'd0)
        return 1'b0;
    if (d.unit)
      return d.stride[0] == 32'd64 && d.count[1] == 16'd1 && d.count[2] == 16'd1 &&
             d.count[3] == 16'd1 && d.wrap_log2 == 5'd0 && !d.xchg;
    if (d.size_log2 > 3'd5)
      return 1'b0;
    size_mask = (32'd1 << d.size_log2) - 32'd1;
    if ((d.base & size_mask) != 32'd0)
      return 1'b0;
    for (int level = 0; level < 4; level++)
      if ((d.stride[level] & size_mask) != 32'd0)
        return 1'b0;
    if (d.wrap_log2 != 5'd0 && d.wrap_log2 < 5'(d.size_log2))
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic longint element_count(descriptor_t d);
    return longint'(d.count[0]) * longint'(d.count[1]) * longint'(d.count[2]) * longint'(d.count[3]);
  endfunction

  function automatic int element_bytes(descriptor_t d);
    if (d.unit)
      return LINE_BYTES;
    return 1 << d.size_log2;
  endfunction

  // ADDRESS SEQUENCE
  // Element k of the loop nest, level 0 innermost.
  function automatic bit [31:0] element_address(descriptor_t d, longint k);
    longint remaining = k;
    bit [31:0] index [4];
    bit [31:0] swapped;
    bit [31:0] offset = 32'd0;

    for (int level = 0; level < 4; level++) begin
      index[level] = 32'(remaining % longint'(d.count[level]));
      remaining = remaining / longint'(d.count[level]);
    end

    if (d.xchg) begin
      swapped = index[d.xa];
      index[d.xa] = index[d.xb];
      index[d.xb] = swapped;
    end

    for (int level = 0; level < 4; level++)
      offset = offset + index[level] * d.stride[level];

    if (d.wrap_log2 != 5'd0)
      offset = offset & ((32'd1 << d.wrap_log2) - 32'd1);

    return d.base + offset;
  endfunction

  function automatic line_address_t line_of(bit [31:0] address);
    return address[31:6];
  endfunction

  // BANK GROUPS
  function automatic int bank_group(line_address_t line);
    if (XOR_BANK_SELECT)
      return int'({line[1] ^ line[3] ^ line[5], line[0] ^ line[2] ^ line[4]});
    return int'(line[1:0]);
  endfunction

  // The line of bank group g that differs from the given one in bits 1:0 only
  function automatic line_address_t line_of_group(line_address_t line, int group);
    line_address_t placed = line;
    placed[1:0] = 2'(group);
    if (XOR_BANK_SELECT)
      placed[1:0] = placed[1:0] ^ {line[3] ^ line[5], line[2] ^ line[4]};
    return placed;
  endfunction

  // Byte stride of a strided walk whose lines all fall in one bank group. The XOR mapping
  // reads bits up to 5 of the line address, so its walks step 64 lines.
  localparam int GROUP_STRIDE = XOR_BANK_SELECT ? 4096 : 256;

  // Lines between the unit-stride streams of neighbouring lanes, so that four streams started
  // together meet four different bank groups in every cycle
  localparam int PHASE_LINES = XOR_BANK_SELECT ? 16 : 1;

  // OPEN LINES
  // Whether an open line is still hit after this many cycles without a hit
  function automatic bit line_still_open(int idle_cycles);
    return !IDLE_CLOSE || idle_cycles < IDLE_CLOSE_CYCLES;
  endfunction

  // MEMORY IMAGE
  // Lines never written hold a hash of their address, so every byte of a return can be told apart.
  function automatic line_data_t initial_line(line_address_t line);
    line_data_t data;
    bit [31:0] hash;
    for (int word = 0; word < 16; word++) begin
      hash = {6'd0, line} * 32'h9E37_79B1 + 32'(word) * 32'h85EB_CA77 + 32'h2545_F491;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h2C1B_3C6D;
      hash = hash ^ (hash >> 12);
      data[32*word +: 32] = hash;
    end
    return data;
  endfunction

  class memory_image;
    line_data_t lines [line_address_t];

    function void clear();
      lines.delete();
    endfunction

    // Reads stay out of conditional expressions because reading a missing key inserts it.
    function line_data_t read_line(line_address_t line);
      line_data_t data;
      if (lines.exists(line))
        data = lines[line];
      else
        data = initial_line(line);
      return data;
    endfunction

    function void write_line(line_address_t line, line_data_t data, bit [63:0] mask);
      line_data_t merged = read_line(line);
      for (int b = 0; b < LINE_BYTES; b++)
        if (mask[b])
          merged[8*b +: 8] = data[8*b +: 8];
      lines[line] = merged;
    endfunction

    // Up to 64 bytes from any byte address; the span may cover two lines.
    function line_data_t read_bytes(bit [31:0] address, int count);
      bit [1023:0] pair;
      line_data_t data;
      pair[511:0] = read_line(line_of(address));
      pair[1023:512] = read_line(line_of(address) + 26'd1);
      data = 512'(pair >> (8 * address[5:0]));
      if (count < LINE_BYTES)
        data = data & ((512'd1 << (8 * count)) - 512'd1);
      return data;
    endfunction

    function void write_bytes(bit [31:0] address, int count, line_data_t data);
      bit [1023:0] pair_data;
      bit [127:0] pair_mask;
      pair_data = 1024'(data) << (8 * address[5:0]);
      pair_mask = ((128'd1 << count) - 128'd1) << address[5:0];
      if (pair_mask[63:0] != 64'd0)
        write_line(line_of(address), pair_data[511:0], pair_mask[63:0]);
      if (pair_mask[127:64] != 64'd0)
        write_line(line_of(address) + 26'd1, pair_data[1023:512], pair_mask[127:64]);
    endfunction

    function void copy_from(memory_image other);
      lines = other.lines;
    endfunction

    // Returns 1 and the first differing line if the two images disagree anywhere either was written.
    function bit first_difference(memory_image other, output line_address_t line);
      foreach (lines[key])
        if (read_line(key) != other.read_line(key)) begin
          line = key;
          return 1'b1;
        end
      foreach (other.lines[key])
        if (read_line(key) != other.read_line(key)) begin
          line = key;
          return 1'b1;
        end
      line = '0;
      return 1'b0;
    endfunction
  endclass

  // LOADS AND STORES
  // Beat k of a load stream: 64 bytes at unit stride, else the element in bytes 0 to size-1.
  function automatic line_data_t load_beat(memory_image memory, descriptor_t d, longint k);
    return memory.read_bytes(element_address(d, k), element_bytes(d));
  endfunction

  // Effect of beat k of a store stream; bytes above the element are ignored.
  function automatic void store_beat(memory_image memory, descriptor_t d, longint k, line_data_t data);
    memory.write_bytes(element_address(d, k), element_bytes(d), data);
  endfunction

  // Lines that element k touches (one, or two for an unaligned unit-stride beat).
  function automatic int element_lines(descriptor_t d, longint k, output line_address_t first);
    bit [31:0] address = element_address(d, k);
    first = line_of(address);
    if (d.unit && address[5:0] != 6'd0)
      return 2;
    return 1;
  endfunction

endpackage
