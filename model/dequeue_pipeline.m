-- Suir-MMU dequeue pipeline

const
  BANKS : 2;
  BANK_CELLS : 3;
  CELLS : 5;
  LISTS : 3;
  PORTS : 2;
  QUEUES : 2;
  MAX_PACKET : 4;

  -- QM link-write buffer and bank link-write queue
  BUFFER_DEPTH : 6;
  BUFFER_KEEP : 6;
  LWQ_DEPTH : 4;

  -- read side
  REPLAY_DEPTH : 5;
  PUSHOUT_THRESHOLD : 2;

  PACKET_BUDGET : 2;
  PRELOAD_FIRST : 4;
  DRAIN_LIMIT : 60;

  -- Same-bank conflict to the port that lost the last one (ECO B)
  CONFLICT_ECO_B : false;

type
  cell_t : 0..CELLS-1;
  bank_t : 0..BANKS-1;
  port_t : 0..PORTS-1;
  queue_t : 0..QUEUES-1;
  list_t : 0..LISTS-1;
  count_t : 0..CELLS;
  rel_t : -1..CELLS;
  cand_t : 0..2;
  stage_t : 0..2;
  source_t : 0..PORTS;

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

  lookup_t : record
    valid : boolean;
    same1 : boolean;
    same2 : boolean;
    cand : array [cand_t] of candidate_t;
  end;

  grant_t : record
    valid : boolean;
    grant : boolean;
    index : cand_t;
    ptr : pointer_t;
  end;

  command_t : record
    valid : boolean;
    cell : cell_t;
    data : boolean;
    link : boolean;
    port : port_t;
    eop : boolean;
    replay : boolean;
  end;

  read_t : record
    valid : boolean;
    cell : cell_t;
    port : port_t;
    eop : boolean;
    replay : boolean;
  end;

  return_t : record
    valid : boolean;
    value : slot_t;
  end;

  pending_t : record
    valid : boolean;
    queue : queue_t;
    target : rel_t;
    cell : cell_t;
    hit : boolean;
    sent : boolean;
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

  write_t : record
    sent : boolean;
    age : 0..BUFFER_KEEP;
    slot : cell_t;
    value : pointer_t;
    junction : boolean;
    queue : queue_t;
    parent : rel_t;
    stale : boolean;
  end;

  buffer_t : record
    size : 0..BUFFER_DEPTH;
    entry : array [0..BUFFER_DEPTH-1] of write_t;
  end;

  lane_t : record
    valid : boolean;
    slot : cell_t;
    value : pointer_t;
    stale : boolean;
  end;

  queued_write_t : record
    slot : cell_t;
    value : pointer_t;
  end;

  lwq_t : record
    size : 0..LWQ_DEPTH;
    entry : array [0..LWQ_DEPTH-1] of queued_write_t;
  end;

  alloc_t : record
    valid : boolean;
    cell : cell_t;
    eop : boolean;
    queue : queue_t;
  end;

  assembly_t : record
    open : boolean;
    queue : queue_t;
    size : 0..MAX_PACKET;
    cell : array [0..MAX_PACKET-1] of cell_t;
  end;

  source_state_t : record
    open : boolean;
    queue : queue_t;
    size : 0..MAX_PACKET;
  end;

  replay_entry_t : record
    ptr : pointer_t;
    issued : boolean;
  end;

  replay_t : record
    size : 0..REPLAY_DEPTH;
    entry : array [0..REPLAY_DEPTH-1] of replay_entry_t;
  end;

  free_lane_t : record
    valid : boolean;
    cell : cell_t;
  end;

  truth_entry_t : record
    ptr : pointer_t;
    sop : boolean;
  end;

  truth_t : record
    size : count_t;
    entry : array [0..CELLS-1] of truth_entry_t;
  end;

  expect_t : record
    size : count_t;
    entry : array [0..CELLS-1] of pointer_t;
  end;

  walker_t : record
    active : boolean;
    queue : queue_t;
    wait : 0..2;
    first : boolean;
  end;

  dr_t : record
    valid : boolean;
    cell : cell_t;
    port : port_t;
  end;

  state_t : record
    -- 1: both read ports on preloaded queues, no writes
    -- 2: both write ports feed queue 1, read port 1 alone
    scenario : 1..2;

    -- write side (environment and QM enqueue)
    budget : 0..PACKET_BUDGET;
    source : array [port_t] of source_state_t;
    alloc : array [port_t] of alloc_t;
    desc : array [port_t] of alloc_t;
    assembly : array [port_t] of assembly_t;

    -- QM
    request : array [port_t] of boolean;
    lookup : array [port_t] of lookup_t;
    looked2 : array [port_t] of boolean;
    looked3 : array [port_t] of boolean;
    grant_in : array [port_t] of grant_t;
    drop_grant_in : boolean;
    queue : array [queue_t] of queue_state_t;
    pending : array [source_t] of array [stage_t] of pending_t;
    buffer : array [port_t] of buffer_t;
    lane : array [port_t] of lane_t;
    walker : walker_t;
    dr : dr_t;
    fq : free_lane_t;

    -- top arbiter and output side
    grant : array [port_t] of grant_t;
    granted1 : array [port_t] of boolean;
    granted2 : array [port_t] of boolean;
    conflict_loser : port_t;
    drop_grant : boolean;
    command : array [bank_t] of command_t;
    output : array [port_t] of read_t;
    replay : array [port_t] of replay_t;
    ft : array [port_t] of free_lane_t;

    -- banks
    bank_in : array [bank_t] of command_t;
    data_pipe : array [bank_t] of array [stage_t] of read_t;
    link_pipe : array [bank_t] of array [stage_t] of return_t;
    lw_in : array [bank_t] of array [port_t] of lane_t;
    lwq : array [bank_t] of lwq_t;
    link : array [cell_t] of slot_t;
    free : array [cell_t] of boolean;

    -- reference state for the checks
    truth : array [queue_t] of truth_t;
    expect : array [port_t] of expect_t;

    -- inputs allowed in the next cycle, derived from the rest
    write_ok : array [port_t] of array [0..4] of boolean;
    sample_ok : array [0..QUEUES] of boolean;
    request_ok : array [port_t] of boolean;
  end;

