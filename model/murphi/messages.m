const
  LANES: 2;
  SLOTS: 1;          -- read tags per lane
  LINES: 2;          -- line a maps to port a
  ENTRIES: 2;        -- pending entries
  BYTES: 2;
  CREDITS: 1;        -- credits per port at reset
  OPS: 2;            -- requests per lane
  WRITES: 4;         -- LANES * OPS

type
  lane_t: scalarset(LANES);
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  port_t: line_t;
  entry_t: 0..ENTRIES-1;
  byte_t: 0..BYTES-1;
  value_t: 0..WRITES;            -- number of the write that stored the byte, 0 before any
  mask_t: 1..3;                  -- bit b enables byte b

  bytes_t: array [byte_t] of value_t;

  link_t: record                 -- lane request link, one message deep
    valid: boolean;
    write: boolean;
    line: line_t;
    slot: slot_t;
    mask: mask_t;
    value: value_t;
  end;

  read_state_t: enum { R_FREE, R_HELD, R_READY, R_SENT, R_RETURNED };

  read_t: record                 -- one read tag, {lane, slot}
    state: read_state_t;
    line: line_t;
    wait: entry_t;               -- entry that a held read waits for
    expect: bytes_t;             -- bytes of the last write before it in merge order
    data: bytes_t;               -- returned bytes
  end;

  entry_rec_t: record
    valid: boolean;
    line: line_t;
    closed: boolean;             -- no further merges, may drain
    marked: boolean;             -- a read is held on it
    newest: boolean;             -- youngest entry of its line
    pred_valid: boolean;         -- an older entry of the line has not drained
    pred: entry_t;
    blockers: array [lane_t] of array [slot_t] of boolean;   -- older reads of the line not yet sent
    data: bytes_t;
    enables: array [byte_t] of boolean;
  end;

  request_t: record              -- scratchpad request in a port queue
    write: boolean;
    line: line_t;
    lane: lane_t;
    slot: slot_t;
    data: bytes_t;
    enables: array [byte_t] of boolean;
  end;

  port_rec_t: record
    credits: 0..CREDITS;
    credits_due: 0..CREDITS;     -- credit pulses on their way back
    count: 0..CREDITS;
    queue: array [0..CREDITS-1] of request_t;
  end;

var
  ops_left: array [lane_t] of 0..OPS;
  link: array [lane_t] of link_t;
  reads: array [lane_t] of array [slot_t] of read_t;
  entries: array [entry_t] of entry_rec_t;
  ports: array [port_t] of port_rec_t;
  golden: array [line_t] of bytes_t;     -- memory in the order that the merge check defines
  memory: array [line_t] of bytes_t;     -- scratchpad contents
  next_value: value_t;

-- FUNCTIONS

function newest_entry(line: line_t; var found: boolean): entry_t;
var result: entry_t;
begin
  found := false;
  result := 0;
  for e: entry_t do
    if entries[e].valid & entries[e].line = line & entries[e].newest then
      found := true;
      result := e;
    endif;
  endfor;
  return result;
end;

function mask_has(mask: mask_t; b: byte_t): boolean;
begin
  if b = 0 then
    return mask = 1 | mask = 3;
  else
    return mask = 2 | mask = 3;
  endif;
end;

procedure clear_link(l: lane_t);
begin
  link[l].valid := false;
  undefine link[l].write;
  undefine link[l].line;
  undefine link[l].slot;
  undefine link[l].mask;
  undefine link[l].value;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].valid := false;
end;

procedure push_request(p: port_t; r: request_t);
begin
  assert ports[p].credits > 0 "request sent without a credit";
  ports[p].credits := ports[p].credits - 1;
  ports[p].queue[ports[p].count] := r;
  ports[p].count := ports[p].count + 1;
end;

-- LANES

ruleset l: lane_t; s: slot_t; a: line_t do
  rule "lane issues a read"
    ops_left[l] > 0 & !link[l].valid & reads[l][s].state = R_FREE
  ==>
  begin
    ops_left[l] := ops_left[l] - 1;
    link[l].valid := true;
    link[l].write := false;
    link[l].line := a;
    link[l].slot := s;
    undefine link[l].mask;
    undefine link[l].value;
  end;
endruleset;

ruleset l: lane_t; a: line_t; m: mask_t do
  rule "lane issues a partial write"
    ops_left[l] > 0 & !link[l].valid
  ==>
  begin
    ops_left[l] := ops_left[l] - 1;
    next_value := next_value + 1;
    link[l].valid := true;
    link[l].write := true;
    link[l].line := a;
    undefine link[l].slot;
    link[l].mask := m;
    link[l].value := next_value;
  end;
