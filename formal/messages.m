-- sizes
const
  FUNCTIONS: 2;
  LANES: 2;
  XIDS: 2;
  ARIDS: 2;
  RING: 4;
  ENTRIES: 2;
  QUOTA: 2;
  OWED: 2;
  GRANT_DEPTH: 2;

-- fault switches, all false in the checked model
const
  FAULT_PICK_IGNORES_ROOM: false;
  FAULT_ISSUE_CHECKS_EMPTY_ONLY: false;
  FAULT_IDLE_IGNORES_XIDS: false;
  FAULT_READY_DROPS_MID_PAIR: false;
  FAULT_QUOTA_IGNORES_OWED: false;
  FAULT_OWED_ONLY_ON_WIN: false;
  FAULT_SLOT_TAKEN_BY_POST: false;
  FAULT_MODERATION_BEFORE_B: false;

type
  Vf: 0..FUNCTIONS-1;
  Lane: scalarset(LANES);
  Xid: scalarset(XIDS);
  Arid: scalarset(ARIDS);
  Index: 0..RING-1;
  Sequence: 0..ENTRIES-1;
  Count: 0..ENTRIES;
  Credit: 0..RING-1;
  Outstanding: 0..QUOTA;
  Owed: 0..OWED;
  DoorbellKind: enum {SQ_TAIL, CQ_HEAD};
  SlotState: enum {FREE, WAIT_DATA, READY, FAILED};
  PostState: enum {IDLE, STAGED, TAIL_READ, WRITING};
  CqSlotState: enum {EMPTY, TAKEN, WRITTEN};

  SqContext: record
    head: Index;
    tail: Index;
    enable: boolean;
    in_error: boolean;
    credit: Credit;
  end;

  CqContext: record
    head: Index;
    tail: Index;
    enable: boolean;
    in_error: boolean;
  end;

  TrackerRecord: record
    valid: boolean;
    vf: Vf;
    sequence: Sequence;
    lane: Lane;
  end;

  LaneSlot: record
    state: SlotState;
    vf: Vf;
    sequence: Sequence;
  end;

  XidWord: record
    allocated: boolean;
    vf: Vf;
    lane: Lane;
    sequence: Sequence;
  end;

  Exchange: record
    open: boolean;
    vf: Vf;
    sequence: Sequence;
  end;

  Completion: record
    valid: boolean;
    xid: Xid;
    vf: Vf;
    sequence: Sequence;
  end;

  Post: record
    state: PostState;
    vf: Vf;
    slot: Index;
    sequence: Sequence;
  end;

  CqSlot: record
    state: CqSlotState;
    sequence: Sequence;
  end;

var
  -- host and doorbell sender
  rung: array [Vf] of Count;
  host_head: array [Vf] of Index;
  head_rung: array [Vf] of Index;
  sender: record
    busy: boolean;
    next_offset: boolean;
    kind: DoorbellKind;
    vf: Vf;
    value: Index;
  end;

  -- doorbell unit
  doorbell: record
    have_offset: boolean;
    kind: DoorbellKind;
    vf: Vf;
  end;

  -- contexts, and the host memory behind them
  sq: array [Vf] of SqContext;
  ring: array [Vf] of array [Index] of Sequence;
  cq: array [Vf] of CqContext;
  cq_memory: array [Vf] of array [Index] of CqSlot;

  -- arbiter and issue
  outstanding: array [Vf] of Outstanding;
  owed: array [Vf] of Owed;
  returns: array [Vf] of Outstanding;
  grants: record
    count: 0..GRANT_DEPTH;
    vf: array [0..GRANT_DEPTH-1] of Vf;
  end;
  tracker: array [Arid] of TrackerRecord;
  queue_error: array [Vf] of boolean;

  -- lanes and delivery
  slot: array [Lane] of LaneSlot;
  order: record
    count: 0..LANES;
    lane: array [0..LANES-1] of Lane;
  end;

  -- exchange IDs, FC engine, completions
  xid: array [Xid] of XidWord;
  exchange: array [Xid] of Exchange;
  completion: Completion;
  post: array [Lane] of Post;

  -- entries counted by moderation whose write response is still out
  unwritten: array [Vf] of 0..LANES;

  -- control
  quiesce: boolean;
  resets_left: 0..1;
  errors_left: 0..1;
  bad_xid: boolean;

  -- ghost state for the checks
  fetched: array [Vf] of Count;
  expected: array [Vf] of Count;
  posted: array [Vf] of array [Sequence] of boolean;
  initial_credit: array [Vf] of Credit;

-- per-function settings

