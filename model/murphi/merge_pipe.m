const
  LANES: 2;
  LINES: 2;            -- line a maps to bank group a
  ENTRIES: 2;
  BYTES: 2;
  CREDITS: 1;          -- credits per port at reset
  OPS: 3;              -- requests of both lanes together
  WRITES: 3;
  IDLE_LIMIT: 1;       -- cycles without a merge before an entry is eligible
  FULL_LIMIT: 2;       -- entries in use that make every entry eligible

type
  lane_t: 0..LANES-1;
  line_t: 0..LINES-1;
  port_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  byte_t: 0..BYTES-1;
  value_t: 0..WRITES;
  mask_t: 1..3;
  bytes_t: array [byte_t] of value_t;
  enables_t: array [byte_t] of boolean;

  link_t: record                 -- lane request link
    valid: boolean;
    write: boolean;
    line: line_t;
    mask: mask_t;
    value: value_t;
  end;

  input_t: record                -- merge input register, cycle 4
    valid: boolean;
    write: boolean;
    second_beat: boolean;        -- admitted write, second half-width beat this cycle
    line: line_t;
    mask: mask_t;
    value: value_t;
    expect: bytes_t;
  end;

  slot_t: record                 -- read slot after the check, cycle 5
    valid: boolean;
    held: boolean;
    released: boolean;
    wait: entry_t;
    line: line_t;
    expect: bytes_t;
  end;

  entry_rec_t: record
    valid: boolean;
    line: line_t;                -- tag
    newest: boolean;
    marked: boolean;             -- a read is held on it
    inflight: boolean;           -- a write to it is in the write pipe
    pred_valid: boolean;
    pred: entry_t;
    blockers: array [lane_t] of boolean;
    idle: 0..IDLE_LIMIT;
  end;

  apply_t: record                -- admitted write, applied to the entries a cycle later
    valid: boolean;
    line: line_t;
    mask: mask_t;
    value: value_t;
    target_found: boolean;       -- open entry of the line when it was checked
    target: entry_t;
    pred_found: boolean;         -- newest entry of the line when it was checked
    pred: entry_t;
    free: entry_t;               -- free entry of the admission cycle
  end;

  write_pipe_t: record
    valid: boolean;
    merge: boolean;
    read_done: boolean;
    entry: entry_t;
    mask: mask_t;
    value: value_t;
  end;

  arb_t: record                  -- port arbitration register, cycle 6
    valid: boolean;
    write: boolean;
    lane: lane_t;
    entry: entry_t;
    line: line_t;
    expect: bytes_t;
  end;

  request_t: record              -- port output register, cycle 7, and scratchpad queue
    valid: boolean;
    write: boolean;
    lane: lane_t;
    line: line_t;
    data: bytes_t;
    enables: enables_t;
    expect: bytes_t;
  end;

  port_rec_t: record
    credits: 0..CREDITS;
    credit_pulse: boolean;       -- sp_req_credit in the coming cycle
    arb: arb_t;
    out: request_t;
    count: 0..CREDITS;
    queue: array [0..CREDITS-1] of request_t;
  end;

  merge_t: record
    ready: array [lane_t] of boolean;
    input: array [lane_t] of input_t;
    slots: array [lane_t] of slot_t;
    entries: array [entry_t] of entry_rec_t;
    sram: array [entry_t] of bytes_t;
    byte_valid: array [entry_t] of enables_t;
    sram_out: bytes_t;
    byte_valid_out: enables_t;
    reserved: boolean;           -- the write pipe owns the data memory this cycle
    apply: apply_t;
    pipe: write_pipe_t;
    level_pick: array [entry_t] of boolean;   -- drain choice, step 1
    candidate_valid: boolean;                 -- step 2
    candidate: entry_t;
    present_valid: boolean;                   -- step 3, offered to the ports
    present: entry_t;
    first_waiting: array [port_t] of boolean;   -- a first-class drain of the port needs only the choice and a credit
    new_turn: array [port_t] of boolean;        -- a new read goes ahead of a released read
    last_writer: lane_t;         -- write arbitration among input registers
    free_valid: boolean;         -- lowest free entry of the cycle before
    free: entry_t;
  end;