endruleset;

ruleset l: lane_t; s: slot_t do
  rule "lane takes a return"
    reads[l][s].state = R_RETURNED
  ==>
  begin
    for b: byte_t do
      assert reads[l][s].data[b] = reads[l][s].expect[b] "read returned bytes other than the last write before it";
    endfor;
    undefine reads[l][s];
    reads[l][s].state := R_FREE;
  end;
endruleset;

-- MERGE CHECK

ruleset l: lane_t do
  rule "merge checks a read"
    link[l].valid & !link[l].write
  ==>
  var found: boolean;
  var e: entry_t;
  var s: slot_t;
  begin
    s := link[l].slot;
    assert reads[l][s].state = R_FREE "read tag reused while outstanding";
    e := newest_entry(link[l].line, found);
    reads[l][s].line := link[l].line;
    reads[l][s].expect := golden[link[l].line];
    undefine reads[l][s].data;
    if found then
      reads[l][s].state := R_HELD;
      reads[l][s].wait := e;
      for f: entry_t do
        if entries[f].valid & entries[f].line = link[l].line then
          entries[f].marked := true;
        endif;
      endfor;
    else
      reads[l][s].state := R_READY;
      undefine reads[l][s].wait;
    endif;
    clear_link(l);
  end;
endruleset;

function mergeable(a: line_t): boolean;
var found: boolean;
var e: entry_t;
begin
  e := newest_entry(a, found);
  return found & !entries[e].closed & !entries[e].marked;
end;

procedure accept_write(l: lane_t);
var a: line_t;
begin
  a := link[l].line;
  for b: byte_t do
    if mask_has(link[l].mask, b) then
      golden[a][b] := link[l].value;
    endif;
  endfor;
  clear_link(l);
end;

ruleset l: lane_t do
  rule "merge checks a partial write into the open entry"
    link[l].valid & link[l].write & mergeable(link[l].line)
  ==>
  var found: boolean;
  var e: entry_t;
  begin
    e := newest_entry(link[l].line, found);
    for b: byte_t do
      if mask_has(link[l].mask, b) then
        entries[e].data[b] := link[l].value;
        entries[e].enables[b] := true;
      endif;
    endfor;
    accept_write(l);
  end;
endruleset;

-- A second entry is taken when the line's entry is closed or has a held read
ruleset l: lane_t; n: entry_t do
  rule "merge checks a partial write into a new entry"
    link[l].valid & link[l].write & !mergeable(link[l].line) & !entries[n].valid
  ==>
  var found: boolean;
  var e: entry_t;
  var a: line_t;
  begin
    a := link[l].line;
    e := newest_entry(a, found);
    entries[n].valid := true;
    entries[n].line := a;
    entries[n].closed := false;
    entries[n].marked := false;
    entries[n].newest := true;
    entries[n].pred_valid := found;
    if found then
      entries[n].pred := e;
      entries[e].newest := false;
    else
      undefine entries[n].pred;
    endif;
    for k: lane_t do
      for s: slot_t do
        entries[n].blockers[k][s] := (reads[k][s].state = R_HELD | reads[k][s].state = R_READY) & reads[k][s].line = a;
      endfor;
    endfor;
    for b: byte_t do
      if mask_has(link[l].mask, b) then
        entries[n].data[b] := link[l].value;
        entries[n].enables[b] := true;
      else
        undefine entries[n].data[b];
        entries[n].enables[b] := false;
      endif;
    endfor;
    accept_write(l);
  end;
endruleset;

-- DRAIN RULE

ruleset e: entry_t do
  rule "entry becomes eligible"
    entries[e].valid & !entries[e].closed
  ==>
  begin
    entries[e].closed := true;
  end;
endruleset;

-- PORT ARBITRATION

ruleset e: entry_t do
  rule "merge drains an entry"
    entries[e].valid & (entries[e].closed | entries[e].marked) & !entries[e].pred_valid
    & ports[entries[e].line].credits > 0
    & forall k: lane_t do forall s: slot_t do !entries[e].blockers[k][s] endforall endforall
  ==>
  var r: request_t;
  begin
    r.write := true;
    r.line := entries[e].line;
    undefine r.lane;
    undefine r.slot;
    r.data := entries[e].data;
    r.enables := entries[e].enables;
    push_request(entries[e].line, r);
    for f: entry_t do
      if entries[f].valid & entries[f].pred_valid & entries[f].pred = e then
        entries[f].pred_valid := false;
        undefine entries[f].pred;
      endif;
    endfor;
    for k: lane_t do
      for s: slot_t do
        if reads[k][s].state = R_HELD & reads[k][s].wait = e then
          reads[k][s].state := R_READY;
          undefine reads[k][s].wait;
        endif;
      endfor;
    endfor;
    clear_entry(e);
  end;
