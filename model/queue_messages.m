-- Suir-MMU queue protocol messages

const
  BANKS : 2;
  BANK_CELLS : 2;
  CELLS : 4;
  LISTS : 2;
  PORTS : 2;
  QUEUES : 2;
  MAX_PACKET : 2;
  PACKET_BUDGET : 2;
  PUSHOUT_THRESHOLD : 1;

  -- channel and table sizes
  BUFFER_DEPTH : 4;
  DATA_DEPTH : 4;
  LOOKUP_DEPTH : 3;
  GRANT_DEPTH : 7;
  PENDING_DEPTH : 3;
  DRAIN_LIMIT : 120;

type
  cell_t : 0..CELLS-1;
  bank_t : 0..BANKS-1;
  port_t : 0..PORTS-1;
  queue_t : 0..QUEUES-1;
  list_t : 0..LISTS-1;
  count_t : 0..CELLS;
  rel_t : -1..CELLS;
  cand_t : 0..2;

  pointer_t : record
    cell : cell_t;
    eop : boolean;
  end;

  slot_t : record
    known : boolean;
    value : pointer_t;
  end;

  candidate_t : record
    valid : boolean;
    ptr : pointer_t;
  end;

  -- lookup output (QM to arbiter)
  lookup_t : record
    valid : boolean;
    same1 : boolean;
    same2 : boolean;
    cand : array [cand_t] of candidate_t;
  end;

  -- grant (arbiter to QM), in decision order for both ports and the drop walker
  grant_t : record
    source : 0..PORTS;
    grant : boolean;
    ptr : pointer_t;
  end;

  -- data read (arbiter to output side, in issue order)
  read_t : record
    cell : cell_t;
    eop : boolean;
  end;

  -- QM link-write buffer entry
  write_t : record
    state : enum { UNSENT, SENT, LANDED };
    slot : cell_t;
    value : pointer_t;
    junction : boolean;
    queue : queue_t;
    parent : rel_t;
    stale : boolean;
  end;

  lane_t : record
    valid : boolean;
    slot : cell_t;
    value : pointer_t;
    stale : boolean;
  end;

  pending_t : record
    queue : queue_t;
    target : rel_t;
    cell : cell_t;
    hit : boolean;
    value : pointer_t;
  end;

  entry_t : record
    filled : boolean;
    ptr : pointer_t;
  end;

  queue_state_t : record
    count : count_t;
    head : array [list_t] of entry_t;
    tail : array [list_t] of pointer_t;
    reserved : boolean;
    at_sop : boolean;
  end;

  alloc_t : record
    valid : boolean;
    cell : cell_t;
    eop : boolean;
    queue : 0..QUEUES;
  end;

  assembly_t : record
    open : boolean;
    keep : boolean;
    queue : 0..QUEUES;
    size : 0..MAX_PACKET;
    cell : array [0..MAX_PACKET-1] of cell_t;
  end;

  truth_entry_t : record
    ptr : pointer_t;
    sop : boolean;
  end;

  truth_t : record
    size : count_t;
    entry : array [0..CELLS-1] of truth_entry_t;
  end;

  owner_t : enum { FREE, WRITING, ASSEMBLY, QUEUED, FLIGHT };

  state_t : record
    -- write ports and QM enqueue
    budget : 0..PACKET_BUDGET;
    source_open : array [port_t] of boolean;
    source_queue : array [port_t] of 0..QUEUES;
    source_size : array [port_t] of 0..MAX_PACKET;
    alloc : array [port_t] of alloc_t;
    assembly : array [port_t] of assembly_t;

    -- requests and lookups
    request : array [port_t] of record valid : boolean; queue : queue_t; end;
    unresolved : array [port_t] of record size : 0..LOOKUP_DEPTH; queue : array [0..LOOKUP_DEPTH-1] of 0..QUEUES; end;
    lookup : array [port_t] of record size : 0..LOOKUP_DEPTH; entry : array [0..LOOKUP_DEPTH-1] of lookup_t; end;
    decided1 : array [port_t] of boolean;
    decided2 : array [port_t] of boolean;
    grant : record size : 0..GRANT_DEPTH; entry : array [0..GRANT_DEPTH-1] of grant_t; end;

    -- queue table and link returns
    queue : array [queue_t] of queue_state_t;
    pending : array [bank_t] of record size : 0..PENDING_DEPTH; entry : array [0..PENDING_DEPTH-1] of pending_t; end;
    command : array [bank_t] of record size : 0..PENDING_DEPTH; cell : array [0..PENDING_DEPTH-1] of cell_t; end;
    returned : array [bank_t] of record size : 0..PENDING_DEPTH; value : array [0..PENDING_DEPTH-1] of slot_t; end;

    -- link writes
    buffer : array [port_t] of record size : 0..BUFFER_DEPTH; entry : array [0..BUFFER_DEPTH-1] of write_t; end;
    lane : array [port_t] of lane_t;
    link : array [cell_t] of slot_t;

    -- output side
    data : array [port_t] of record size : 0..DATA_DEPTH; entry : array [0..DATA_DEPTH-1] of read_t; end;

    -- pushout
    walker : record active : boolean; queue : queue_t; first : boolean; end;
    drop_request : record valid : boolean; cell : cell_t; end;
    drop_granted : boolean;

    -- reference state
    owner : array [cell_t] of owner_t;
    truth : array [queue_t] of truth_t;
    expect : array [port_t] of truth_t;
  end;