var
  ops_left: 0..OPS;
  link: array [lane_t] of link_t;
  outstanding: array [lane_t] of boolean;   -- lane has a read in flight, one tag per lane
  m: merge_t;
  ports: array [port_t] of port_rec_t;
  golden: array [line_t] of bytes_t;
  memory: array [line_t] of bytes_t;
  next_value: value_t;

-- FUNCTIONS

function mask_has(mask: mask_t; b: byte_t): boolean;
begin
  if b = 0 then
    return mask = 1 | mask = 3;
  else
    return mask = 2 | mask = 3;
  endif;
end;

function in_use(s: merge_t): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if s.entries[e].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function eligible(s: merge_t; e: entry_t): boolean;
begin
  return s.entries[e].valid
    & (s.entries[e].idle = IDLE_LIMIT | s.entries[e].marked | in_use(s) >= FULL_LIMIT);
end;

-- the entry that the applied write merges into is in flight already
function in_flight(s: merge_t; e: entry_t): boolean;
begin
  return s.entries[e].inflight | (s.apply.valid & s.apply.target_found & s.apply.target = e);
end;

function drainable(s: merge_t; e: entry_t): boolean;
begin
  return eligible(s, e) & !in_flight(s, e) & !s.entries[e].pred_valid
    & forall k: lane_t do !s.entries[e].blockers[k] endforall;
end;

function first_priority(s: merge_t; e: entry_t): boolean;
begin
  return s.entries[e].marked | in_use(s) >= FULL_LIMIT;
end;

procedure clear_link(l: lane_t);
begin
  undefine link[l];
  link[l].valid := false;
end;

procedure clear_slot(var s: merge_t; l: lane_t);
begin
  undefine s.slots[l];
  s.slots[l].valid := false;
end;

procedure clear_input(var s: merge_t; l: lane_t);
begin
  undefine s.input[l];
  s.input[l].valid := false;
end;

procedure clear_entry(var s: merge_t; e: entry_t);
begin
  undefine s.entries[e];
  s.entries[e].valid := false;
end;

-- CLOCK