endruleset;

ruleset l: lane_t; s: slot_t do
  rule "merge sends a read"
    reads[l][s].state = R_READY & ports[reads[l][s].line].credits > 0
  ==>
  var r: request_t;
  begin
    r.write := false;
    r.line := reads[l][s].line;
    r.lane := l;
    r.slot := s;
    undefine r.data;
    undefine r.enables;
    push_request(reads[l][s].line, r);
    reads[l][s].state := R_SENT;
    for e: entry_t do
      if entries[e].valid then
        entries[e].blockers[l][s] := false;
      endif;
    endfor;
  end;
endruleset;

-- SCRATCHPAD

ruleset p: port_t do
  rule "scratchpad executes the oldest request"
    ports[p].count > 0
  ==>
  var r: request_t;
  begin
    r := ports[p].queue[0];
    for i: 0..CREDITS-1 do
      if i < ports[p].count - 1 then
        ports[p].queue[i] := ports[p].queue[i + 1];
      endif;
    endfor;
    undefine ports[p].queue[CREDITS-1];
    ports[p].count := ports[p].count - 1;
    if r.write then
      for b: byte_t do
        if r.enables[b] then
          memory[r.line][b] := r.data[b];
        endif;
      endfor;
    else
      assert reads[r.lane][r.slot].state = R_SENT "return for a tag that is not outstanding";
      reads[r.lane][r.slot].data := memory[r.line];
      reads[r.lane][r.slot].state := R_RETURNED;
    endif;
    ports[p].credits_due := ports[p].credits_due + 1;
  end;

  rule "credit returns"
    ports[p].credits_due > 0
  ==>
  begin
    assert ports[p].credits < CREDITS "credit above the reset count";
    ports[p].credits_due := ports[p].credits_due - 1;
    ports[p].credits := ports[p].credits + 1;
  end;
endruleset;

rule "everything has drained"
  forall l: lane_t do ops_left[l] = 0 & !link[l].valid endforall
  & forall l: lane_t do forall s: slot_t do reads[l][s].state = R_FREE endforall endforall
  & forall e: entry_t do !entries[e].valid endforall
  & forall p: port_t do ports[p].count = 0 & ports[p].credits = CREDITS endforall
==>
begin
end;

startstate
begin
  for l: lane_t do
    ops_left[l] := OPS;
    clear_link(l);
    for s: slot_t do
      undefine reads[l][s];
      reads[l][s].state := R_FREE;
    endfor;
  endfor;
  for e: entry_t do
    clear_entry(e);
  endfor;
  for p: port_t do
    ports[p].credits := CREDITS;
    ports[p].credits_due := 0;
    ports[p].count := 0;
    undefine ports[p].queue;
  endfor;
  for a: line_t do
    for b: byte_t do
      golden[a][b] := 0;
      memory[a][b] := 0;
    endfor;
  endfor;
  next_value := 0;
end;

-- PROPERTIES

invariant "one open entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].valid & entries[f].valid & entries[e].line = entries[f].line)
    -> (entries[e].closed | entries[e].marked | entries[f].closed | entries[f].marked)
  endforall endforall;

invariant "one newest entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].valid & entries[f].valid & entries[e].line = entries[f].line)
    -> !(entries[e].newest & entries[f].newest)
  endforall endforall;

invariant "held read waits for a live entry of its line"
  forall l: lane_t do forall s: slot_t do
    reads[l][s].state = R_HELD
    -> (entries[reads[l][s].wait].valid & entries[reads[l][s].wait].line = reads[l][s].line)
  endforall endforall;

invariant "credits and queue add up"
  forall p: port_t do
    ports[p].credits + ports[p].credits_due + ports[p].count = CREDITS
  endforall;

liveness "every request can drain" 
  forall l: lane_t do ops_left[l] = 0 & !link[l].valid endforall
  & forall l: lane_t do forall s: slot_t do reads[l][s].state = R_FREE endforall endforall
  & forall e: entry_t do !entries[e].valid endforall
  & forall p: port_t do ports[p].count = 0 & ports[p].credits = CREDITS endforall;