var
  s : state_t;

-- Functions

function bank_of(c : cell_t) : bank_t;
begin
  return c / BANK_CELLS;
end;

function port_of(q : queue_t) : port_t;
begin
  return q;
end;

function free_cells() : count_t;
var total : count_t;
begin
  total := 0;
  for c : cell_t do
    if s.owner[c] = FREE then total := total + 1; end;
  end;
  return total;
end;

function bank_has_free(b : bank_t) : boolean;
begin
  return exists c : cell_t do bank_of(c) = b & s.owner[c] = FREE end;
end;

procedure clear_entry(var e : entry_t);
begin
  undefine e;
  e.filled := false;
end;

procedure clear_slot(var l : slot_t);
begin
  undefine l;
  l.known := false;
end;

procedure clear_lane(var l : lane_t);
begin
  undefine l;
  l.valid := false;
end;

-- Timing the pipeline guarantees and this model must state: internal link
-- writes have no discard rule but reach the bank several cycles before their
-- parent can be presented or dropped, so a cell is freed only once no such
-- write for its slot is still on its way.
function freeable(c : cell_t) : boolean;
begin
  -- the link read that goes with a pop is done in the cycle of the pop,
  -- before the free reaches the bank
  return !exists b : bank_t do
            exists k : 0..PENDING_DEPTH-1 do
              k < s.command[b].size & s.command[b].cell[k] = c
            end
          end
       & forall p : port_t do
           !(s.lane[p].valid & s.lane[p].slot = c)
           & forall i : 0..BUFFER_DEPTH-1 do
               i >= s.buffer[p].size
               | !(s.buffer[p].entry[i].slot = c & s.buffer[p].entry[i].state = UNSENT
                   & !s.buffer[p].entry[i].junction)
             end
         end;
end;

-- Free a cell into its bank (ft from the output side, fq from the QM)

procedure free_cell(c : cell_t);
begin
  assert s.owner[c] != FREE "cell freed twice";
  s.owner[c] := FREE;
  clear_slot(s.link[c]);
  for p : port_t do
    for i : 0..BUFFER_DEPTH-1 do
      if i < s.buffer[p].size then
        if s.buffer[p].entry[i].slot = c then
          s.buffer[p].entry[i].stale := true;
        end;
      end;
    end;
    if s.lane[p].valid then
      if s.lane[p].slot = c then
        s.lane[p].stale := true;
      end;
    end;
  end;
end;

-- Write port: a bank takes a cell and reports it to the QM

function can_write(p : port_t; b : bank_t; eop : boolean; q : 0..QUEUES) : boolean;
var open_after : 0..PORTS;
begin
  if s.alloc[p].valid | !bank_has_free(b) then return false; end;
  if s.source_open[p] then
    if q != s.source_queue[p] then return false; end;
    if s.source_size[p] = MAX_PACKET - 1 & !eop then return false; end;
  else
    if s.budget = 0 then return false; end;
  end;

  -- leave a cell for every packet still open
  open_after := 0;
  for k : port_t do
    if k = p then
      if !eop then open_after := open_after + 1; end;
    elsif s.source_open[k] then
      open_after := open_after + 1;
    end;
  end;
  return free_cells() >= 1 + open_after;
end;

procedure write(p : port_t; b : bank_t; eop : boolean; q : 0..QUEUES);
var c : cell_t;
begin
  c := b * BANK_CELLS;
  for cc : cell_t do
    if bank_of(cc) = b & s.owner[cc] = FREE & s.owner[c] != FREE then c := cc; end;
  end;
  s.owner[c] := WRITING;
  clear_slot(s.link[c]);
  s.alloc[p].valid := true;
  s.alloc[p].cell := c;
  s.alloc[p].eop := eop;
  s.alloc[p].queue := q;
  if !s.source_open[p] then
    s.budget := s.budget - 1;
    s.source_size[p] := 0;
  end;
  if eop then
    s.source_open[p] := false;
    undefine s.source_queue[p];
    undefine s.source_size[p];
  else
    s.source_open[p] := true;
    s.source_queue[p] := q;
    s.source_size[p] := s.source_size[p] + 1;
  end;
end;

-- QM enqueue

procedure buffer_push(p : port_t; w : write_t);
begin
  assert s.buffer[p].size < BUFFER_DEPTH "link-write buffer overflow";
  s.buffer[p].entry[s.buffer[p].size] := w;
  s.buffer[p].size := s.buffer[p].size + 1;
end;

procedure append(p : port_t);
var t : queue_state_t;
    q : queue_t;
    size : 0..MAX_PACKET;
    parent : -LISTS..CELLS;
    old_tail : array [list_t] of pointer_t;
    position : -LISTS..CELLS;
    w : write_t;