procedure clock();
var n: merge_t;
var grant_valid: array [port_t] of boolean;
var grant_write: array [port_t] of boolean;
var grant_lane: array [port_t] of lane_t;
var drain_grant: boolean;
var drain_entry: entry_t;
var candidate_ok: boolean;
var hit: array [lane_t] of array [entry_t] of boolean;
var newest_hit: array [lane_t] of entry_t;
var any_hit: array [lane_t] of boolean;
var admit: boolean;
var admit_lane: lane_t;
var target_found: boolean;
var free_found: boolean;
var free_entry: entry_t;
var bypass_hit: boolean;
var apply_entry: entry_t;
var mark_apply: boolean;
var apply_read: boolean;
var read_now: boolean;
var write_now: boolean;
var in_full: boolean;
var chosen: boolean;
var lane_try: lane_t;
var credit_ok: array [port_t] of boolean;
begin
  n := m;
  for p: port_t do
    credit_ok[p] := ports[p].credits > 0;
  endfor;

  -- the presented drain is offered unless the cycle is a reserved write cycle
  candidate_ok := m.present_valid & !m.reserved;
  if candidate_ok then
    assert m.entries[m.present].valid & !in_flight(m, m.present)
      & !m.entries[m.present].pred_valid
      & forall k: lane_t do !m.entries[m.present].blockers[k] endforall
      "presented drain no longer drainable";
  endif;

  -- PORT ARBITRATION AND CREDIT
  drain_grant := false;
  undefine drain_entry;
  for p: port_t do
    grant_valid[p] := false;
    grant_write[p] := false;
    undefine grant_lane[p];
    if credit_ok[p] then
      if candidate_ok & m.entries[m.present].line = p & first_priority(m, m.present) then
        grant_valid[p] := true;
        grant_write[p] := true;
      endif;
      -- released reads and new reads in turn while both wait, released first
      -- after a new read; round robin is left out with one slot a lane.
      -- A read leaves the last credit to a waiting first-class drain.
      for pass: 0..1 do
        for l: lane_t do
          if !grant_valid[p] & m.slots[l].valid & !m.slots[l].held & m.slots[l].line = p
             & (m.slots[l].released = ((pass = 0) != m.new_turn[p]))
             & (ports[p].credits > 1 | !m.first_waiting[p]) then
            grant_valid[p] := true;
            grant_lane[p] := l;
            n.new_turn[p] := m.slots[l].released;
          endif;
        endfor;
      endfor;
      if !grant_valid[p] & candidate_ok & m.entries[m.present].line = p then
        grant_valid[p] := true;
        grant_write[p] := true;
      endif;
    endif;
    if grant_valid[p] & grant_write[p] then
      drain_grant := true;
      drain_entry := m.present;
    endif;
  endfor;

  -- credits, arbitration register and port output register
  for p: port_t do
    if ports[p].out.valid then
      assert ports[p].count < CREDITS "scratchpad queue overflow";
      ports[p].queue[ports[p].count] := ports[p].out;
      ports[p].count := ports[p].count + 1;
    endif;
    undefine ports[p].out;
    ports[p].out.valid := false;
    if ports[p].arb.valid then
      ports[p].out.valid := true;
      ports[p].out.write := ports[p].arb.write;
      ports[p].out.line := ports[p].arb.line;
      if ports[p].arb.write then
        ports[p].out.data := m.sram_out;
        ports[p].out.enables := m.byte_valid_out;
      else
        ports[p].out.lane := ports[p].arb.lane;
        ports[p].out.expect := ports[p].arb.expect;
      endif;
    endif;
    undefine ports[p].arb;
    ports[p].arb.valid := false;
    if grant_valid[p] then
      ports[p].arb.valid := true;
      ports[p].arb.write := grant_write[p];
      if grant_write[p] then
        ports[p].arb.entry := m.present;
        ports[p].arb.line := m.entries[m.present].line;
      else
        ports[p].arb.lane := grant_lane[p];
        ports[p].arb.line := m.slots[grant_lane[p]].line;
        ports[p].arb.expect := m.slots[grant_lane[p]].expect;
      endif;
    endif;
    if grant_valid[p] & !ports[p].credit_pulse then
      ports[p].credits := ports[p].credits - 1;
    elsif !grant_valid[p] & ports[p].credit_pulse & ports[p].credits < CREDITS then
      ports[p].credits := ports[p].credits + 1;
    endif;
    ports[p].credit_pulse := false;
  endfor;

  -- drain read of the data memory and the byte-valid masks
  if drain_grant then
    n.sram_out := m.sram[drain_entry];
    n.byte_valid_out := m.byte_valid[drain_entry];
  endif;

  -- READ SLOTS: grants, releases and blockers
  for l: lane_t do
    chosen := false;
    for p: port_t do
      if grant_valid[p] & !grant_write[p] & grant_lane[p] = l then
        chosen := true;
      endif;
    endfor;
    if chosen then
      clear_slot(n, l);
    elsif m.slots[l].valid & m.slots[l].held then
      -- a held read waits on a live entry, so only its drain releases it
      if drain_grant & drain_entry = m.slots[l].wait then
        n.slots[l].held := false;
        n.slots[l].released := true;
        undefine n.slots[l].wait;
      endif;
    endif;
    for e: entry_t do
      if m.entries[e].valid & !m.slots[l].valid then
        n.entries[e].blockers[l] := false;
      endif;
    endfor;
  endfor;
  if drain_grant then
    for e: entry_t do
      if m.entries[e].valid & m.entries[e].pred_valid & m.entries[e].pred = drain_entry then
        n.entries[e].pred_valid := false;
        undefine n.entries[e].pred;
      endif;
    endfor;
    clear_entry(n, drain_entry);
    undefine n.sram[drain_entry];
    for b: byte_t do
      n.byte_valid[drain_entry][b] := false;
    endfor;
  endif;

  -- SAME-LINE CHECK
  for l: lane_t do
    any_hit[l] := false;
    undefine newest_hit[l];
    for e: entry_t do
      hit[l][e] := m.input[l].valid & m.entries[e].valid & m.entries[e].line = m.input[l].line;
      if hit[l][e] then
        any_hit[l] := true;
        if m.entries[e].newest then
          newest_hit[l] := e;
        endif;
      endif;
    endfor;
  endfor;

  -- reads enter a free slot of their lane; the write applied in this cycle is
  -- not among the entries yet, so a read compares with it as well
  undefine apply_entry;
  if m.apply.valid then
    apply_entry := m.apply.target_found ? m.apply.target : m.apply.free;
  endif;
  mark_apply := false;
  for l: lane_t do
    if m.input[l].valid & !m.input[l].write & !m.slots[l].valid then
      bypass_hit := m.apply.valid & m.apply.line = m.input[l].line;
      n.slots[l].valid := true;
      n.slots[l].line := m.input[l].line;
      n.slots[l].expect := golden[m.input[l].line];
      n.slots[l].released := false;
      if any_hit[l] & !(drain_grant & drain_entry = newest_hit[l]) then
        n.slots[l].held := true;
        n.slots[l].wait := newest_hit[l];
        for e: entry_t do
          if hit[l][e] & !(drain_grant & drain_entry = e) then
            n.entries[e].marked := true;
          endif;
        endfor;
      else
        n.slots[l].held := false;
        undefine n.slots[l].wait;
      endif;
      if bypass_hit then
        n.slots[l].held := true;
        n.slots[l].wait := apply_entry;
        mark_apply := true;
      endif;
      clear_input(n, l);
    endif;
  endfor;

  -- write admission: oldest waiting write first is reduced to alternation between two lanes
  admit := false;
  undefine admit_lane;
  if !m.apply.valid & (!m.pipe.valid | m.reserved) then
    for i: 0..LANES-1 do
      lane_try := (m.last_writer + 1 + i) % LANES;
      if !admit & m.input[lane_try].valid & m.input[lane_try].write & !m.input[lane_try].second_beat
         & forall k: lane_t do
             k = lane_try | !(m.input[k].valid & !m.input[k].write & m.input[k].line = m.input[lane_try].line)
           endforall then
        target_found := any_hit[lane_try]
          & m.entries[newest_hit[lane_try]].newest
          & !m.entries[newest_hit[lane_try]].marked
          & !(m.candidate_valid & m.candidate = newest_hit[lane_try])
          & !(m.present_valid & m.present = newest_hit[lane_try]);
        free_found := m.free_valid;
        if free_found then
          free_entry := m.free;
        endif;
        if free_found then
          admit := true;
          admit_lane := lane_try;
        endif;
      endif;
    endfor;
  endif;

  -- the check result is registered; the entries take it in the next cycle
  undefine n.apply;
  n.apply.valid := false;
  if admit then
    n.last_writer := admit_lane;
    n.input[admit_lane].second_beat := true;
    for b: byte_t do
      if mask_has(m.input[admit_lane].mask, b) then
        golden[m.input[admit_lane].line][b] := m.input[admit_lane].value;
      endif;
    endfor;
    n.apply.valid := true;
    n.apply.line := m.input[admit_lane].line;
    n.apply.mask := m.input[admit_lane].mask;
    n.apply.value := m.input[admit_lane].value;
    n.apply.target_found := target_found;
    if target_found then
      n.apply.target := newest_hit[admit_lane];
    endif;
    n.apply.pred_found := any_hit[admit_lane];
    if any_hit[admit_lane] then
      n.apply.pred := newest_hit[admit_lane];
    endif;
    n.apply.free := free_entry;
  endif;

  -- second beat frees the input register
  for l: lane_t do
    if m.input[l].valid & m.input[l].second_beat then
      clear_input(n, l);
    endif;
  endfor;

  -- WRITE PIPE: merge read, then data write in a reserved cycle
  apply_read := m.apply.valid & m.apply.target_found & !drain_grant;
  read_now := m.pipe.valid & !m.reserved & m.pipe.merge & !m.pipe.read_done & !drain_grant;
  write_now := m.pipe.valid & m.reserved;
  assert !(drain_grant & (apply_read | read_now | write_now)) "data memory accessed twice in one cycle";
  assert !(m.apply.valid & m.pipe.valid) "write pipe busy in an apply cycle";
  if read_now then
    n.sram_out := m.sram[m.pipe.entry];
    n.pipe.read_done := true;
  endif;
  if write_now then
    for b: byte_t do
      if mask_has(m.pipe.mask, b) then
        n.sram[m.pipe.entry][b] := m.pipe.value;
        n.byte_valid[m.pipe.entry][b] := true;
      elsif m.pipe.merge & m.byte_valid[m.pipe.entry][b] then
        n.sram[m.pipe.entry][b] := m.sram_out[b];
      elsif m.pipe.merge then
        undefine n.sram[m.pipe.entry][b];
      else
        n.byte_valid[m.pipe.entry][b] := false;
        undefine n.sram[m.pipe.entry][b];
      endif;
    endfor;
    n.entries[m.pipe.entry].inflight := false;
    undefine n.pipe;
    n.pipe.valid := false;
  endif;
  -- the write cycle follows the second beat and, for a merge, the read
  n.reserved := m.pipe.valid & !m.reserved & (!m.pipe.merge | read_now);

  -- APPLY STAGE: the write admitted in the last cycle merges into the entry
  -- that was open for it then, or claims the free entry of that cycle
  if m.apply.valid then
    if !m.apply.target_found then
      n.entries[apply_entry].valid := true;
      n.entries[apply_entry].line := m.apply.line;
      n.entries[apply_entry].newest := true;
      n.entries[apply_entry].marked := mark_apply;
      -- an older entry of the line must drain first, unless it has drained
      n.entries[apply_entry].pred_valid := m.apply.pred_found & m.entries[m.apply.pred].valid
        & !(drain_grant & drain_entry = m.apply.pred);
      if n.entries[apply_entry].pred_valid then
        n.entries[apply_entry].pred := m.apply.pred;
      else
        undefine n.entries[apply_entry].pred;
      endif;
      if m.apply.pred_found & n.entries[m.apply.pred].valid then
        n.entries[m.apply.pred].newest := false;
      endif;
      -- older reads of the line still in a slot must leave first; a bit clears
      -- once its slot is seen empty
      for k: lane_t do
        n.entries[apply_entry].blockers[k] := m.slots[k].valid & m.slots[k].line = m.apply.line;
      endfor;
    endif;
    n.entries[apply_entry].inflight := true;
    -- admitted a cycle ago, so it has been idle for one cycle at the next edge
    n.entries[apply_entry].idle := 1;
    if apply_read then
      n.sram_out := m.sram[apply_entry];
    endif;
    n.pipe.valid := true;
    n.pipe.merge := m.apply.target_found;
    n.pipe.read_done := apply_read;
    n.pipe.entry := apply_entry;
    n.pipe.mask := m.apply.mask;
    n.pipe.value := m.apply.value;
    n.reserved := !m.apply.target_found | apply_read;
  endif;

  -- the memory outputs hold nothing that a later cycle uses
  if !drain_grant & !read_now & !apply_read then
    undefine n.sram_out;
    for b: byte_t do
      n.byte_valid_out[b] := false;
    endfor;
  endif;

  -- IDLE COUNTERS
  for e: entry_t do
    if m.entries[e].valid & n.entries[e].valid & !(m.apply.valid & apply_entry = e) & m.entries[e].idle < IDLE_LIMIT then
      n.entries[e].idle := m.entries[e].idle + 1;
    endif;
  endfor;

  -- DRAIN CHOICE in three registered steps; the grant is not looked at, and
  -- entries held in a later step are left out of the earlier ones
  -- step 1: drainable entries of the best class, marked entries ahead of those
  -- that are first class only because both entries are in use
  for e: entry_t do
    n.level_pick[e] := false;
  endfor;
  for pass: 0..1 do
    for e: entry_t do
      if !exists f: entry_t do n.level_pick[f] endexists
         & drainable(m, e) & credit_ok[m.entries[e].line] & (m.entries[e].marked = (pass = 0))
         & !(m.candidate_valid & m.candidate = e) & !(m.present_valid & m.present = e) then
        for f: entry_t do
          if drainable(m, f) & credit_ok[m.entries[f].line] & (m.entries[f].marked = (pass = 0))
             & !(m.candidate_valid & m.candidate = f) & !(m.present_valid & m.present = f) then
            n.level_pick[f] := true;
          endif;
        endfor;
      endif;
    endfor;
  endfor;
  -- first-class drains by port, registered; credits and the choice steps are left out
  for p: port_t do
    n.first_waiting[p] := exists e: entry_t do
      m.entries[e].valid & m.entries[e].line = p & first_priority(m, e) & !m.entries[e].inflight
      & !m.entries[e].pred_valid & forall k: lane_t do !m.entries[e].blockers[k] endforall
    endexists;
  endfor;
  -- step 2: lowest entry not merged into or chosen since step 1
  n.candidate_valid := false;
  undefine n.candidate;
  for e: entry_t do
    if !n.candidate_valid & m.level_pick[e] & !in_flight(m, e)
       & !(m.candidate_valid & m.candidate = e) & !(m.present_valid & m.present = e) then
      n.candidate_valid := true;
      n.candidate := e;
    endif;
  endfor;
  -- step 3: present the candidate unless a write merged into it as it was chosen;
  -- a presented drain that meets a reserved cycle stays
  if !(m.present_valid & m.reserved) then
    if m.candidate_valid & !(m.pipe.valid & m.pipe.entry = m.candidate)
       & !(m.apply.valid & m.apply.target_found & m.apply.target = m.candidate) then
      n.present_valid := true;
      n.present := m.candidate;
    else
      n.present_valid := false;
      undefine n.present;
    endif;
  endif;

  -- FREE ENTRY, registered from the entries of this cycle and the one that
  -- the applied write claims
  n.free_valid := false;
  undefine n.free;
  for e: entry_t do
    if !n.free_valid & !m.entries[e].valid
       & !(m.apply.valid & !m.apply.target_found & m.apply.free = e) then
      n.free_valid := true;
      n.free := e;
    endif;
  endfor;

  -- INPUT REGISTERS AND READY
  for l: lane_t do
    if m.ready[l] & link[l].valid then
      assert !n.input[l].valid "input register overwritten";
      n.input[l].valid := true;
      n.input[l].write := link[l].write;
      n.input[l].second_beat := false;
      n.input[l].line := link[l].line;
      if link[l].write then
        n.input[l].mask := link[l].mask;
        n.input[l].value := link[l].value;
      endif;
      clear_link(l);
    endif;
    -- ready only when the register is free next cycle or surely leaves
    in_full := n.input[l].valid;
    n.ready[l] := !in_full
      | (!n.input[l].write & !n.slots[l].valid)
      | (n.input[l].write & n.input[l].second_beat);
  endfor;

  m := n;