function entries_of(v: Vf): Count;
begin
  return 2;
end;

function sq_size(v: Vf): 2..RING;
begin
  if v = 0 then return 4; else return 2; endif;
end;

function cq_size(v: Vf): 2..RING;
begin
  if v = 0 then return 4; else return 2; endif;
end;

function quota_of(v: Vf): Outstanding;
begin
  if v = 0 then return 2; else return 1; endif;
end;

-- queue state as the arbiter and issue see it

function pending(v: Vf): boolean;
begin
  return sq[v].enable & !sq[v].in_error & sq[v].head != sq[v].tail;
end;

function room(v: Vf): boolean;
begin
  return sq[v].credit > 0;
end;

function under_quota(v: Vf): boolean;
begin
  if FAULT_QUOTA_IGNORES_OWED then
    return outstanding[v] < quota_of(v);
  else
    return outstanding[v] - owed[v] < quota_of(v);
  endif;
end;

function eligible(v: Vf): boolean;
begin
  return !quiesce
       & grants.count < GRANT_DEPTH
       & pending(v)
       & (room(v) | FAULT_PICK_IGNORES_ROOM)
       & under_quota(v);
end;

function fetchable(v: Vf): boolean;
begin
  return pending(v) & (room(v) | FAULT_ISSUE_CHECKS_EMPTY_ONLY);
end;

function db_ready(): boolean;
begin
  if FAULT_READY_DROPS_MID_PAIR then
    return !quiesce;
  else
    return !quiesce | doorbell.have_offset;
  endif;
end;

function cq_full(v: Vf): boolean;
begin
  return (cq[v].tail + 1) % cq_size(v) = cq[v].head;
end;

function live(v: Vf): 0..GRANT_DEPTH+LANES+XIDS;
var n: 0..GRANT_DEPTH+LANES+XIDS;
begin
  n := 0;
  for i: 0..GRANT_DEPTH-1 do
    if i < grants.count then
      if grants.vf[i] = v then n := n + 1; endif;
    endif;
  endfor;
  for l: Lane do
    if slot[l].state = WAIT_DATA | slot[l].state = READY then
      if slot[l].vf = v then n := n + 1; endif;
    endif;
  endfor;
  for x: Xid do
    if xid[x].allocated then
      if xid[x].vf = v then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- idle and drained

function idle(): boolean;
begin
  return quiesce
       & (!doorbell.have_offset | FAULT_READY_DROPS_MID_PAIR)
       & grants.count = 0
       & (forall r: Arid do !tracker[r].valid endforall)
       & (forall l: Lane do slot[l].state = FREE & post[l].state = IDLE endforall)
       & order.count = 0
       & (forall v: Vf do
            returns[v] = 0 & !queue_error[v]
          endforall)
       & (forall x: Xid do !xid[x].allocated | FAULT_IDLE_IGNORES_XIDS endforall);
end;

function healthy(v: Vf): boolean;
begin
  return !sq[v].in_error & !cq[v].in_error;
end;

function drained(): boolean;
begin
  return !quiesce
       & !sender.busy
       & !doorbell.have_offset
       & grants.count = 0
       & (forall r: Arid do !tracker[r].valid endforall)
       & (forall l: Lane do slot[l].state = FREE & post[l].state = IDLE endforall)
       & order.count = 0
       & (forall x: Xid do !xid[x].allocated & !exchange[x].open endforall)
       & !completion.valid
       & (forall v: Vf do
            rung[v] = entries_of(v)
            & outstanding[v] = 0 & owed[v] = 0 & returns[v] = 0
            & !queue_error[v]
            & head_rung[v] = host_head[v]
            & cq_memory[v][host_head[v]].state != WRITTEN
            & (sq[v].head = sq[v].tail | !healthy(v))
          endforall);
end;

-- helpers

procedure push_grant(v: Vf);
begin
  grants.vf[grants.count] := v;
  grants.count := grants.count + 1;
end;

procedure pop_grant();
begin
  for i: 0..GRANT_DEPTH-2 do
    if i + 1 < grants.count then
      grants.vf[i] := grants.vf[i+1];
    endif;
  endfor;
  grants.count := grants.count - 1;
  undefine grants.vf[grants.count];
end;

procedure pop_order();
begin
  for i: 0..LANES-2 do
    if i + 1 < order.count then
      order.lane[i] := order.lane[i+1];
    endif;
  endfor;
  order.count := order.count - 1;
  undefine order.lane[order.count];
end;

procedure free_slot(l: Lane);
begin
  undefine slot[l];
  slot[l].state := FREE;