begin
  q := s.assembly[p].queue;
  t := s.queue[q];
  size := s.assembly[p].size;
  old_tail := t.tail;

  -- link the first cells to the old tail or fill the head window
  for j : 0..LISTS-1 do
    if j < size then
      parent := t.count - LISTS + j;
      if parent >= 0 then
        undefine w;
        w.state := UNSENT;
        w.slot := old_tail[j].cell;
        w.value.cell := s.assembly[p].cell[j];
        w.value.eop := (j = size - 1);
        w.junction := true;
        w.queue := q;
        w.parent := parent;
        w.stale := false;
        buffer_push(p, w);
      else
        assert !t.head[t.count + j].filled "direct fill over a filled entry";
        t.head[t.count + j].filled := true;
        t.head[t.count + j].ptr.cell := s.assembly[p].cell[j];
        t.head[t.count + j].ptr.eop := (j = size - 1);
      end;
    end;
  end;

  -- move the tail window
  for k : 0..LISTS-1 do
    position := t.count + size - LISTS + k;
    if position < 0 then
      undefine t.tail[k];
    elsif size - LISTS + k >= 0 then
      t.tail[k].cell := s.assembly[p].cell[size - LISTS + k];
      t.tail[k].eop := (size - LISTS + k = size - 1);
    else
      t.tail[k] := old_tail[size + k];
    end;
  end;
  t.count := t.count + size;
  s.queue[q] := t;

  -- reference: append order
  for j : 0..MAX_PACKET-1 do
    if j < size then
      s.owner[s.assembly[p].cell[j]] := QUEUED;
      s.truth[q].entry[s.truth[q].size].ptr.cell := s.assembly[p].cell[j];
      s.truth[q].entry[s.truth[q].size].ptr.eop := (j = size - 1);
      s.truth[q].entry[s.truth[q].size].sop := (j = 0);
      s.truth[q].size := s.truth[q].size + 1;
    end;
  end;
end;

-- admit: true keeps the packet, false refuses it (admission decides at the first cell)
procedure enqueue(p : port_t; admit : boolean);
var c : cell_t;
    size : 0..MAX_PACKET;
    w : write_t;
begin
  c := s.alloc[p].cell;
  if !s.assembly[p].open then
    s.assembly[p].open := true;
    s.assembly[p].keep := admit & s.alloc[p].queue < QUEUES;
    s.assembly[p].queue := s.alloc[p].queue;
    s.assembly[p].size := 0;
  end;

  if !s.assembly[p].keep then
    -- refused or bad queue: free each cell as it arrives
    s.owner[c] := ASSEMBLY;
    free_cell(c);
  else
    size := s.assembly[p].size;
    s.assembly[p].cell[size] := c;
    s.assembly[p].size := size + 1;
    s.owner[c] := ASSEMBLY;
    if size >= LISTS then
      undefine w;
      w.state := UNSENT;
      w.slot := s.assembly[p].cell[size - LISTS];
      w.value.cell := c;
      w.value.eop := s.alloc[p].eop;
      w.junction := false;
      w.stale := false;
      buffer_push(p, w);
    end;
    if s.alloc[p].eop then
      append(p);
    end;
  end;

  if s.alloc[p].eop then
    undefine s.assembly[p];
    s.assembly[p].open := false;
  end;
  undefine s.alloc[p];
  s.alloc[p].valid := false;
end;

-- Lookup: three candidates from the head after the applied pops

function lookup_allowed(p : port_t) : boolean;
begin
  return s.request[p].valid & s.unresolved[p].size < LOOKUP_DEPTH
       & s.lookup[p].size < LOOKUP_DEPTH;
end;

procedure do_lookup(p : port_t);
var q : queue_t;
    l : lookup_t;
    ok : boolean;
    size : 0..LOOKUP_DEPTH;
begin
  q := s.request[p].queue;
  undefine l;
  l.valid := true;
  ok := port_of(q) = p & !s.queue[q].reserved;
  size := s.unresolved[p].size;

  -- same flags: the one or two unresolved lookups before this one
  l.same1 := size >= 1;
  if size >= 1 then l.same1 := s.unresolved[p].queue[size - 1] = q; end;
  l.same2 := size >= 2;
  if size >= 2 then l.same2 := s.unresolved[p].queue[size - 2] = q; end;

  for k : cand_t do
    l.cand[k].valid := false;
    if ok & k < LISTS & k < s.queue[q].count then
      if s.queue[q].head[k].filled then
        l.cand[k].valid := true;
        l.cand[k].ptr := s.queue[q].head[k].ptr;
      end;
    end;
  end;

  -- a refused queue (other port) counts as no queue for the same flags
  if ok then
    s.unresolved[p].queue[size] := q;
  else
    s.unresolved[p].queue[size] := QUEUES;
  end;
  s.unresolved[p].size := size + 1;
  s.lookup[p].entry[s.lookup[p].size] := l;
  s.lookup[p].size := s.lookup[p].size + 1;
  undefine s.request[p];
  s.request[p].valid := false;
end;

-- Arbiter: picks a candidate with its own last two decisions

function chosen(p : port_t) : candidate_t;
var n : cand_t;
    l : lookup_t;
begin
  l := s.lookup[p].entry[0];
  n := 0;
  if l.same1 & s.decided1[p] then n := n + 1; end;
  if l.same2 & s.decided2[p] then n := n + 1; end;
  return l.cand[n];
end;

-- Count the link reads of a bank that the QM has not taken back yet
function reads_in_flight(b : bank_t) : 0..PENDING_DEPTH + GRANT_DEPTH;
var total : 0..PENDING_DEPTH + GRANT_DEPTH;
begin
  total := s.pending[b].size;
  for i : 0..GRANT_DEPTH-1 do
    if i < s.grant.size then
      if s.grant.entry[i].grant then
        if bank_of(s.grant.entry[i].ptr.cell) = b then total := total + 1; end;
      end;
    end;
  end;
  return total;