end;

-- LANES AND SCRATCHPAD

ruleset l: lane_t; a: line_t do
  rule "lane presents a read"
    ops_left > 0 & !link[l].valid & !outstanding[l]
  ==>
  begin
    ops_left := ops_left - 1;
    outstanding[l] := true;
    link[l].valid := true;
    link[l].write := false;
    link[l].line := a;
  end;
endruleset;

ruleset l: lane_t; a: line_t; k: mask_t do
  rule "lane presents a partial write"
    ops_left > 0 & !link[l].valid
  ==>
  begin
    ops_left := ops_left - 1;
    next_value := next_value + 1;
    link[l].valid := true;
    link[l].write := true;
    link[l].line := a;
    link[l].mask := k;
    link[l].value := next_value;
  end;
endruleset;

ruleset p: port_t do
  rule "scratchpad executes the oldest request"
    ports[p].count > 0 & !ports[p].credit_pulse
  ==>
  var r: request_t;
  begin
    r := ports[p].queue[0];
    for i: 0..CREDITS-1 do
      if i < ports[p].count - 1 then
        ports[p].queue[i] := ports[p].queue[i + 1];
      endif;
    endfor;
    ports[p].count := ports[p].count - 1;
    undefine ports[p].queue[ports[p].count];
    if r.write then
      for b: byte_t do
        if r.enables[b] then
          memory[r.line][b] := r.data[b];
        endif;
      endfor;
    else
      assert outstanding[r.lane] "return for a tag that is not outstanding";
      for b: byte_t do
        assert memory[r.line][b] = r.expect[b] "read returned bytes other than the last write before it";
      endfor;
      outstanding[r.lane] := false;
    endif;
    ports[p].credit_pulse := true;
  end;