end;

procedure interrupt(v: Vf);
begin
  assert unwritten[v] = 0 "interrupt sent before its entry's write response";
end;

procedure clear_block();
begin
  undefine doorbell;
  doorbell.have_offset := false;
  undefine grants;
  grants.count := 0;
  undefine order;
  order.count := 0;
  for v: Vf do
    outstanding[v] := 0;
    owed[v] := 0;
    returns[v] := 0;
    queue_error[v] := false;
    unwritten[v] := 0;
  endfor;
  for r: Arid do
    undefine tracker[r];
    tracker[r].valid := false;
  endfor;
  for l: Lane do
    free_slot(l);
    undefine post[l];
    post[l].state := IDLE;
  endfor;
  for x: Xid do
    undefine xid[x];
    xid[x].allocated := false;
  endfor;
end;

ruleset credit0: 1..2 do
startstate "reset"
begin
  undefine sender;
  sender.busy := false;
  undefine ring;
  undefine cq_memory;
  undefine completion;
  completion.valid := false;
  undefine exchange;
  for x: Xid do
    exchange[x].open := false;
  endfor;
  for v: Vf do
    rung[v] := 0;
    host_head[v] := 0;
    head_rung[v] := 0;
    sq[v].head := 0;
    sq[v].tail := 0;
    sq[v].enable := true;
    sq[v].in_error := false;
    cq[v].head := 0;
    cq[v].tail := 0;
    cq[v].enable := true;
    cq[v].in_error := false;
    for i: Index do
      cq_memory[v][i].state := EMPTY;
    endfor;
    fetched[v] := 0;
    expected[v] := 0;
    for s: Sequence do
      posted[v][s] := false;
    endfor;
  endfor;
  sq[0].credit := credit0;
  sq[1].credit := 1;
  for v: Vf do
    initial_credit[v] := sq[v].credit;
  endfor;
  clear_block();
  quiesce := false;
  resets_left := 1;
  errors_left := 1;
  bad_xid := false;
end;
endruleset;

-- host

ruleset v: Vf do
  rule "host writes an entry and rings the tail"
    rung[v] < entries_of(v)
    & !sender.busy
    & (rung[v] + 1) % sq_size(v) != sq[v].head
  ==>
  var tail: Index;
  begin
    tail := rung[v] % sq_size(v);
    assert isundefined(ring[v][tail]) "host overwrote an entry that was not fetched";
    ring[v][tail] := rung[v];
    rung[v] := rung[v] + 1;
    sender.busy := true;
    sender.next_offset := true;
    sender.kind := SQ_TAIL;
    sender.vf := v;
    sender.value := rung[v] % sq_size(v);
  end;

  rule "host consumes a completion"
    cq_memory[v][host_head[v]].state = WRITTEN
  ==>
  begin
    undefine cq_memory[v][host_head[v]];
    cq_memory[v][host_head[v]].state := EMPTY;
    host_head[v] := (host_head[v] + 1) % cq_size(v);
  end;

  rule "host rings the completion head"
    head_rung[v] != host_head[v] & !sender.busy
  ==>
  begin
    head_rung[v] := host_head[v];
    sender.busy := true;
    sender.next_offset := true;
    sender.kind := CQ_HEAD;
    sender.vf := v;
    sender.value := host_head[v];
  end;
endruleset;

-- doorbell link and unit

rule "doorbell takes a beat"
  sender.busy & db_ready()
==>
var v: Vf;
    freed: Credit;
begin
  if !doorbell.have_offset then
    assert sender.next_offset "a doorbell value beat was taken as an offset";
    doorbell.have_offset := true;
    doorbell.kind := sender.kind;
    doorbell.vf := sender.vf;
    sender.next_offset := false;
  else
    assert !sender.next_offset "a doorbell offset beat was taken as a value";
    v := doorbell.vf;
    if doorbell.kind = SQ_TAIL then
      sq[v].tail := sender.value;
    else
      freed := (sender.value + cq_size(v) - cq[v].head) % cq_size(v);
      cq[v].head := sender.value;
      assert sq[v].credit + freed < cq_size(v) "credit above the completion queue's capacity";
      sq[v].credit := sq[v].credit + freed;
    endif;
    undefine doorbell;
    doorbell.have_offset := false;
    undefine sender;
    sender.busy := false;
  endif;
end;

ruleset v: Vf do
  rule "submission context takes a read error"
    queue_error[v]
  ==>
  begin
    sq[v].enable := false;
    sq[v].in_error := true;
    assert sq[v].credit + 1 < cq_size(v) "credit above the completion queue's capacity";
    sq[v].credit := sq[v].credit + 1;
    queue_error[v] := false;
  end;
