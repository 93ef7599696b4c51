module agu_te_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [511:0] ld_data,
  input  logic         ld_last,
  output logic         st_valid,
  input  logic         st_ready,
  output logic [511:0] st_data,
  output logic         st_last
);

  import agu_ref_pkg::*;
  import agu_tb_pkg::*;

  logic         offered;         // load valid seen without a transfer at the last edge
  logic [511:0] offered_data;
  logic         offered_last;
  logic         beat_started;    // first_valid already holds this beat's cycle
  logic         reset_seen;
  int           after_fall;      // rising clk edges since rst_n fell, saturating

  initial begin
    ld_ready = 1'b0;
    st_valid = 1'b0;
    st_data = '0;
    st_last = 1'b0;
    offered = 1'b0;
    offered_data = '0;
    offered_last = 1'b0;
    beat_started = 1'b0;
    reset_seen = 1'b1;
    after_fall = 0;
  end

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
    after_fall <= 0;
  end

  always @(posedge clk)
    if (after_fall < RESET_LAG_EDGES)
      after_fall <= after_fall + 1;

  function automatic bit settled();
    return rst_n && after_fall >= RESET_LAG_EDGES;
  endfunction

  // LOAD STREAM
  always @(posedge clk) begin
    beat_t wanted;
    logic  ready;

    if (checking && settled() && !reset_seen) begin
      if (offered && !ld_valid)
        fail($sformatf("lane %0d dropped te_ld_valid before the transfer", LANE));
      else if (offered && (ld_data != offered_data || ld_last != offered_last))
        fail($sformatf("lane %0d changed its load payload before the transfer", LANE));

      if (ld_valid && !beat_started) begin
        first_valid[LANE].push_back(cycle);
        beat_started <= 1'b1;
      end

      if (ld_valid && ld_ready) begin
        beat_started <= 1'b0;
        load_cycles[LANE].push_back(cycle);
        if (expected_loads[LANE].size() == 0)
          fail($sformatf("lane %0d delivered a load beat that no descriptor asked for", LANE));
        else begin
          wanted = expected_loads[LANE].pop_front();
          if (wanted.kept)
            delivered_loads[LANE].push_back(ld_data);
          else if (ld_data != wanted.data && !(wanted.either && ld_data == wanted.other))
            fail($sformatf("lane %0d descriptor %0d element %0d: %s", LANE, wanted.descriptor,
                           wanted.index, first_byte_difference(ld_data, wanted.data)));
          if (ld_last != wanted.last)
            fail($sformatf("lane %0d descriptor %0d element %0d: te_ld_last is %0d", LANE,
                           wanted.descriptor, wanted.index, ld_last));
        end
      end
    end else
      beat_started <= 1'b0;

    offered <= settled() && ld_valid && !ld_ready;
    offered_data <= ld_data;
    offered_last <= ld_last;
    reset_seen <= !rst_n;

    ready = 1'b1;
    if (load_ready_percent[LANE] < 100 && $urandom_range(99, 0) >= load_ready_percent[LANE])
      ready = 1'b0;
    if (load_ready_period[LANE] != 0 && (cycle + 1) % load_ready_period[LANE] == 0)
      ready = 1'b0;
    if (cycle + 1 >= load_stall_from[LANE] && cycle + 1 < load_stall_until[LANE])
      ready = 1'b0;
    ld_ready <= ready;
  end

  // STORE STREAM
  // The engine is reset with the block and offers nothing until the first edges after a fall of
  // rst_n have passed.
  always @(posedge clk or negedge rst_n) begin
    beat_t beat;
    logic  transferred;

    transferred = st_valid && st_ready && settled();
    if (transferred && store_stream[LANE].size() > 0) begin
      void'(store_stream[LANE].pop_front());
      store_cycles[LANE].push_back(cycle);
    end

    if (!settled()) begin
      st_valid <= 1'b0;
      st_last <= 1'b0;
    end else if (!st_valid || transferred) begin
      if (store_stream[LANE].size() > 0 && store_beats_allowed[LANE] != 0 &&
          (store_valid_percent[LANE] >= 100 || $urandom_range(99, 0) < store_valid_percent[LANE])) begin
        beat = store_stream[LANE][0];
        if (store_beats_allowed[LANE] > 0)
          store_beats_allowed[LANE]--;
        st_valid <= 1'b1;
        st_data <= beat.data;
        st_last <= beat.last;
      end else begin
        st_valid <= 1'b0;
        st_last <= 1'b0;
      end
    end
  end

endmodule