endruleset;

rule "clock"
  true
==>
begin
  clock();
end;

-- A port can start with its only credit held by an earlier request. Lines and
-- ports are symmetric, so port 1 is busy only when port 0 is.
ruleset busy: 0..2 do
startstate
begin
  ops_left := OPS;
  for l: lane_t do
    outstanding[l] := false;
    clear_link(l);
    m.ready[l] := true;
    clear_input(m, l);
    clear_slot(m, l);
  endfor;
  for e: entry_t do
    clear_entry(m, e);
    undefine m.sram[e];
    for b: byte_t do
      m.byte_valid[e][b] := false;
    endfor;
  endfor;
  undefine m.sram_out;
  for b: byte_t do
    m.byte_valid_out[b] := false;
  endfor;
  m.reserved := false;
  undefine m.apply;
  m.apply.valid := false;
  undefine m.pipe;
  m.pipe.valid := false;
  for e: entry_t do
    m.level_pick[e] := false;
  endfor;
  m.candidate_valid := false;
  undefine m.candidate;
  m.present_valid := false;
  undefine m.present;
  for p: port_t do
    m.first_waiting[p] := false;
    m.new_turn[p] := false;
  endfor;
  m.last_writer := LANES - 1;
  m.free_valid := true;
  m.free := 0;
  for p: port_t do
    ports[p].credits := CREDITS;
    ports[p].credit_pulse := false;
    undefine ports[p].arb;
    ports[p].arb.valid := false;
    undefine ports[p].out;
    ports[p].out.valid := false;
    ports[p].count := 0;
    undefine ports[p].queue;
    if p < busy then
      ports[p].credits := CREDITS - 1;
      ports[p].count := 1;
      ports[p].queue[0].valid := true;
      ports[p].queue[0].write := true;
      ports[p].queue[0].line := p;
      for b: byte_t do
        ports[p].queue[0].enables[b] := false;
      endfor;
    endif;
  endfor;
  for a: line_t do
    for b: byte_t do
      golden[a][b] := 0;
      memory[a][b] := 0;
    endfor;
  endfor;
  next_value := 0;