end;

-- Hold the arbiter while a channel is full. In the design every link read
-- returns a fixed time after its grant, so no such backlog builds up.
function arbiter_room() : boolean;
begin
  return s.grant.size < GRANT_DEPTH - 1
       & forall b : bank_t do reads_in_flight(b) < PENDING_DEPTH end
       & forall p : port_t do s.data[p].size < DATA_DEPTH end;
end;

function wants(p : port_t) : boolean;
var c : candidate_t;
begin
  c := chosen(p);
  return c.valid;
end;

procedure push_grant(g : grant_t);
begin
  assert s.grant.size < GRANT_DEPTH "grant channel overflow";
  s.grant.entry[s.grant.size] := g;
  s.grant.size := s.grant.size + 1;
end;

procedure decide(p : port_t; grant : boolean);
var c : candidate_t;
    b : bank_t;
    g : grant_t;
begin
  c := chosen(p);
  undefine g;
  g.grant := grant;
  if grant then
    g.ptr := c.ptr;
    b := bank_of(c.ptr.cell);
    assert s.command[b].size < PENDING_DEPTH "command channel overflow";
    s.command[b].cell[s.command[b].size] := c.ptr.cell;
    s.command[b].size := s.command[b].size + 1;
    assert s.data[p].size < DATA_DEPTH "data channel overflow";
    s.data[p].entry[s.data[p].size].cell := c.ptr.cell;
    s.data[p].entry[s.data[p].size].eop := c.ptr.eop;
    s.data[p].size := s.data[p].size + 1;
  end;
  g.source := p;
  push_grant(g);
  s.decided2[p] := s.decided1[p];
  s.decided1[p] := grant;
  for i : 0..LOOKUP_DEPTH-2 do
    if i + 1 < s.lookup[p].size then
      s.lookup[p].entry[i] := s.lookup[p].entry[i + 1];
    end;
  end;
  s.lookup[p].size := s.lookup[p].size - 1;
  undefine s.lookup[p].entry[s.lookup[p].size];
end;

procedure arbitrate_one(p : port_t);
begin
  decide(p, wants(p));
end;

-- both ports' lookups of one cycle: a bank conflict refuses port 1
procedure arbitrate_both();
var g0 : boolean;
    g1 : boolean;
    c0 : candidate_t;
    c1 : candidate_t;
begin
  g0 := wants(0);
  g1 := wants(1);
  c0 := chosen(0);
  c1 := chosen(1);
  if g0 & g1 then
    if bank_of(c0.ptr.cell) = bank_of(c1.ptr.cell) then
      g1 := false;
    end;
  end;
  decide(0, g0);
  decide(1, g1);
end;

-- QM: apply a grant (pop) or a refusal

procedure pop_head(q : queue_t);
var t : queue_state_t;
begin
  t := s.queue[q];
  for k : 0..LISTS-2 do
    t.head[k] := t.head[k + 1];
  end;
  clear_entry(t.head[LISTS - 1]);
  t.count := t.count - 1;
  for k : 0..LISTS-1 do
    if t.count - LISTS + k < 0 then
      undefine t.tail[k];
    end;
  end;
  s.queue[q] := t;

  -- positions follow the head
  for b : bank_t do
    for i : 0..PENDING_DEPTH-1 do
      if i < s.pending[b].size then
        if s.pending[b].entry[i].queue = q & s.pending[b].entry[i].target >= 0 then
          s.pending[b].entry[i].target := s.pending[b].entry[i].target - 1;
        end;
      end;
    end;
  end;
  for p : port_t do
    for i : 0..BUFFER_DEPTH-1 do
      if i < s.buffer[p].size then
        if s.buffer[p].entry[i].junction then
          if s.buffer[p].entry[i].queue = q & s.buffer[p].entry[i].parent >= 0 then
            s.buffer[p].entry[i].parent := s.buffer[p].entry[i].parent - 1;
          end;
        end;
      end;
    end;
  end;
end;

procedure truth_pop(var r : truth_t; c : cell_t; eop : boolean);
begin
  assert r.size > 0 "pop from an empty queue";
  assert r.entry[0].ptr.cell = c "popped cell is not the head of its queue";
  assert r.entry[0].ptr.eop = eop "popped cell carries a wrong eop";
  for i : 0..CELLS-2 do
    if i + 1 < r.size then
      r.entry[i] := r.entry[i + 1];
    end;
  end;
  r.size := r.size - 1;
  undefine r.entry[r.size];
end;

-- Compare the popped cell's slot with both link-write buffers in the cycle
-- of the pop, before the cell can be freed. An internal write matches by slot,
-- a junction write only when its parent is the popped cell.
procedure expect_return(q : queue_t; c : cell_t);
var b : bank_t;
    e : pending_t;
    hits : 0..PORTS;
    found : boolean;
    w : write_t;
begin
  b := bank_of(c);
  assert s.pending[b].size < PENDING_DEPTH "pending return overflow";
  undefine e;
  e.queue := q;
  e.target := LISTS;
  e.cell := c;
  e.hit := false;
  hits := 0;
  for p : port_t do
    found := false;
    for i : 0..BUFFER_DEPTH-1 do
      if i < s.buffer[p].size then
        w := s.buffer[p].entry[i];
        if w.slot = c & (!w.junction | w.queue = q & w.parent = 0) then
          found := true;
          e.hit := true;
          e.value := w.value;
        end;
      end;
    end;
    if found then hits := hits + 1; end;
  end;
  assert hits <= 1 "both link-write buffers correct one return";
  s.pending[b].entry[s.pending[b].size] := e;
  s.pending[b].size := s.pending[b].size + 1;