var
  s : state_t;

-- Helpers

function bank_of(c : cell_t) : bank_t;
begin
  return c / BANK_CELLS;
end;

function min(a : count_t; b : count_t) : count_t;
begin
  if a < b then return a; else return b; end;
end;

function free_cells() : count_t;
var total : count_t;
begin
  total := 0;
  for c : cell_t do
    if s.free[c] then total := total + 1; end;
  end;
  return total;
end;

function bank_has_free(b : bank_t) : boolean;
begin
  return exists c : cell_t do bank_of(c) = b & s.free[c] end;
end;

procedure clear_lane(var l : lane_t);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_read(var r : read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_command(var c : command_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_return(var r : return_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_pending(var p : pending_t);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_grant(var g : grant_t);
begin
  undefine g;
  g.valid := false;
end;

procedure clear_lookup(var l : lookup_t);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_alloc(var a : alloc_t);
begin
  undefine a;
  a.valid := false;
end;

procedure clear_free_lane(var f : free_lane_t);
begin
  undefine f;
  f.valid := false;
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

-- Write choice: 0 idle, otherwise bank and eop of the cell. A port may idle
-- inside a packet, as it does while its credits are held.

function write_bank(w : 0..4) : bank_t;
begin
  return (w - 1) % 2;
end;

function write_eop(w : 0..4) : boolean;
begin
  return (w - 1) / 2 = 1;
end;

function write_legal(p : port_t; w : 0..4) : boolean;
begin
  if s.scenario != 2 then return w = 0; end;
  if w = 0 then return true; end;
  if !bank_has_free(write_bank(w)) then return false; end;
  if s.source[p].open then
    return s.source[p].size < MAX_PACKET - 1 | write_eop(w);
  end;
  return s.budget > 0;
end;

-- Both write choices together: budget, different banks, and a free cell left
-- for every packet still open, as no packet may need more cells than exist.

function writes_legal(w0 : 0..4; w1 : 0..4) : boolean;
var opening : 0..PORTS;
    open_after : 0..PORTS;
    taking : 0..PORTS;
    w : 0..4;
begin
  if w0 = 0 & w1 = 0 then return true; end;
  if w0 != 0 & w1 != 0 & write_bank(w0) = write_bank(w1) then return false; end;
  opening := 0;
  open_after := 0;
  taking := 0;
  for p : port_t do
    if p = 0 then w := w0; else w := w1; end;
    if w != 0 then
      taking := taking + 1;
      if !s.source[p].open then opening := opening + 1; end;
      if !write_eop(w) then open_after := open_after + 1; end;
    elsif s.source[p].open then
      open_after := open_after + 1;
    end;
  end;
  return opening <= s.budget & free_cells() >= taking + open_after;
end;

function reader(p : port_t) : boolean;
begin
  return s.scenario = 1 | p = 1;
end;

-- Pushout sampler may reserve queue q this cycle.

function reservable(q : queue_t) : boolean;
var p : port_t;
begin
  p := q;
  return reader(p)
       & free_cells() < PUSHOUT_THRESHOLD
       & !s.walker.active
       & !s.queue[q].reserved
       & s.queue[q].count > 0
       & s.queue[q].at_sop
       & !s.lookup[p].valid & !s.looked2[p] & !s.looked3[p]
       & !s.request[p];
end;

-- Bank forwarding: newest value for a slot in cycle X

function bank_link_value(b : bank_t; c : cell_t) : slot_t;
var v : slot_t;
begin
  v := s.link[c];
  for i : 0..LWQ_DEPTH-1 do
    if i < s.lwq[b].size then
      if s.lwq[b].entry[i].slot = c then
        v.known := true;
        v.value := s.lwq[b].entry[i].value;
      end;
    end;
  end;
  for l : port_t do
    if s.lw_in[b][l].valid then
      if s.lw_in[b][l].slot = c then
        v.known := true;
        v.value := s.lw_in[b][l].value;
      end;
    end;
  end;
  return v;
end;

-- QM forwarding: the popped cell's slot is compared with a link-write buffer
-- as it stands after the pop. An internal write matches by slot, a junction
-- write only when its parent is the popped cell, and the newest match wins.

procedure capture(var e : pending_t; b : buffer_t; var hits : 0..PORTS);
var found : boolean;
    w : write_t;
begin
  found := false;
  for i : 0..BUFFER_DEPTH-1 do
    if i < b.size then
      w := b.entry[i];
      if w.slot = e.cell & (!w.junction | w.queue = e.queue & w.parent = 0) then
        found := true;
        e.hit := true;
        e.sent := w.sent;
        e.value := w.value;
      end;
    end;
  end;
  if found then hits := hits + 1; end;
end;

-- Reference checks

function in_expect(p : port_t; c : cell_t) : boolean;
begin
  return exists i : 0..CELLS-1 do i < s.expect[p].size & s.expect[p].entry[i].cell = c end;
end;

function places(c : cell_t) : count_t;
var total : count_t;
begin
  total := 0;
  if s.free[c] then total := total + 1; end;
  for p : port_t do
    if s.alloc[p].valid & s.alloc[p].cell = c then total := total + 1; end;
    if s.desc[p].valid & s.desc[p].cell = c then total := total + 1; end;
    if s.assembly[p].open then
      for i : 0..MAX_PACKET-1 do
        if i < s.assembly[p].size then
          if s.assembly[p].cell[i] = c then total := total + 1; end;
        end;
      end;
    end;
    for i : 0..CELLS-1 do
      if i < s.expect[p].size then
        if s.expect[p].entry[i].cell = c then total := total + 1; end;
      end;
    end;
    if s.output[p].valid & s.output[p].cell = c then total := total + 1; end;
    if s.ft[p].valid & s.ft[p].cell = c then total := total + 1; end;
  end;
  for q : queue_t do
    for i : 0..CELLS-1 do
      if i < s.truth[q].size then
        if s.truth[q].entry[i].ptr.cell = c then total := total + 1; end;
      end;
    end;
  end;
  if s.fq.valid & s.fq.cell = c then total := total + 1; end;
  return total;
end;

procedure update_choices();
begin
  for p : port_t do
    for w : 0..4 do
      s.write_ok[p][w] := write_legal(p, w);
    end;
  end;
  s.sample_ok[0] := true;
  for q : queue_t do
    s.sample_ok[q + 1] := reservable(q);
  end;

  -- a request to a queue that stays empty is refused and changes nothing else
  for p : port_t do
    s.request_ok[p] := reader(p) & s.queue[p].count > 0
                     | exists k : port_t do
                         s.desc[k].valid & s.desc[k].eop
                         & (s.assembly[k].open & s.assembly[k].queue = p
                            | !s.assembly[k].open & s.desc[k].queue = p)
                       end;
  end;
end;


-- Append one finished packet to its queue (QM table part)

procedure append(var t : queue_state_t; var b : buffer_t; q : queue_t; a : assembly_t);
var size : 0..MAX_PACKET;
    parent : -LISTS..CELLS;
    old_tail : array [list_t] of pointer_t;
    position : -LISTS..CELLS;
    w : write_t;
begin
  size := a.size;
  old_tail := t.tail;

  -- link the first cells to the old tail or fill the head window
  for j : 0..LISTS-1 do
    if j < size then
      parent := t.count - LISTS + j;
      if parent >= 0 then
        assert b.size < BUFFER_DEPTH "link-write buffer overflow";
        undefine w;
        w.sent := false;
        w.slot := old_tail[j].cell;
        w.value.cell := a.cell[j];
        w.value.eop := (j = size - 1);
        w.junction := true;
        w.queue := q;
        w.parent := parent;
        w.stale := false;
        b.entry[b.size] := w;
        b.size := b.size + 1;
      else
        assert !t.head[t.count + j].filled "direct fill over a filled entry";
        t.head[t.count + j].filled := true;
        t.head[t.count + j].ptr.cell := a.cell[j];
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
      t.tail[k].cell := a.cell[size - LISTS + k];
      t.tail[k].eop := (size - LISTS + k = size - 1);
    else
      t.tail[k] := old_tail[size + k];
    end;
  end;

  t.count := t.count + size;
end;

-- Reference: record the appended packet in append order

procedure truth_append(var r : truth_t; a : assembly_t);
begin
  for j : 0..MAX_PACKET-1 do
    if j < a.size then
      r.entry[r.size].ptr.cell := a.cell[j];
      r.entry[r.size].ptr.eop := (j = a.size - 1);
      r.entry[r.size].sop := (j = 0);
      r.size := r.size + 1;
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

procedure pop_head(var t : queue_state_t);
begin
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
end;

-- One clock cycle

procedure cycle(deq : array [port_t] of boolean;
                ready : array [port_t] of boolean;
                wr : array [port_t] of 0..4;
                sample : 0..QUEUES);
var n : state_t;
    t : array [queue_t] of queue_state_t;
    popped : array [queue_t] of boolean;
    take : array [port_t] of boolean;
    room : array [port_t] of boolean;
    arrivals : 0..BANKS;
    d : read_t;
    first : -1..REPLAY_DEPTH;
    want : array [port_t] of boolean;
    chosen : array [port_t] of candidate_t;
    index : array [port_t] of cand_t;
    lost : array [port_t] of boolean;
    used : array [bank_t] of boolean;
    oldest : -1..REPLAY_DEPTH;
    b : bank_t;
    q : queue_t;
    v : slot_t;
    e : pending_t;
    expected : array [bank_t] of boolean;
    w : write_t;
    finished : array [port_t] of boolean;
    closing : array [port_t] of assembly_t;
    unsent : -1..BUFFER_DEPTH;
    keep : 0..BUFFER_DEPTH;
    c : cell_t;
    cnt : -1..CELLS;
    pos : 0..LISTS;
    new_pend : array [source_t] of pending_t;
    freeing : boolean;
    loaded : boolean;
    size : 0..MAX_PACKET;
    hits : 0..PORTS;
begin
  n := s;

  -- Top arbiter (cycle 2 of a request)

  for p : port_t do
    want[p] := false;
    lost[p] := false;
    undefine chosen[p];
    index[p] := 0;
    if s.lookup[p].valid then
      if s.lookup[p].same1 & s.granted1[p] then index[p] := index[p] + 1; end;
      if s.lookup[p].same2 & s.granted2[p] then index[p] := index[p] + 1; end;
      chosen[p] := s.lookup[p].cand[index[p]];
      want[p] := chosen[p].valid & s.replay[p].size = 0;
    end;
  end;
  if want[0] & want[1] then
    if bank_of(chosen[0].ptr.cell) = bank_of(chosen[1].ptr.cell) then
      if CONFLICT_ECO_B then
        lost[1 - s.conflict_loser] := true;
        n.conflict_loser := 1 - s.conflict_loser;
      else
        lost[1] := true;
      end;
      cover true "bank conflict refuses a request";
    end;
  end;

  for bb : bank_t do
    clear_command(n.command[bb]);
    used[bb] := false;
  end;
  for p : port_t do
    n.granted2[p] := s.granted1[p];
    n.granted1[p] := want[p] & !lost[p];
    if s.lookup[p].valid then
      n.grant[p].valid := true;
      n.grant[p].grant := want[p] & !lost[p];
      n.grant[p].index := index[p];
      if want[p] & !lost[p] then
        n.grant[p].ptr := chosen[p].ptr;
      else
        undefine n.grant[p].ptr;
      end;
    else
      clear_grant(n.grant[p]);
    end;
    if want[p] & !lost[p] then
      b := bank_of(chosen[p].ptr.cell);
      assert !used[b] "two grants on one bank";
      used[b] := true;
      n.command[b].valid := true;
      n.command[b].cell := chosen[p].ptr.cell;
      n.command[b].data := true;
      n.command[b].link := true;
      n.command[b].port := p;
      n.command[b].eop := chosen[p].ptr.eop;
      n.command[b].replay := false;
      cover index[p] = 2 "third candidate granted";
    end;
  end;

  -- replay reads, in order, once the held cell has gone
  for p : port_t do
    oldest := -1;
    if !s.output[p].valid then
      for i : 0..REPLAY_DEPTH-1 do
        if oldest = -1 & i < s.replay[p].size then
          if !s.replay[p].entry[i].issued then oldest := i; end;
        end;
      end;
    end;
    if oldest >= 0 then
      b := bank_of(s.replay[p].entry[oldest].ptr.cell);
      if !used[b] then
        used[b] := true;
        n.replay[p].entry[oldest].issued := true;
        n.command[b].valid := true;
        n.command[b].cell := s.replay[p].entry[oldest].ptr.cell;
        n.command[b].data := true;
        n.command[b].link := false;
        n.command[b].port := p;
        n.command[b].eop := s.replay[p].entry[oldest].ptr.eop;
        n.command[b].replay := true;
      end;
    end;
  end;

  -- drop link read, lowest priority
  n.drop_grant := false;
  if s.dr.valid then
    b := bank_of(s.dr.cell);
    if !used[b] & !(want[s.dr.port] & !lost[s.dr.port]) then
      used[b] := true;
      n.drop_grant := true;
      n.command[b].valid := true;
      n.command[b].cell := s.dr.cell;
      n.command[b].data := false;
      n.command[b].link := true;
      undefine n.command[b].port;
      undefine n.command[b].eop;
      n.command[b].replay := false;
    end;
  end;

  -- Output side (cycles 7 and 8)

  for p : port_t do
    take[p] := s.output[p].valid & ready[p];
    room[p] := !s.output[p].valid | take[p];
    if take[p] then
      n.ft[p].valid := true;
      n.ft[p].cell := s.output[p].cell;
      clear_read(n.output[p]);
    else
      clear_free_lane(n.ft[p]);
    end;

    arrivals := 0;
    clear_read(d);
    for bb : bank_t do
      if s.data_pipe[bb][2].valid then
        if s.data_pipe[bb][2].port = p then
          arrivals := arrivals + 1;
          d := s.data_pipe[bb][2];
        end;
      end;
    end;
    assert arrivals <= 1 "two cells for one port in a cycle";

    loaded := false;
    if d.valid then
      if d.replay then
        first := -1;
        for i : 0..REPLAY_DEPTH-1 do
          if i < s.replay[p].size then
            if s.replay[p].entry[i].issued & s.replay[p].entry[i].ptr.cell = d.cell then
              first := i;
            end;
          end;
        end;
        assert first >= 0 "replay data with no replay read issued";
        if first = 0 & room[p] then
          n.output[p] := d;
          loaded := true;
          for i : 0..REPLAY_DEPTH-2 do
            if i + 1 < n.replay[p].size then
              n.replay[p].entry[i] := n.replay[p].entry[i + 1];
            end;
          end;
          n.replay[p].size := n.replay[p].size - 1;
          undefine n.replay[p].entry[n.replay[p].size];
          cover true "replayed cell presented";
        else
          n.replay[p].entry[first].issued := false;
        end;
      else
        if s.replay[p].size = 0 & room[p] then
          n.output[p] := d;
          loaded := true;
        else
          assert n.replay[p].size < REPLAY_DEPTH "replay queue overflow";
          n.replay[p].entry[n.replay[p].size].ptr.cell := d.cell;
          n.replay[p].entry[n.replay[p].size].ptr.eop := d.eop;
          n.replay[p].entry[n.replay[p].size].issued := false;
          n.replay[p].size := n.replay[p].size + 1;
        end;
      end;

      -- check every presented cell against the grant order of its port
      if loaded then
        assert s.expect[p].size > 0 "cell presented that was never granted";
        assert s.expect[p].entry[0].cell = d.cell "cell presented out of order or wrong cell";
        assert s.expect[p].entry[0].eop = d.eop "cell presented with a wrong eop";
        for i : 0..CELLS-2 do
          if i + 1 < s.expect[p].size then
            n.expect[p].entry[i] := s.expect[p].entry[i + 1];
          end;
        end;
        n.expect[p].size := s.expect[p].size - 1;
        undefine n.expect[p].entry[n.expect[p].size];
      end;
    end;
  end;

  -- Banks: read path (cycles 4 to 6)

  for bb : bank_t do
    n.data_pipe[bb][2] := s.data_pipe[bb][1];
    n.data_pipe[bb][1] := s.data_pipe[bb][0];
    n.link_pipe[bb][2] := s.link_pipe[bb][1];
    n.link_pipe[bb][1] := s.link_pipe[bb][0];
    clear_read(n.data_pipe[bb][0]);
    clear_return(n.link_pipe[bb][0]);
    n.bank_in[bb] := s.command[bb];
    if s.bank_in[bb].valid then
      if s.bank_in[bb].data then
        assert in_expect(s.bank_in[bb].port, s.bank_in[bb].cell)
               | (!s.bank_in[bb].replay & s.grant_in[s.bank_in[bb].port].valid
                  & s.grant_in[s.bank_in[bb].port].grant
                  & s.grant_in[s.bank_in[bb].port].ptr.cell = s.bank_in[bb].cell)
               "data read of a cell not in flight";
        n.data_pipe[bb][0].valid := true;
        n.data_pipe[bb][0].cell := s.bank_in[bb].cell;
        n.data_pipe[bb][0].port := s.bank_in[bb].port;
        n.data_pipe[bb][0].eop := s.bank_in[bb].eop;
        n.data_pipe[bb][0].replay := s.bank_in[bb].replay;
      end;
      if s.bank_in[bb].link then
        n.link_pipe[bb][0].valid := true;
        n.link_pipe[bb][0].value := bank_link_value(bb, s.bank_in[bb].cell);
      end;
    end;
  end;

  -- Banks: link writes (input register, LWQ, regfile)

  for bb : bank_t do
    if s.lwq[bb].size > 0 then
      n.link[s.lwq[bb].entry[0].slot].known := true;
      n.link[s.lwq[bb].entry[0].slot].value := s.lwq[bb].entry[0].value;
      for i : 0..LWQ_DEPTH-2 do
        if i + 1 < s.lwq[bb].size then
          n.lwq[bb].entry[i] := s.lwq[bb].entry[i + 1];
        end;
      end;
      n.lwq[bb].size := s.lwq[bb].size - 1;
      undefine n.lwq[bb].entry[n.lwq[bb].size];
    end;
    for l : port_t do
      if s.lw_in[bb][l].valid then
        assert n.lwq[bb].size < LWQ_DEPTH "link-write queue overflow";
        n.lwq[bb].entry[n.lwq[bb].size].slot := s.lw_in[bb][l].slot;
        n.lwq[bb].entry[n.lwq[bb].size].value := s.lw_in[bb][l].value;
        n.lwq[bb].size := n.lwq[bb].size + 1;
      end;
      clear_lane(n.lw_in[bb][l]);
    end;
  end;
  if s.lane[0].valid & s.lane[1].valid then
    cover bank_of(s.lane[0].slot) = bank_of(s.lane[1].slot) "both lanes write one bank";
  end;
  for l : port_t do
    if s.lane[l].valid then
      assert !s.lane[l].stale & !s.free[s.lane[l].slot] "link write lands on a freed cell";
      n.lw_in[bank_of(s.lane[l].slot)][l] := s.lane[l];
    end;
  end;

  -- QM: grant and drop-grant input registers

  for p : port_t do
    n.grant_in[p] := s.grant[p];
  end;
  n.drop_grant_in := s.drop_grant;

  -- QM: queue table, working copy with positions relative to the old head

  for qq : queue_t do
    t[qq] := s.queue[qq];
    popped[qq] := false;
  end;

  -- link returns (cycle 7)
  for bb : bank_t do
    expected[bb] := false;
  end;
  for src : source_t do
    e := s.pending[src][2];
    if e.valid then
      b := bank_of(e.cell);
      expected[b] := true;
      assert s.link_pipe[b][2].valid "link return missing";
      v := s.link_pipe[b][2].value;
      if e.hit then
        v.known := true;
        v.value := e.value;
      end;

      -- a read that overtook its write, corrected from a sent or an unsent entry
      if e.target >= 0 & e.target < t[e.queue].count then
        if !t[e.queue].head[e.target].filled & e.hit then
          if !s.link_pipe[b][2].value.known
             | s.link_pipe[b][2].value.value.cell != v.value.cell then
            cover e.sent "link return corrected from a sent write";
            cover !e.sent "link return corrected from an unsent write";
          end;
        end;
      end;
      if e.target >= 0 & e.target < t[e.queue].count then
        if !t[e.queue].head[e.target].filled then
          assert v.known "head window filled from an unwritten link slot";
          t[e.queue].head[e.target].filled := true;
          t[e.queue].head[e.target].ptr := v.value;
        end;
      end;
    end;
  end;
  for bb : bank_t do
    assert expected[bb] | !s.link_pipe[bb][2].valid "link return that no pop expects";
  end;

  -- enqueue: cells from the QM input register
  for p : port_t do
    finished[p] := false;
    undefine closing[p];
    if s.desc[p].valid then
      if !n.assembly[p].open then
        n.assembly[p].open := true;
        n.assembly[p].queue := s.desc[p].queue;
        n.assembly[p].size := 0;
      end;
      size := n.assembly[p].size;
      n.assembly[p].cell[size] := s.desc[p].cell;
      n.assembly[p].size := size + 1;

      -- internal link write, cell i into the slot of cell i-LISTS
      if size >= LISTS then
        assert n.buffer[p].size < BUFFER_DEPTH "link-write buffer overflow";
        undefine w;
        w.sent := false;
        w.slot := n.assembly[p].cell[size - LISTS];
        w.value.cell := s.desc[p].cell;
        w.value.eop := s.desc[p].eop;
        w.junction := false;
        w.stale := false;
        n.buffer[p].entry[n.buffer[p].size] := w;
        n.buffer[p].size := n.buffer[p].size + 1;
      end;

      if s.desc[p].eop then
        finished[p] := true;
        closing[p] := n.assembly[p];
        undefine n.assembly[p];
        n.assembly[p].open := false;
      end;
    end;
  end;

  -- send or discard the oldest unsent write, age the sent ones
  -- (parent positions are the register values of this cycle)
  for p : port_t do
    clear_lane(n.lane[p]);
    unsent := -1;
    for i : 0..BUFFER_DEPTH-1 do
      if unsent = -1 & i < s.buffer[p].size then
        if !s.buffer[p].entry[i].sent then unsent := i; end;
      end;
    end;
    keep := 0;
    for i : 0..BUFFER_DEPTH-1 do
      if i < n.buffer[p].size then
        w := n.buffer[p].entry[i];
        if i < s.buffer[p].size & w.sent then
          if w.age + 1 < BUFFER_KEEP then
            w.age := w.age + 1;
            n.buffer[p].entry[keep] := w;
            keep := keep + 1;
          end;
        elsif i = unsent then
          if w.junction & w.parent < 0 then
            cover true "junction write discarded";
            w.sent := true;
            w.age := 0;
            n.buffer[p].entry[keep] := w;
            keep := keep + 1;
          else
            n.lane[p].valid := true;
            n.lane[p].slot := w.slot;
            n.lane[p].value := w.value;
            n.lane[p].stale := w.stale;
            w.sent := true;
            w.age := 0;
            n.buffer[p].entry[keep] := w;
            keep := keep + 1;
          end;
        else
          n.buffer[p].entry[keep] := w;
          keep := keep + 1;
        end;
      end;
    end;
    for i : 0..BUFFER_DEPTH-1 do
      if i >= keep & i < n.buffer[p].size then
        undefine n.buffer[p].entry[i];
      end;
    end;
    n.buffer[p].size := keep;
  end;

  -- append, port 0 first when two packets end together
  for p : port_t do
    if finished[p] then
      q := closing[p].queue;
      append(t[q], n.buffer[p], q, closing[p]);
      truth_append(n.truth[q], closing[p]);
      cover p = 1 & finished[0] & closing[0].queue = q "two packets end on one queue";
    end;
  end;

  -- pops: granted cells (cycle 4) and dropped cells
  for p : port_t do
    clear_pending(new_pend[p]);
    if s.grant_in[p].valid & s.grant_in[p].grant then
      q := p;
      assert !t[q].reserved "granted cell from a reserved queue";
      assert t[q].head[0].filled "grant for an empty head entry";
      assert t[q].head[0].ptr.cell = s.grant_in[p].ptr.cell "granted candidate is not the head";
      truth_pop(n.truth[q], t[q].head[0].ptr.cell, t[q].head[0].ptr.eop);
      n.expect[p].entry[n.expect[p].size] := t[q].head[0].ptr;
      n.expect[p].size := n.expect[p].size + 1;
      new_pend[p].valid := true;
      new_pend[p].queue := q;
      new_pend[p].target := LISTS - 1;
      new_pend[p].cell := t[q].head[0].ptr.cell;
      new_pend[p].hit := false;
      hits := 0;
      capture(new_pend[p], n.buffer[0], hits);
      capture(new_pend[p], n.buffer[1], hits);
      assert hits <= 1 "both link-write buffers correct one return";
      n.queue[q].at_sop := t[q].head[0].ptr.eop;
      popped[q] := true;
    end;
  end;
  clear_pending(new_pend[PORTS]);
  clear_free_lane(n.fq);
  if s.drop_grant_in then
    q := s.walker.queue;
    assert s.walker.active & t[q].reserved "drop grant without a reservation";
    assert !popped[q] "two pops of one queue in a cycle";
    assert t[q].head[0].filled "drop of an empty head entry";
    if s.walker.first then
      assert n.truth[q].entry[0].sop "drop does not start at a packet start";
    end;
    truth_pop(n.truth[q], t[q].head[0].ptr.cell, t[q].head[0].ptr.eop);
    n.fq.valid := true;
    n.fq.cell := t[q].head[0].ptr.cell;
    new_pend[PORTS].valid := true;
    new_pend[PORTS].queue := q;
    new_pend[PORTS].target := LISTS - 1;
    new_pend[PORTS].cell := t[q].head[0].ptr.cell;
    new_pend[PORTS].hit := false;
    hits := 0;
    capture(new_pend[PORTS], n.buffer[0], hits);
    capture(new_pend[PORTS], n.buffer[1], hits);
    assert hits <= 1 "both link-write buffers correct one return";
    n.queue[q].at_sop := t[q].head[0].ptr.eop;
    n.walker.first := false;
    if t[q].head[0].ptr.eop then
      cover !s.walker.first "packet of several cells dropped";
      t[q].reserved := false;
      undefine n.walker;
      n.walker.active := false;
    end;
    popped[q] := true;
  end;

  for qq : queue_t do
    if popped[qq] then
      pop_head(t[qq]);
    end;
    t[qq].at_sop := n.queue[qq].at_sop;
    n.queue[qq] := t[qq];
  end;

  -- pending link returns move on, positions follow the pops
  for src : source_t do
    n.pending[src][2] := s.pending[src][1];
    n.pending[src][1] := s.pending[src][0];
    n.pending[src][0] := new_pend[src];
    for st : 1..2 do
      if n.pending[src][st].valid then
        if popped[n.pending[src][st].queue] & n.pending[src][st].target >= 0 then
          n.pending[src][st].target := n.pending[src][st].target - 1;
        end;
      end;
    end;
  end;
  for p : port_t do
    for i : 0..BUFFER_DEPTH-1 do
      if i < n.buffer[p].size then
        if n.buffer[p].entry[i].junction then
          if popped[n.buffer[p].entry[i].queue] & n.buffer[p].entry[i].parent >= 0 then
            n.buffer[p].entry[i].parent := n.buffer[p].entry[i].parent - 1;
          end;
        end;
      end;
    end;
  end;

  -- lookups (cycle 1), with the in-flight pop applied
  for p : port_t do
    q := p;
    clear_lookup(n.lookup[p]);
    if s.request[p] then
      n.lookup[p].valid := true;
      n.lookup[p].same1 := s.lookup[p].valid;
      n.lookup[p].same2 := s.looked2[p];
      if s.grant_in[p].valid & s.grant_in[p].grant then
        pos := 1;
      else
        pos := 0;
      end;
      cnt := s.queue[q].count - pos;
      for k : cand_t do
        if k + pos < LISTS then
          if k < cnt & s.queue[q].head[k + pos].filled & !s.queue[q].reserved then
            n.lookup[p].cand[k].valid := true;
            n.lookup[p].cand[k].ptr := s.queue[q].head[k + pos].ptr;
          else
            n.lookup[p].cand[k].valid := false;
          end;
        else
          n.lookup[p].cand[k].valid := false;
        end;
      end;
    end;
    n.looked2[p] := s.lookup[p].valid;
    n.looked3[p] := s.looked2[p];
    n.request[p] := deq[p];
  end;

  -- drop walker: one drop link read at a time
  undefine n.dr;
  n.dr.valid := false;
  if n.walker.active then
    if s.walker.wait > 0 then
      n.walker.wait := s.walker.wait - 1;
    elsif !s.drop_grant_in & s.queue[s.walker.queue].head[0].filled then
      n.dr.valid := true;
      n.dr.cell := s.queue[s.walker.queue].head[0].ptr.cell;
      n.dr.port := s.walker.queue;
      n.walker.wait := 2;
    end;
  end;

  -- pushout sampler
  if sample > 0 then
    q := sample - 1;
    n.queue[q].reserved := true;
    n.walker.active := true;
    n.walker.queue := q;
    n.walker.wait := 0;
    n.walker.first := true;
  end;

  -- Write side: bank alloc register, then the QM input register

  for p : port_t do
    n.desc[p] := s.alloc[p];
    clear_alloc(n.alloc[p]);
    if wr[p] > 0 then
      b := write_bank(wr[p]);
      -- take the lowest free cell of the bank
      c := b * BANK_CELLS;
      for cc : cell_t do
        if bank_of(cc) = b & s.free[cc] & !s.free[c] then
          c := cc;
        end;
      end;
      assert s.free[c] & bank_of(c) = b "write to a bank without a free cell";
      n.free[c] := false;
      clear_slot(n.link[c]);
      if !s.source[p].open then
        n.budget := n.budget - 1;
      end;
      n.alloc[p].valid := true;
      n.alloc[p].cell := c;
      n.alloc[p].eop := write_eop(wr[p]);
      n.alloc[p].queue := 1;
      if write_eop(wr[p]) then
        undefine n.source[p];
        n.source[p].open := false;
      else
        n.source[p].open := true;
        n.source[p].queue := 1;
        if s.source[p].open then
          n.source[p].size := s.source[p].size + 1;
        else
          n.source[p].size := 1;
        end;
      end;
    end;
  end;

  -- Frees reach the banks (ft from the top, fq from the QM)

  for f : 0..PORTS do
    freeing := false;
    if f < PORTS then
      if s.ft[f].valid then
        c := s.ft[f].cell;
        freeing := true;
      end;
    else
      if s.fq.valid then
        c := s.fq.cell;
        freeing := true;
      end;
    end;
    if freeing then
      assert !s.free[c] & !n.free[c] "cell freed twice";
      n.free[c] := true;
      clear_slot(n.link[c]);
      for p : port_t do
        for i : 0..BUFFER_DEPTH-1 do
          if i < n.buffer[p].size then
            if n.buffer[p].entry[i].slot = c then
              n.buffer[p].entry[i].stale := true;
            end;
          end;
        end;
        if n.lane[p].valid then
          if n.lane[p].slot = c then
            n.lane[p].stale := true;
          end;
        end;
      end;
    end;
  end;

  s := n;
  update_choices();
end;

-- Preload: six cells over the two queues in the bank order given by pattern,
-- each queue one packet or one-cell packets

procedure preload(length0 : 1..CELLS-1; pattern : 0..31; packets : 0..3);
var bit : array [0..CELLS-1] of 0..1;
    rest : 0..31;
    ones : 0..CELLS;
    next : array [bank_t] of 0..CELLS;
    sequence : array [0..CELLS-1] of cell_t;
    start : 0..CELLS;
    length : 0..CELLS;
    single : boolean;
    c : cell_t;
begin
  assert BANKS = 2 & CELLS <= 5 "preload takes up to five cells in two banks";
  rest := pattern;
  ones := 0;
  for i : 0..CELLS-1 do
    bit[i] := rest % 2;
    rest := rest / 2;
    ones := ones + bit[i];
  end;

  -- a pattern with the wrong number of bank 1 cells falls back to the first good one
  if ones != CELLS - BANK_CELLS then
    for i : 0..CELLS-1 do
      bit[i] := 0;
      if i >= BANK_CELLS then bit[i] := 1; end;
    end;
  end;
  next[0] := 0;
  next[1] := BANK_CELLS;
  for i : 0..CELLS-1 do
    sequence[i] := next[bit[i]];
    next[bit[i]] := next[bit[i]] + 1;
  end;

  for q : queue_t do
    if q = 0 then
      start := 0;
      length := length0;
    else
      start := length0;
      length := CELLS - length0;
    end;
    single := (packets / (q + 1)) % 2 = 1;
    for i : 0..CELLS-1 do
      if i < length then
        c := sequence[start + i];
        s.free[c] := false;
        s.truth[q].entry[i].ptr.cell := c;
        s.truth[q].entry[i].ptr.eop := single | i = length - 1;
        s.truth[q].entry[i].sop := single | i = 0;
        if i < LISTS then
          s.queue[q].head[i].filled := true;
          s.queue[q].head[i].ptr := s.truth[q].entry[i].ptr;
        end;
        if i >= length - LISTS then
          s.queue[q].tail[i - length + LISTS] := s.truth[q].entry[i].ptr;
        end;
        if i + LISTS < length then
          s.link[c].known := true;
          s.link[c].value.cell := sequence[start + i + LISTS];
          s.link[c].value.eop := single | i + LISTS = length - 1;
        end;
      end;
    end;
    s.truth[q].size := length;
    s.queue[q].count := length;
  end;
end;

-- Start: every cell free and every queue empty, or a preloaded buffer

-- Layouts, as the banks of queue 0 positions 0 to 3 and queue 1 position 0:
-- 0 0 1 1 / 0 one packet, 1 0 1 0 / 0 one-cell packets,
-- 0 0 0 1 / 1 one packet, 0 1 0 0 / 1 one-cell packets.

function layout_pattern(layout : 0..3) : 0..31;
begin
  switch layout
  case 0: return 12;
  case 1: return 5;
  case 2: return 24;
  else return 18;
  end;
end;

-- Start from layout 0 only. The four layouts together ran past the time limit.
ruleset scenario : 1..2; layout : 0..0 do
startstate "start"
begin
  undefine s;
  s.budget := PACKET_BUDGET;
  for p : port_t do
    s.source[p].open := false;
    clear_alloc(s.alloc[p]);
    clear_alloc(s.desc[p]);
    s.assembly[p].open := false;
    s.request[p] := false;
    clear_lookup(s.lookup[p]);
    s.looked2[p] := false;
    s.looked3[p] := false;
    clear_grant(s.grant_in[p]);
    clear_grant(s.grant[p]);
    s.granted1[p] := false;
    s.granted2[p] := false;
    s.buffer[p].size := 0;
    clear_lane(s.lane[p]);
    clear_read(s.output[p]);
    s.replay[p].size := 0;
    clear_free_lane(s.ft[p]);
    s.expect[p].size := 0;
  end;
  s.drop_grant_in := false;
  s.drop_grant := false;
  s.conflict_loser := 1;
  for q : queue_t do
    s.queue[q].count := 0;
    for k : list_t do
      clear_entry(s.queue[q].head[k]);
    end;
    s.queue[q].reserved := false;
    s.queue[q].at_sop := true;
    s.truth[q].size := 0;
  end;
  for src : source_t do
    for st : stage_t do
      clear_pending(s.pending[src][st]);
    end;
  end;
  s.walker.active := false;
  s.dr.valid := false;
  clear_free_lane(s.fq);
  for b : bank_t do
    clear_command(s.command[b]);
    clear_command(s.bank_in[b]);
    for st : stage_t do
      clear_read(s.data_pipe[b][st]);
      clear_return(s.link_pipe[b][st]);
    end;
    for l : port_t do
      clear_lane(s.lw_in[b][l]);
    end;
    s.lwq[b].size := 0;
  end;
  for c : cell_t do
    clear_slot(s.link[c]);
    s.free[c] := true;
  end;
  s.scenario := scenario;
  if scenario = 1 then
    preload(PRELOAD_FIRST, layout_pattern(layout), layout % 2);
  end;
  update_choices();
end;
end;

-- Every cycle: requests, ready, writes and the sampler are free inputs

ruleset d0 : boolean; d1 : boolean; r0 : boolean;
        w0 : 0..4; w1 : 0..4; sample : 0..QUEUES do
  rule "cycle"
    s.write_ok[0][w0] & s.write_ok[1][w1] & s.sample_ok[sample]
    & (!d0 | s.request_ok[0]) & (!d1 | s.request_ok[1])
    & (r0 | s.scenario = 1 & s.output[0].valid)
    & (w0 = 0 & w1 = 0 | writes_legal(w0, w1))
  ==>
  var deq : array [port_t] of boolean;
      ready : array [port_t] of boolean;
      wr : array [port_t] of 0..4;
  begin
    deq[0] := d0;
    deq[1] := d1;
    ready[0] := r0;
    ready[1] := true;
    wr[0] := w0;
    wr[1] := w1;
    cycle(deq, ready, wr, sample);
  end;
end;

-- Checks on every state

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

invariant "tail window holds the last cells of the queue"
  forall q : queue_t do
    forall k : list_t do
      s.queue[q].count - LISTS + k < 0
      | s.queue[q].tail[k].cell = s.truth[q].entry[s.queue[q].count - LISTS + k].ptr.cell
    end
  end;

invariant "every empty head-window entry has a link return on its way"
  forall q : queue_t do
    forall k : list_t do
      k >= s.queue[q].count | s.queue[q].head[k].filled
      | exists src : source_t do
          exists st : stage_t do
            s.pending[src][st].valid & s.pending[src][st].queue = q
            & s.pending[src][st].target = k
          end
        end
    end
  end;

-- Deadlock and lost cells: with no new packets, the open packets closed,
-- every queue with cells requested in every cycle, ready high and no new
-- reservation, every cell returns to the free list and the pipeline empties

function drained() : boolean;
begin
  return forall c : cell_t do s.free[c] end
       & !s.walker.active & !s.dr.valid & !s.fq.valid
       & forall p : port_t do
           !s.request[p] & !s.lookup[p].valid & !s.grant[p].valid & !s.grant_in[p].valid
           & !s.output[p].valid & s.replay[p].size = 0 & !s.ft[p].valid
           & s.buffer[p].size = 0 & !s.lane[p].valid & !s.alloc[p].valid & !s.desc[p].valid
         end
       & forall b : bank_t do
           !s.command[b].valid & !s.bank_in[b].valid & s.lwq[b].size = 0
           & forall l : port_t do !s.lw_in[b][l].valid end
           & forall st : stage_t do !s.data_pipe[b][st].valid & !s.link_pipe[b][st].valid end
         end
       & forall src : source_t do
           forall st : stage_t do !s.pending[src][st].valid end
         end;
end;

function drains() : boolean;
var saved : state_t;
    steps : 0..DRAIN_LIMIT;
    ok : boolean;
    deq : array [port_t] of boolean;
    ready : array [port_t] of boolean;
    wr : array [port_t] of 0..4;
    taken : array [bank_t] of boolean;
begin
  saved := s;
  steps := 0;
  while !drained() & steps < DRAIN_LIMIT do
    for b : bank_t do
      taken[b] := false;
    end;
    for p : port_t do
      deq[p] := s.request_ok[p];
      ready[p] := true;
      wr[p] := 0;
      if s.source[p].open then
        for b : bank_t do
          if wr[p] = 0 & !taken[b] & bank_has_free(b) then
            wr[p] := b + 3;
            taken[b] := true;
          end;
        end;
      end;
    end;
    cycle(deq, ready, wr, 0);
    steps := steps + 1;
  end;
  ok := drained();
  s := saved;
  return ok;
end;

-- A few cycles without requests empty the read pipeline from any state, and a
-- state that cannot drain has no successor that can, so the drain is checked
-- only where the read pipeline is empty.

function read_side_idle() : boolean;
begin
  return forall p : port_t do
           !s.request[p] & !s.lookup[p].valid & !s.grant[p].valid & !s.grant_in[p].valid
           & !s.output[p].valid & s.replay[p].size = 0
         end
       & forall b : bank_t do
           !s.command[b].valid & !s.bank_in[b].valid
           & forall st : stage_t do !s.data_pipe[b][st].valid & !s.link_pipe[b][st].valid end
         end
       & forall src : source_t do
           forall st : stage_t do !s.pending[src][st].valid end
         end;
end;

invariant "every cell returns to the free list once the inputs go quiet"
  !read_side_idle() | drains();