end;
endruleset;

-- PROPERTIES

invariant "credits add up"
  forall p: port_t do
    ports[p].credits + (ports[p].arb.valid ? 1 : 0) + (ports[p].out.valid ? 1 : 0)
    + ports[p].count + (ports[p].credit_pulse ? 1 : 0) = CREDITS
  endforall;

invariant "one newest entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & m.entries[e].valid & m.entries[f].valid & m.entries[e].line = m.entries[f].line)
    -> !(m.entries[e].newest & m.entries[f].newest)
  endforall endforall;

invariant "a line with entries has a newest one"
  forall e: entry_t do
    m.entries[e].valid
    -> exists f: entry_t do m.entries[f].valid & m.entries[f].line = m.entries[e].line & m.entries[f].newest endexists
  endforall;

invariant "held read waits for a live entry of its line"
  forall l: lane_t do
    (m.slots[l].valid & m.slots[l].held)
    -> (m.entries[m.slots[l].wait].valid & m.entries[m.slots[l].wait].line = m.slots[l].line)
  endforall;

invariant "write pipe owns a live entry"
  m.pipe.valid -> (m.entries[m.pipe.entry].valid & m.entries[m.pipe.entry].inflight);

invariant "applied write merges into a live entry of its line or claims a free one"
  m.apply.valid
  -> (m.apply.target_found
      ? m.entries[m.apply.target].valid & m.entries[m.apply.target].newest
        & m.entries[m.apply.target].line = m.apply.line
      : !m.entries[m.apply.free].valid);

liveness "everything drains"
  forall l: lane_t do
    ops_left = 0 & !link[l].valid & !outstanding[l] & !m.input[l].valid & !m.slots[l].valid
  endforall
  & !m.apply.valid
  & forall e: entry_t do !m.entries[e].valid endforall
  & forall p: port_t do ports[p].count = 0 & !ports[p].out.valid & !ports[p].arb.valid endforall;