end;

procedure drop_pop();
var q : queue_t;
    p : pointer_t;
begin
  assert s.walker.active "drop grant without a reservation";
  q := s.walker.queue;
  assert s.queue[q].reserved & s.queue[q].head[0].filled "drop of an empty head entry";
  p := s.queue[q].head[0].ptr;
  if s.walker.first then
    assert s.truth[q].entry[0].sop "drop does not start at a packet start";
  end;
  truth_pop(s.truth[q], p.cell, p.eop);
  s.queue[q].at_sop := p.eop;
  expect_return(q, p.cell);
  pop_head(q);
  s.owner[p.cell] := FLIGHT;
  free_cell(p.cell);
  s.walker.first := false;
  if p.eop then
    s.queue[q].reserved := false;
    undefine s.walker;
    s.walker.active := false;
  end;
  s.drop_granted := false;
end;

procedure apply_grant();
var g : grant_t;
    q : 0..QUEUES;
    size : 0..LOOKUP_DEPTH;
    p : port_t;
begin
  g := s.grant.entry[0];
  for i : 0..GRANT_DEPTH-2 do
    if i + 1 < s.grant.size then
      s.grant.entry[i] := s.grant.entry[i + 1];
    end;
  end;
  s.grant.size := s.grant.size - 1;
  undefine s.grant.entry[s.grant.size];

  if g.source = PORTS then
    drop_pop();
    return;
  end;

  p := g.source;
  assert s.unresolved[p].size > 0 "grant with no lookup outstanding";
  q := s.unresolved[p].queue[0];
  size := s.unresolved[p].size;
  for i : 0..LOOKUP_DEPTH-2 do
    if i + 1 < size then
      s.unresolved[p].queue[i] := s.unresolved[p].queue[i + 1];
    end;
  end;
  s.unresolved[p].size := size - 1;
  undefine s.unresolved[p].queue[size - 1];

  if g.grant then
    assert q < QUEUES "grant for a refused queue";
    assert !s.queue[q].reserved "granted cell from a reserved queue";
    assert s.queue[q].head[0].filled "grant for an empty head entry";
    assert s.queue[q].head[0].ptr.cell = g.ptr.cell "granted candidate is not the head";
    truth_pop(s.truth[q], g.ptr.cell, g.ptr.eop);
    s.owner[g.ptr.cell] := FLIGHT;
    s.expect[p].entry[s.expect[p].size].ptr := g.ptr;
    s.expect[p].entry[s.expect[p].size].sop := false;
    s.expect[p].size := s.expect[p].size + 1;
    s.queue[q].at_sop := g.ptr.eop;
    expect_return(q, g.ptr.cell);
    pop_head(q);
  end;
end;

-- Bank: a link read returns the newest write that has landed. The bank's
-- link-write queue forwards to reads, so it is not modelled apart from the
-- register file here (the pipeline model has it).

procedure bank_read(b : bank_t);
var c : cell_t;
begin
  c := s.command[b].cell[0];
  assert s.returned[b].size < PENDING_DEPTH "return channel overflow";
  s.returned[b].value[s.returned[b].size] := s.link[c];
  s.returned[b].size := s.returned[b].size + 1;
  for i : 0..PENDING_DEPTH-2 do
    if i + 1 < s.command[b].size then
      s.command[b].cell[i] := s.command[b].cell[i + 1];
    end;
  end;
  s.command[b].size := s.command[b].size - 1;
  undefine s.command[b].cell[s.command[b].size];
end;

procedure bank_land(p : port_t);
var b : bank_t;
    found : boolean;
begin
  b := bank_of(s.lane[p].slot);
  assert !s.lane[p].stale & s.owner[s.lane[p].slot] != FREE "link write lands on a freed cell";
  s.link[s.lane[p].slot].known := true;
  s.link[s.lane[p].slot].value := s.lane[p].value;

  -- the QM entry now knows that the bank has the write
  found := false;
  for i : 0..BUFFER_DEPTH-1 do
    if !found & i < s.buffer[p].size then
      if s.buffer[p].entry[i].state = SENT & s.buffer[p].entry[i].slot = s.lane[p].slot then
        s.buffer[p].entry[i].state := LANDED;
        found := true;
      end;
    end;
  end;
  assert found "landed write missing from the link-write buffer";
  clear_lane(s.lane[p]);
end;

-- QM: link return, corrected by the newest buffered write for its slot

procedure link_return(b : bank_t);
var e : pending_t;
    v : slot_t;
begin
  e := s.pending[b].entry[0];
  v := s.returned[b].value[0];
  if e.hit then
    v.known := true;
    v.value := e.value;
  end;

  if e.target >= 0 & e.target < s.queue[e.queue].count then
    if !s.queue[e.queue].head[e.target].filled then
      assert v.known "head window filled from an unwritten link slot";
      s.queue[e.queue].head[e.target].filled := true;
      s.queue[e.queue].head[e.target].ptr := v.value;
    end;
  end;

  for i : 0..PENDING_DEPTH-2 do
    if i + 1 < s.pending[b].size then
      s.pending[b].entry[i] := s.pending[b].entry[i + 1];
    end;
    if i + 1 < s.returned[b].size then
      s.returned[b].value[i] := s.returned[b].value[i + 1];
    end;
  end;
  s.pending[b].size := s.pending[b].size - 1;
  undefine s.pending[b].entry[s.pending[b].size];
  s.returned[b].size := s.returned[b].size - 1;
  undefine s.returned[b].value[s.returned[b].size];
