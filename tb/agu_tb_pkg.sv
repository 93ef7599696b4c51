package agu_tb_pkg;

  import agu_ref_pkg::*;

  typedef struct {
    line_data_t data;
    bit         last;
    int         descriptor;   // bench sequence number of the descriptor
    longint     index;        // element or beat within it
    bit         either;       // the order is free, so other is as good as data
    line_data_t other;
    bit         kept;         // taken as it comes and kept in delivered_loads for the test to judge
  } beat_t;

  typedef struct {
    longint        cycle;
    int            group;
    bit [7:0]      tag;
    line_address_t line;
  } return_record_t;

  // SHARED STATE
  memory_image scratchpad = new();   // what the scratchpad holds
  memory_image reference  = new();   // every store applied in program order

  beat_t  expected_loads [LANES][$];
  beat_t  store_stream   [LANES][$];
  line_data_t delivered_loads [LANES][$];
  longint load_cycles    [LANES][$];   // cycle of every load transfer
  longint first_valid    [LANES][$];   // cycle each load beat was first offered
  longint store_cycles   [LANES][$];   // cycle of every store transfer

  return_record_t returns [$];
  bit            tag_outstanding [256];
  line_address_t tag_line [256];

  longint cycle;
  bit     checking;
  int     errors;

  // The block's ports can still show a handshake at the first three rising clk edges after rst_n
  // falls, even when rst_n is high again by then. The engines and the scratchpad drop those.
  localparam int RESET_LAG_EDGES = 3;

  // ENGINE AND SCRATCHPAD SETTINGS
  int     load_ready_percent [LANES];
  int     load_ready_period [LANES];      // 0, or one low cycle in this many
  longint load_stall_from [LANES];
  longint load_stall_until [LANES];
  int     store_valid_percent [LANES];
  int     store_beats_allowed [LANES];    // beats the engine may still offer, -1 for no limit

  int     port_latency_min [GROUPS];
  int     port_latency_max [GROUPS];
  bit     port_stalled [GROUPS];
  bit     port_shuffle [GROUPS];
  int     port_return_period [GROUPS];    // 0, or returns start only on multiples of it
  bit     port_extra_credit [GROUPS];     // one credit pulse that matches no request
  int     port_release [GROUPS];          // requests a stalled port may still execute
  int     port_credit_spacing [GROUPS];   // 0, or the fewest cycles from one credit pulse to the next

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic string first_byte_difference(line_data_t seen, line_data_t wanted);
    for (int b = 0; b < LINE_BYTES; b++)
      if (seen[8*b +: 8] != wanted[8*b +: 8])
        return $sformatf("byte %0d is %02h, expected %02h", b, seen[8*b +: 8], wanted[8*b +: 8]);
    return "no difference";
  endfunction

  function automatic void clear_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      expected_loads[lane].delete();
      store_stream[lane].delete();
      delivered_loads[lane].delete();
    end
  endfunction

  function automatic void clear_statistics();
    for (int lane = 0; lane < LANES; lane++) begin
      load_cycles[lane].delete();
      first_valid[lane].delete();
      store_cycles[lane].delete();
    end
    returns.delete();
  endfunction

  function automatic void default_settings();
    for (int lane = 0; lane < LANES; lane++) begin
      load_ready_percent[lane] = 100;
      load_ready_period[lane] = 0;
      load_stall_from[lane] = 0;
      load_stall_until[lane] = 0;
      store_valid_percent[lane] = 100;
      store_beats_allowed[lane] = -1;
    end
    for (int group = 0; group < GROUPS; group++) begin
      port_latency_min[group] = 24;
      port_latency_max[group] = 24;
      port_stalled[group] = 1'b0;
      port_shuffle[group] = 1'b0;
      port_return_period[group] = 0;
      port_extra_credit[group] = 1'b0;
      port_release[group] = 0;
      port_credit_spacing[group] = 0;
    end
  endfunction

endpackage