endruleset;

-- arbiter and issue

ruleset v: Vf do
  rule "arbiter grants"
    eligible(v)
  ==>
  begin
    assert outstanding[v] + 1 - owed[v] <= quota_of(v) "outstanding count above the quota";
    outstanding[v] := outstanding[v] + 1 - owed[v];
    owed[v] := 0;
    push_grant(v);
  end;

  rule "arbiter applies an owed return"
    owed[v] > 0 & !FAULT_OWED_ONLY_ON_WIN
  ==>
  begin
    outstanding[v] := outstanding[v] - 1;
    owed[v] := owed[v] - 1;
  end;

  rule "arbiter takes a return"
    returns[v] > 0
  ==>
  begin
    assert outstanding[v] > owed[v] "return without a grant";
    outstanding[v] := outstanding[v] - 1;
    returns[v] := returns[v] - 1;
  end;
endruleset;

rule "issue voids a grant"
  grants.count > 0 & !fetchable(grants.vf[0])
==>
var v: Vf;
begin
  v := grants.vf[0];
  assert owed[v] < OWED "owed return lost";
  owed[v] := owed[v] + 1;
  pop_grant();
end;

ruleset l: Lane; r: Arid do
  rule "issue fetches"
    grants.count > 0 & fetchable(grants.vf[0])
    & slot[l].state = FREE & !tracker[r].valid
  ==>
  var v: Vf;
      s: Sequence;
  begin
    v := grants.vf[0];
    assert sq[v].credit > 0 "queue fetched without completion credit";
    s := ring[v][sq[v].head];
    assert !isundefined(s) "fetched an entry that was never rung";
    assert s = fetched[v] "fetched out of queue order";
    fetched[v] := fetched[v] + 1;
    undefine ring[v][sq[v].head];
    sq[v].head := (sq[v].head + 1) % sq_size(v);
    sq[v].credit := sq[v].credit - 1;
    tracker[r].valid := true;
    tracker[r].vf := v;
    tracker[r].sequence := s;
    tracker[r].lane := l;
    slot[l].state := WAIT_DATA;
    slot[l].vf := v;
    slot[l].sequence := s;
    order.lane[order.count] := l;
    order.count := order.count + 1;
    pop_grant();
  end;
endruleset;

-- read data

ruleset r: Arid; good: boolean do
  rule "read data returns"
    tracker[r].valid & (good | errors_left > 0)
  ==>
  var l: Lane;
      v: Vf;
  begin
    l := tracker[r].lane;
    v := tracker[r].vf;
    assert slot[l].state = WAIT_DATA & slot[l].sequence = tracker[r].sequence "read data for a slot that does not wait";
    if good then
      slot[l].state := READY;
    else
      errors_left := 0;
      slot[l].state := FAILED;
      returns[v] := returns[v] + 1;
      queue_error[v] := true;
    endif;
    undefine tracker[r];
    tracker[r].valid := false;
  end;
endruleset;

-- delivery in slot order

rule "lane discards a failed entry"
  order.count > 0 & slot[order.lane[0]].state = FAILED
==>
var l: Lane;
begin
  l := order.lane[0];
  assert slot[l].sequence = expected[slot[l].vf] "entry discarded out of queue order";
  expected[slot[l].vf] := expected[slot[l].vf] + 1;
  free_slot(l);
  pop_order();
end;

ruleset x: Xid do
  rule "lane delivers an entry"
    order.count > 0 & slot[order.lane[0]].state = READY & !xid[x].allocated
  ==>
  var l: Lane;
      v: Vf;
  begin
    l := order.lane[0];
    v := slot[l].vf;
    assert !exchange[x].open "exchange ID given to two exchanges";
    assert slot[l].sequence = expected[v] "entry delivered out of queue order";
    expected[v] := expected[v] + 1;
    xid[x].allocated := true;
    xid[x].vf := v;
    xid[x].lane := l;
    xid[x].sequence := slot[l].sequence;
    exchange[x].open := true;
    exchange[x].vf := v;
    exchange[x].sequence := slot[l].sequence;
    free_slot(l);
    pop_order();
  end;

  rule "FC engine completes an exchange"
    exchange[x].open & !completion.valid
  ==>
  begin
    completion.valid := true;
    completion.xid := x;
    completion.vf := exchange[x].vf;
    completion.sequence := exchange[x].sequence;
    undefine exchange[x];
    exchange[x].open := false;
  end;
endruleset;

-- completion routing and posting