end;

-- QM: send or discard the oldest unsent write of a port

function oldest_unsent(p : port_t) : -1..BUFFER_DEPTH;
var found : -1..BUFFER_DEPTH;
begin
  found := -1;
  for i : 0..BUFFER_DEPTH-1 do
    if found = -1 & i < s.buffer[p].size then
      if s.buffer[p].entry[i].state = UNSENT then found := i; end;
    end;
  end;
  return found;
end;

procedure buffer_remove(p : port_t; i : 0..BUFFER_DEPTH-1);
begin
  for k : 0..BUFFER_DEPTH-2 do
    if k >= i & k + 1 < s.buffer[p].size then
      s.buffer[p].entry[k] := s.buffer[p].entry[k + 1];
    end;
  end;
  s.buffer[p].size := s.buffer[p].size - 1;
  undefine s.buffer[p].entry[s.buffer[p].size];
end;

procedure send(p : port_t);
var i : 0..BUFFER_DEPTH-1;
    w : write_t;
begin
  i := oldest_unsent(p);
  w := s.buffer[p].entry[i];
  if w.junction & w.parent < 0 then
    buffer_remove(p, i);
  else
    s.lane[p].valid := true;
    s.lane[p].slot := w.slot;
    s.lane[p].value := w.value;
    s.lane[p].stale := w.stale;
    s.buffer[p].entry[i].state := SENT;
  end;
end;

-- Keep a write that has reached the bank until every granted read of its slot
-- has been popped, because a read that reached the bank first takes its value
-- from the buffer at the pop. This stands for the six cycles after the send.
function retirable(p : port_t; i : 0..BUFFER_DEPTH-1) : boolean;
var c : cell_t;
begin
  if i >= s.buffer[p].size then return false; end;
  if s.buffer[p].entry[i].state != LANDED then
    return false;
  end;
  c := s.buffer[p].entry[i].slot;
  return !exists k : 0..GRANT_DEPTH-1 do
           k < s.grant.size & s.grant.entry[k].grant & s.grant.entry[k].ptr.cell = c
         end;
end;

-- Output side: transfer complete, then free

-- The QM pops a granted cell four cycles before the cell is presented, so a
-- transfer waits for the pop.
function can_transfer(p : port_t) : boolean;
begin
  return s.data[p].size > 0 & s.owner[s.data[p].entry[0].cell] = FLIGHT
       & freeable(s.data[p].entry[0].cell);
end;

procedure transfer(p : port_t);
var d : read_t;
begin
  d := s.data[p].entry[0];
  assert s.expect[p].size > 0 "cell presented that was never granted";
  assert s.expect[p].entry[0].ptr.cell = d.cell "cell presented out of order or wrong cell";
  assert s.expect[p].entry[0].ptr.eop = d.eop "cell presented with a wrong eop";
  truth_pop(s.expect[p], d.cell, d.eop);
  for i : 0..DATA_DEPTH-2 do
    if i + 1 < s.data[p].size then
      s.data[p].entry[i] := s.data[p].entry[i + 1];
    end;
  end;
  s.data[p].size := s.data[p].size - 1;
  undefine s.data[p].entry[s.data[p].size];
  free_cell(d.cell);
end;

-- Pushout: reserve a head packet, then drop it cell by cell

function lookup_in_flight(q : queue_t) : boolean;
var p : port_t;
begin
  p := port_of(q);
  return exists i : 0..LOOKUP_DEPTH-1 do
           i < s.unresolved[p].size & s.unresolved[p].queue[i] = q
         end
;
end;

function reservable(q : queue_t) : boolean;
begin
  return free_cells() < PUSHOUT_THRESHOLD & !s.walker.active
       & !s.queue[q].reserved & s.queue[q].count > 0 & s.queue[q].at_sop
       & !lookup_in_flight(q);
end;

procedure reserve(q : queue_t);
begin
  s.queue[q].reserved := true;
  s.walker.active := true;
  s.walker.queue := q;
  s.walker.first := true;
end;

function can_apply_grant() : boolean;
begin
  if s.grant.size = 0 then return false; end;
  if s.grant.entry[0].source != PORTS then return true; end;
  return freeable(s.grant.entry[0].ptr.cell);
end;

function can_drop_request() : boolean;
begin
  return s.walker.active & !s.drop_request.valid & !s.drop_granted
       & s.queue[s.walker.queue].head[0].filled;
end;

procedure drop_request();
begin
  s.drop_request.valid := true;
  s.drop_request.cell := s.queue[s.walker.queue].head[0].ptr.cell;
end;

-- arbiter grants the drop link read
procedure drop_grant();
var b : bank_t;
    g : grant_t;
begin
  b := bank_of(s.drop_request.cell);
  assert s.command[b].size < PENDING_DEPTH "command channel overflow";
  s.command[b].cell[s.command[b].size] := s.drop_request.cell;
  s.command[b].size := s.command[b].size + 1;
  undefine g;
  g.source := PORTS;
  g.grant := true;
  g.ptr.cell := s.drop_request.cell;
  undefine s.drop_request;
  s.drop_request.valid := false;
  s.drop_granted := true;
  push_grant(g);
end;

-- Start: every cell free, every queue empty

startstate
begin
  undefine s;
  s.budget := PACKET_BUDGET;
  for p : port_t do
    s.source_open[p] := false;
    s.alloc[p].valid := false;
    s.assembly[p].open := false;
    s.request[p].valid := false;
    s.unresolved[p].size := 0;
    s.lookup[p].size := 0;
    s.decided1[p] := false;
    s.decided2[p] := false;
    s.buffer[p].size := 0;
    clear_lane(s.lane[p]);
    s.data[p].size := 0;
    s.expect[p].size := 0;
  end;
  for q : queue_t do
    s.queue[q].count := 0;
    for k : list_t do
      clear_entry(s.queue[q].head[k]);
    end;
    s.queue[q].reserved := false;
    s.queue[q].at_sop := true;
    s.truth[q].size := 0;
  end;
  for b : bank_t do
    s.pending[b].size := 0;
    s.command[b].size := 0;
    s.returned[b].size := 0;
  end;
  for c : cell_t do
    clear_slot(s.link[c]);
    s.owner[c] := FREE;
  end;
  s.grant.size := 0;
  s.walker.active := false;
  s.drop_request.valid := false;
  s.drop_granted := false;
end;

-- Write ports (queue QUEUES is out of range)

-- Port 0 writes both queues and port 1 writes queue 1, so packets of both
-- ports can end on one queue. An out-of-range queue takes the path of an
-- admission refusal.
ruleset p : port_t; b : bank_t; eop : boolean; q : queue_t do
  rule "write"
    can_write(p, b, eop, q) & (p = 0 | q = 1)
  ==>
  begin
    write(p, b, eop, q);
  end;
end;

ruleset p : port_t; admit : boolean do
  rule "enqueue"
    s.alloc[p].valid & (admit | !s.assembly[p].open)
  ==>
  begin
    enqueue(p, admit);
  end;
end;

-- Scheduler requests, and port 1 also asks for a queue of port 0. A request
-- beyond the cells a queue holds can only be refused, so none is made.

function in_flight(p : port_t; q : queue_t) : 0..LOOKUP_DEPTH;
var total : 0..LOOKUP_DEPTH;
begin
  total := 0;
  for i : 0..LOOKUP_DEPTH-1 do
    if i < s.unresolved[p].size then
      if s.unresolved[p].queue[i] = q then total := total + 1; end;
    end;
  end;
  return total;
end;

ruleset p : port_t; q : queue_t do
  rule "request and lookup"
    !s.request[p].valid
    & s.unresolved[p].size < LOOKUP_DEPTH & s.lookup[p].size < LOOKUP_DEPTH
    & (port_of(q) = p & s.queue[q].count > in_flight(p, q)
       | p = 1 & q = 0 & s.unresolved[p].size = 0)
  ==>
  begin
    s.request[p].valid := true;
    s.request[p].queue := q;
    do_lookup(p);
  end;
end;

ruleset p : port_t do
  rule "arbitrate" s.lookup[p].size > 0 & arbiter_room() ==> begin arbitrate_one(p); end;

  rule "transfer complete" can_transfer(p) ==> begin transfer(p); end;
end;

rule "arbitrate both ports" s.lookup[0].size > 0 & s.lookup[1].size > 0 & arbiter_room() ==>
begin
  arbitrate_both();
end;

function oldest_retirable(p : port_t) : -1..BUFFER_DEPTH;
var found : -1..BUFFER_DEPTH;
begin
  found := -1;
  for i : 0..BUFFER_DEPTH-1 do
    if found = -1 & retirable(p, i) then found := i; end;
  end;
  return found;
end;

-- Retire link writes as soon as they may go, the shortest retention that
-- the design can have
procedure retire();
var i : -1..BUFFER_DEPTH;
begin
  for p : port_t do
    for k : 0..BUFFER_DEPTH-1 do
      i := oldest_retirable(p);
      if i >= 0 then buffer_remove(p, i); end;
    end;
  end;
end;

ruleset b : bank_t do
  rule "bank link read" s.command[b].size > 0 & s.returned[b].size < PENDING_DEPTH ==> begin bank_read(b); end;

  rule "link return" s.returned[b].size > 0 & s.pending[b].size > 0 ==> begin link_return(b); retire(); end;
end;

ruleset q : queue_t do
  rule "reserve" reservable(q) ==> begin reserve(q); end;
end;

rule "drop request" can_drop_request() ==> begin drop_request(); end;

rule "drop grant" s.drop_request.valid & arbiter_room() ==> begin drop_grant(); end;

rule "apply grant" can_apply_grant() ==> begin apply_grant(); retire(); end;

ruleset p : port_t do
  rule "send link write" !s.lane[p].valid & oldest_unsent(p) >= 0 ==> begin send(p); retire(); end;

  rule "link write lands" s.lane[p].valid ==> begin bank_land(p); retire(); end;
end;

-- Checks on every state