rule "completion routing takes a completion"
  completion.valid
  & (!xid[completion.xid].allocated | post[xid[completion.xid].lane].state = IDLE)
==>
var x: Xid;
    v: Vf;
    l: Lane;
begin
  x := completion.xid;
  if !xid[x].allocated then
    bad_xid := true;
  else
    assert xid[x].vf = completion.vf & xid[x].sequence = completion.sequence
      "completion matched to another exchange's command";
    v := xid[x].vf;
    l := xid[x].lane;
    returns[v] := returns[v] + 1;
    if cq[v].enable & !cq[v].in_error then
      post[l].state := STAGED;
      post[l].vf := v;
      post[l].sequence := completion.sequence;
      if !FAULT_SLOT_TAKEN_BY_POST then
        assert !cq_full(v) "completion found its queue full";
        assert cq_memory[v][cq[v].tail].state = EMPTY "completion-queue slot taken twice";
        cq_memory[v][cq[v].tail].state := TAKEN;
        cq_memory[v][cq[v].tail].sequence := completion.sequence;
        post[l].slot := cq[v].tail;
        cq[v].tail := (cq[v].tail + 1) % cq_size(v);
      endif;
    else
      assert cq[v].in_error "completion dropped by a healthy queue";
    endif;
  endif;
  undefine xid[x];
  xid[x].allocated := false;
  undefine completion;
  completion.valid := false;
end;

ruleset l: Lane do
  rule "posting reads the tail"
    post[l].state = STAGED & FAULT_SLOT_TAKEN_BY_POST
  ==>
  begin
    post[l].slot := cq[post[l].vf].tail;
    post[l].state := TAIL_READ;
  end;

  rule "posting writes the tail"
    post[l].state = TAIL_READ
  ==>
  var v: Vf;
  begin
    v := post[l].vf;
    assert cq_memory[v][post[l].slot].state = EMPTY "completion-queue slot taken twice";
    cq_memory[v][post[l].slot].state := TAKEN;
    cq_memory[v][post[l].slot].sequence := post[l].sequence;
    cq[v].tail := (post[l].slot + 1) % cq_size(v);
    post[l].state := WRITING;
  end;

  rule "posting sends AW and W"
    post[l].state = STAGED & !FAULT_SLOT_TAKEN_BY_POST
  ==>
  var v: Vf;
  begin
    v := post[l].vf;
    post[l].state := WRITING;
    if FAULT_MODERATION_BEFORE_B then
      unwritten[v] := unwritten[v] + 1;
      interrupt(v);
    endif;
  end;

  ruleset good: boolean do
    rule "write response returns"
      post[l].state = WRITING & (good | errors_left > 0)
    ==>
    var v: Vf;
        s: Sequence;
    begin
      v := post[l].vf;
      s := post[l].sequence;
      if FAULT_MODERATION_BEFORE_B then
        unwritten[v] := unwritten[v] - 1;
      endif;
      if good then
        cq_memory[v][post[l].slot].state := WRITTEN;
        assert !posted[v][s] "completion posted twice";
        posted[v][s] := true;
        if !FAULT_MODERATION_BEFORE_B then
          interrupt(v);
        endif;
      else
        errors_left := 0;
        cq[v].in_error := true;
      endif;
      undefine post[l];
      post[l].state := IDLE;
    end;
  endruleset;
endruleset;

-- quiesce and core reset

rule "software sets quiesce"
  !quiesce & resets_left > 0
==>
begin
  quiesce := true;
end;

rule "core reset after quiesce"
  idle()
==>
begin
  clear_block();
  resets_left := 0;
  for v: Vf do
    sq[v].enable := !sq[v].in_error;
    cq[v].enable := true;
  endfor;
  quiesce := false;
end;

rule "drained"
  drained()
==>
begin
end;

-- checks

invariant "outstanding count matches grants less returns"
  forall v: Vf do
    outstanding[v] - owed[v] = live(v) + returns[v]
  endforall;

invariant "no completion arrives for an unallocated exchange ID"
  !bad_xid;

invariant "drained queues delivered and posted every entry"
  drained() ->
    forall v: Vf do
      healthy(v) ->
        (expected[v] = entries_of(v)
         & sq[v].credit = initial_credit[v]
         & forall s: Sequence do s < entries_of(v) -> posted[v][s] endforall)
    endforall;

invariant "a function refused at its quota has a return coming"
  forall v: Vf do
    (pending(v) & room(v) & !under_quota(v)) -> live(v) + returns[v] > 0
  endforall;

liveness "every queue drains"
  drained();