function places(c : cell_t) : count_t;
var total : count_t;
begin
  total := 0;
  for p : port_t do
    if s.alloc[p].valid & s.alloc[p].cell = c then total := total + 1; end;
    if s.assembly[p].open & s.assembly[p].keep then
      for i : 0..MAX_PACKET-1 do
        if i < s.assembly[p].size then
          if s.assembly[p].cell[i] = c then total := total + 1; end;
        end;
      end;
    end;
    for i : 0..CELLS-1 do
      if i < s.expect[p].size then
        if s.expect[p].entry[i].ptr.cell = c then total := total + 1; end;
      end;
    end;
  end;
  for q : queue_t do
    for i : 0..CELLS-1 do
      if i < s.truth[q].size then
        if s.truth[q].entry[i].ptr.cell = c then total := total + 1; end;
      end;
    end;
  end;
  if s.owner[c] = FREE then total := total + 1; end;
  return total;
end;

invariant "every cell has exactly one owner"
  forall c : cell_t do places(c) = 1 end;

invariant "head window holds only the true cell of its position"
  forall q : queue_t do
    s.truth[q].size = s.queue[q].count
    & forall k : list_t do
        !s.queue[q].head[k].filled
        | (k < s.truth[q].size
           & s.queue[q].head[k].ptr.cell = s.truth[q].entry[k].ptr.cell
           & s.queue[q].head[k].ptr.eop = s.truth[q].entry[k].ptr.eop)
      end
  end;

invariant "every empty head-window entry has a link return on its way"
  forall q : queue_t do
    forall k : list_t do
      k >= s.queue[q].count | s.queue[q].head[k].filled
      | exists b : bank_t do
          exists i : 0..PENDING_DEPTH-1 do
            i < s.pending[b].size & s.pending[b].entry[i].queue = q
            & s.pending[b].entry[i].target = k
          end
        end
    end
  end;

-- Deadlock and lost cells: from every state with no message in flight, the
-- internal actions with requests for the queued cells and the last cells of
-- open packets bring every cell back to the free list. One drain step fires
-- the first action that can fire.
function drained() : boolean;
begin
  return forall c : cell_t do s.owner[c] = FREE end
       & s.grant.size = 0 & !s.drop_request.valid & !s.drop_granted & !s.walker.active
       & forall p : port_t do
           !s.request[p].valid & s.lookup[p].size = 0 & s.data[p].size = 0
           & !s.lane[p].valid & !s.alloc[p].valid & s.buffer[p].size = 0
         end
       & forall b : bank_t do
           s.command[b].size = 0 & s.returned[b].size = 0 & s.pending[b].size = 0
         end;
end;

function drain_step() : boolean;
var p : port_t;
begin
  for k : port_t do
    if can_transfer(k) then transfer(k); return true; end;
  end;
  if s.lookup[0].size > 0 & s.lookup[1].size > 0 & arbiter_room() then
    arbitrate_both();
    return true;
  end;
  for k : port_t do
    if s.lookup[k].size > 0 & arbiter_room() then arbitrate_one(k); return true; end;
  end;
  for b : bank_t do
    if s.command[b].size > 0 & s.returned[b].size < PENDING_DEPTH then bank_read(b); return true; end;
    if s.returned[b].size > 0 & s.pending[b].size > 0 then link_return(b); retire(); return true; end;
  end;
  if can_apply_grant() then apply_grant(); retire(); return true; end;
  for k : port_t do
    if s.alloc[k].valid then enqueue(k, true); return true; end;
    if s.lane[k].valid then bank_land(k); retire(); return true; end;
    if oldest_unsent(k) >= 0 then send(k); retire(); return true; end;
  end;
  if s.drop_request.valid & arbiter_room() then drop_grant(); return true; end;
  if can_drop_request() then drop_request(); return true; end;

  -- close the open packets
  for k : port_t do
    if s.source_open[k] then
      for b : bank_t do
        if can_write(k, b, true, s.source_queue[k]) then
          write(k, b, true, s.source_queue[k]);
          return true;
        end;
      end;
    end;
  end;

  -- request the queued cells
  for q : queue_t do
    p := port_of(q);
    if !s.queue[q].reserved & s.queue[q].count > in_flight(p, q)
       & s.unresolved[p].size < LOOKUP_DEPTH & s.lookup[p].size < LOOKUP_DEPTH then
      s.request[p].valid := true;
      s.request[p].queue := q;
      do_lookup(p);
      return true;
    end;
  end;
  return false;
end;

function drains() : boolean;
var saved : state_t;
    steps : 0..DRAIN_LIMIT;
    moved : boolean;
    ok : boolean;
begin
  saved := s;
  steps := 0;
  moved := true;
  while !drained() & moved & steps < DRAIN_LIMIT do
    moved := drain_step();
    steps := steps + 1;
  end;
  ok := drained();
  s := saved;
  return ok;
end;

-- Any state reaches one with no message in flight by internal actions alone,
-- and a state that cannot drain has no successor that can, so the drain is
-- checked only where nothing is in flight.
function quiet() : boolean;
begin
  return s.grant.size = 0 & !s.drop_request.valid & !s.drop_granted
       & forall k : port_t do
           s.lookup[k].size = 0 & s.data[k].size = 0 & !s.lane[k].valid & !s.alloc[k].valid
         end
       & forall b : bank_t do
           s.command[b].size = 0 & s.returned[b].size = 0 & s.pending[b].size = 0
         end;
end;

invariant "every cell returns to the free list once the inputs go quiet"
  !quiet() | drains();
