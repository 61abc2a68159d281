-- sizes
const
  FUNCTIONS: 2;
  QUEUES: 3;
  TABLE: 2;
  RING: 4;
  QUOTA: 2;
  OWED: 2;
  QUANTUM: 2;
  ROUNDS: 2*QUOTA+1;
  BUDGET: 2;

-- fault switches, all false in the checked model
const
  FAULT_NO_STATE_FORWARD: false;
  FAULT_NO_TABLE_FORWARD: false;
  FAULT_PICK_IGNORES_ROOM: false;
  FAULT_ISSUE_CHECKS_EMPTY_ONLY: false;
  FAULT_QUOTA_IGNORES_OWED: false;
  FAULT_OWED_ONLY_ON_WIN: false;

type
  Vf: 0..FUNCTIONS-1;
  Queue: 0..QUEUES-1;
  Entry: 0..TABLE-1;
  Index: 0..RING-1;
  Credit: 0..RING-1;
  Outstanding: 0..QUOTA;
  Owed: 0..OWED;
  Deficit: -2*QUOTA..QUANTUM;
  Rounds: 0..ROUNDS;
  Wait: 0..ROUNDS+1;
  Units: 1..2;
  Budget: 0..BUDGET;
  RequestKind: enum {HEAD, TAIL, CREDIT, QUEUE_ERROR, DISABLE};
  ReturnKind: enum {COUNT_RETURN, OWED_RETURN};
  Event: enum {NONE, RING_TAIL, RETURN_CREDIT, CHARGE, CHARGE_FAILED, DISABLE_QUEUE, COMPLETE};

  Row: record
    head: Index;
    tail: Index;
    credit: Credit;
    enable: boolean;
    in_error: boolean;
  end;

  WordB: record
    deficit: Deficit;
    rounds: Rounds;
  end;

var
  update_cycle: boolean;

  -- function state A (outstanding) and B (deficit, rounds since the last replenish)
  state_a: array [Vf] of Outstanding;
  state_b: array [Vf] of WordB;

  -- arbiter flops
  at_quota: array [Vf] of boolean;
  wait: array [Vf] of Wait;
  owed: array [Vf] of Owed;
  last_winner: Vf;
  queue_pointer: 0..1;
  pending: array [Queue] of boolean;
  room: array [Queue] of boolean;

  -- main stream, read in the grant cycle
  main: record
    valid: boolean;
    vf: Vf;
    a: Outstanding;
    b: WordB;
  end;

  -- side streams, read in the update cycle
  side_a: record
    valid: boolean;
    vf: Vf;
    kind: ReturnKind;
    a: Outstanding;
  end;
  side_b: record
    valid: boolean;
    vf: Vf;
    refresh: boolean;
    units: Units;
    b: WordB;
  end;

  -- refresh of state B, requested at round advances for each function in turn
  refresh: record
    valid: boolean;
    vf: Vf;
  end;
  refresh_next: Vf;

  -- inputs of the side streams
  charge: record
    valid: boolean;
    vf: Vf;
    units: Units;
    failed: boolean;
  end;
  completion_return: record
    valid: boolean;
    vf: Vf;
  end;

  -- issue head request
  issue: record
    valid: boolean;
    vf: Vf;
    queue: Queue;
  end;

  -- submission context bank: macro, in-flight table, merge stage, requests
  context: array [Queue] of Row;
  table: array [Entry] of record
    valid: boolean;
    queue: Queue;
    reading: boolean;
    row: Row;
  end;
  merge: record
    valid: boolean;
    kind: RequestKind;
    queue: Queue;
    entry: Entry;
    hit: boolean;
    data: Row;
    value: Index;
    vf: Vf;
  end;
  tail_request: record
    valid: boolean;
    queue: Queue;
    value: Index;
  end;
  credit_request: record
    valid: boolean;
    queue: Queue;
  end;
  error_request: record
    valid: boolean;
    queue: Queue;
  end;
  disable_request: record
    valid: boolean;
    queue: Queue;
  end;

  -- environment: host, lanes, FC engine
  rung: array [Queue] of Budget;
  fetched: array [Queue] of Outstanding;
  charged: array [Queue] of Outstanding;
  cq_used: array [Queue] of Credit;
  errors_left: 0..1;

  -- ghost state for the checks
  row_ghost: array [Queue] of Row;
  b_ghost: array [Vf] of WordB;

-- settings

function owner(q: Queue): Vf;
begin
  if q < 2 then return 0; else return 1; endif;
end;

function quota_of(v: Vf): Outstanding;
begin
  if v = 0 then return 1; else return 2; endif;
end;

function budget_of(q: Queue): Budget;
begin
  if q = 2 then return 2; else return 1; endif;
end;

function quantum_of(v: Vf): 1..QUANTUM;
begin
  if v = 0 then return 2; else return 1; endif;
end;

function charge_of(v: Vf): Units;
begin
  if v = 0 then return 1; else return 2; endif;
end;

function initial_credit(q: Queue): Credit;
begin
  return 1;
end;

-- arithmetic

function replenish(v: Vf; b: WordB): Deficit;
var d: -2*QUOTA..QUANTUM*(ROUNDS+1);
begin
  d := b.deficit + quantum_of(v) * b.rounds;
  if d > quantum_of(v) then return quantum_of(v); else return d; endif;
end;

function needed(v: Vf; d: Deficit): Wait;
begin
  if d > 0 then return 0; else return (quantum_of(v) - d) / quantum_of(v); endif;
end;

function rounds_to_wait(v: Vf; b: WordB): Wait;
begin
  return needed(v, replenish(v, b));
end;

function row_pending(r: Row): boolean;
begin
  return r.enable & !r.in_error & r.head != r.tail;
end;

function fetchable(r: Row): boolean;
begin
  return row_pending(r) & (r.credit > 0 | FAULT_ISSUE_CHECKS_EMPTY_ONLY);
end;

function apply(r: Row; kind: RequestKind; value: Index): Row;
var n: Row;
begin
  n := r;
  switch kind
  case HEAD:
    if fetchable(r) then
      assert r.credit > 0 "queue fetched without completion credit";
      n.head := (r.head + 1) % RING;
      n.credit := r.credit - 1;
    endif;
  case TAIL:
    n.tail := value;
  case CREDIT:
    assert r.credit + 1 < RING "credit above the completion queue's capacity";
    n.credit := r.credit + 1;
  case DISABLE:
    n.enable := false;
  case QUEUE_ERROR:
    n.enable := false;
    n.in_error := true;
    assert r.credit + 1 < RING "credit above the completion queue's capacity";
    n.credit := r.credit + 1;
  endswitch;
  return n;
end;

-- eligibility

function queue_ready(q: Queue): boolean;
begin
  return pending[q] & (room[q] | FAULT_PICK_IGNORES_ROOM);
end;

function summary(v: Vf): boolean;
begin
  return exists q: Queue do owner(q) = v & queue_ready(q) endexists;
end;

function quota_open(v: Vf): boolean;
begin
  if FAULT_QUOTA_IGNORES_OWED then
    return !at_quota[v];
  else
    return !at_quota[v] | owed[v] > 0;
  endif;
end;

-- bank request selection: head, then error, disable, credit and tail

function table_hit(q: Queue): boolean;
begin
  return !FAULT_NO_TABLE_FORWARD
       & exists e: Entry do table[e].valid & !table[e].reading & table[e].queue = q endexists;
end;

function table_reading(q: Queue): boolean;
begin
  return !FAULT_NO_TABLE_FORWARD
       & exists e: Entry do table[e].valid & table[e].reading & table[e].queue = q endexists;
end;

function table_free(): boolean;
begin
  return exists e: Entry do !table[e].valid endexists;
end;

function can_select(q: Queue): boolean;
begin
  return !table_reading(q) & (table_hit(q) | table_free());
end;

function selected_kind(): RequestKind;
begin
  if issue.valid & can_select(issue.queue) then return HEAD;
  elsif error_request.valid & can_select(error_request.queue) then return QUEUE_ERROR;
  elsif disable_request.valid & can_select(disable_request.queue) then return DISABLE;
  elsif credit_request.valid & can_select(credit_request.queue) then return CREDIT;
  else return TAIL;
  endif;
end;

function any_selected(): boolean;
begin
  return (issue.valid & can_select(issue.queue))
       | (error_request.valid & can_select(error_request.queue))
       | (disable_request.valid & can_select(disable_request.queue))
       | (credit_request.valid & can_select(credit_request.queue))
       | (tail_request.valid & can_select(tail_request.queue));
end;

-- live exchanges of a function, for the outstanding count

function live(v: Vf): 0..8;
var n: 0..8;
begin
  n := 0;
  if issue.valid then
    if issue.vf = v then n := n + 1; endif;
  endif;
  if merge.valid then
    if merge.kind = HEAD & merge.vf = v then n := n + 1; endif;
  endif;
  for q: Queue do
    if owner(q) = v then n := n + fetched[q] + charged[q]; endif;
  endfor;
  if charge.valid then
    if charge.failed & charge.vf = v then n := n + 1; endif;
  endif;
  if completion_return.valid then
    if completion_return.vf = v then n := n + 1; endif;
  endif;
  if side_a.valid then
    if side_a.kind = COUNT_RETURN & side_a.vf = v then n := n + 1; endif;
  endif;
  return n;
end;

function credit_held(q: Queue): 0..16;
var n: 0..16;
begin
  n := row_ghost[q].credit + fetched[q] + charged[q] + cq_used[q];
  if credit_request.valid then
    if credit_request.queue = q then n := n + 1; endif;
  endif;
  if error_request.valid then
    if error_request.queue = q then n := n + 1; endif;
  endif;
  if merge.valid then
    if merge.queue = q & (merge.kind = CREDIT | merge.kind = QUEUE_ERROR) then n := n + 1; endif;
  endif;
  return n;
end;

function row_current(q: Queue): boolean;
var r: Row;
begin
  r := context[q];
  for e: Entry do
    if table[e].valid then
      if table[e].queue = q & !table[e].reading then r := table[e].row; endif;
    endif;
  endfor;
  return r = row_ghost[q];
end;

function drained(): boolean;
begin
  return !main.valid & !side_a.valid & !side_b.valid
       & !charge.valid & !completion_return.valid
       & !issue.valid & !merge.valid
       & !tail_request.valid & !credit_request.valid
       & !error_request.valid & !disable_request.valid
       & (forall e: Entry do !table[e].valid endforall)
       & (forall v: Vf do state_a[v] = 0 & owed[v] = 0 endforall)
       & (forall q: Queue do
            rung[q] = budget_of(q)
            & fetched[q] = 0 & charged[q] = 0 & cq_used[q] = 0
            & (row_ghost[q].head = row_ghost[q].tail | !row_ghost[q].enable)
          endforall);
end;

-- the cycle

procedure clock(event: Event; q_event: Queue);
var
  merging: boolean;
  merge_kind: RequestKind;
  merge_queue: Queue;
  merge_entry: Entry;
  merge_row: Row;
  merged: Row;
  fetch: boolean;
  void_vf: Vf;
  void_issue: boolean;
  selected: boolean;
  select_kind: RequestKind;
  select_queue: Queue;
  select_entry: Entry;
  select_hit: boolean;
  port_busy: boolean;
  issue_taken: boolean;
  winner_found: boolean;
  winner: Vf;
  advance: boolean;
  eligible: array [Vf] of boolean;
  new_count: 0..QUOTA+1;
  replenished: Deficit;
  new_deficit: Deficit;
  applied: Owed;
  pick_found: boolean;
  pick: Queue;
  v: Vf;
  drain_found: boolean;
  drain_vf: Vf;
  take_charge_return: boolean;
  state_a_before: array [Vf] of Outstanding;
  state_b_before: array [Vf] of WordB;
begin
  state_a_before := state_a;
  state_b_before := state_b;

  -- bank merge stage
  merging := merge.valid;
  void_issue := false;
  fetch := false;
  if merging then
    merge_kind := merge.kind;
    merge_queue := merge.queue;
    merge_entry := merge.entry;
    if merge.hit then
      merge_row := table[merge_entry].row;
    else
      merge_row := merge.data;
    endif;
    merged := apply(merge_row, merge_kind, merge.value);
    assert merged = apply(row_ghost[merge_queue], merge_kind, merge.value) "context update lost";
    row_ghost[merge_queue] := merged;
    if merge_kind = HEAD then
      if fetchable(merge_row) then
        fetch := true;
      else
        void_issue := true;
        void_vf := merge.vf;
      endif;
    endif;
  endif;

  -- bank request selection and port
  selected := any_selected();
  port_busy := false;
  issue_taken := false;
  if selected then
    select_kind := selected_kind();
    switch select_kind
    case HEAD: select_queue := issue.queue;
    case QUEUE_ERROR: select_queue := error_request.queue;
    case DISABLE: select_queue := disable_request.queue;
    case CREDIT: select_queue := credit_request.queue;
    case TAIL: select_queue := tail_request.queue;
    endswitch;
    select_hit := table_hit(select_queue);
    if select_hit then
      for e: Entry do
        if table[e].valid then
          if !table[e].reading & table[e].queue = select_queue then select_entry := e; endif;
        endif;
      endfor;
    else
      for e: Entry do
        if !table[e].valid then select_entry := e; endif;
      endfor;
      port_busy := true;
    endif;
    issue_taken := select_kind = HEAD;
  endif;

  -- arbiter, grant cycle
  winner_found := false;
  advance := false;
  if !update_cycle then
    for w: Vf do
      eligible[w] := summary(w) & quota_open(w) & wait[w] = 0 & (!issue.valid | issue_taken);
    endfor;
    if eligible[(last_winner + 1) % FUNCTIONS] then
      winner_found := true;
      winner := (last_winner + 1) % FUNCTIONS;
    elsif eligible[last_winner] then
      winner_found := true;
      winner := last_winner;
    endif;
    if !winner_found then
      advance := exists w: Vf do summary(w) & quota_open(w) & wait[w] > 0 endexists;
    endif;
  endif;

  -- side stream writes, grant cycle
  if !update_cycle & side_a.valid then
    v := side_a.vf;
    assert side_a.a > 0 "outstanding count below zero";
    state_a[v] := side_a.a - 1;
    at_quota[v] := side_a.a - 1 >= quota_of(v);
    if side_a.kind = OWED_RETURN then
      owed[v] := owed[v] - 1;
    endif;
    undefine side_a;
    side_a.valid := false;
  endif;
  if !update_cycle & side_b.valid then
    v := side_b.vf;
    if side_b.refresh then
      state_b[v].deficit := replenish(v, side_b.b);
      state_b[v].rounds := 0;
      b_ghost[v].deficit := replenish(v, b_ghost[v]);
      b_ghost[v].rounds := 0;
    else
      new_deficit := replenish(v, side_b.b) - side_b.units;
      state_b[v].deficit := new_deficit;
      state_b[v].rounds := 0;
      b_ghost[v].deficit := replenish(v, b_ghost[v]) - side_b.units;
      b_ghost[v].rounds := 0;
      wait[v] := needed(v, new_deficit);
    endif;
    undefine side_b;
    side_b.valid := false;
  endif;

  -- main read in the grant cycle, side writes of this cycle forwarded
  if winner_found then
    main.valid := true;
    main.vf := winner;
    if FAULT_NO_STATE_FORWARD then
      main.a := state_a_before[winner];
      main.b := state_b_before[winner];
    else
      main.a := state_a[winner];
      main.b := state_b[winner];
    endif;
    last_winner := winner;
  endif;

  -- round advance
  if advance then
    for w: Vf do
      if state_b[w].rounds < ROUNDS then state_b[w].rounds := state_b[w].rounds + 1; endif;
      if b_ghost[w].rounds < ROUNDS then b_ghost[w].rounds := b_ghost[w].rounds + 1; endif;
      if wait[w] > 0 then wait[w] := wait[w] - 1; endif;
    endfor;
    if !refresh.valid then
      refresh.valid := true;
      refresh.vf := refresh_next;
      refresh_next := (refresh_next + 1) % FUNCTIONS;
    endif;
  endif;

  -- arbiter, update cycle
  if update_cycle & main.valid then
    v := main.vf;
    applied := owed[v];
    replenished := replenish(v, main.b);
    pick_found := false;
    if replenished > 0 then
      if v = 0 then
        if queue_ready(1 - queue_pointer) then
          pick_found := true;
          pick := 1 - queue_pointer;
        elsif queue_ready(queue_pointer) then
          pick_found := true;
          pick := queue_pointer;
        endif;
      else
        if queue_ready(2) then
          pick_found := true;
          pick := 2;
        endif;
      endif;
    endif;
    if pick_found then
      new_count := main.a + 1 - applied;
      assert !issue.valid | issue_taken "grant while issue is full";
      issue.valid := true;
      issue.vf := v;
      issue.queue := pick;
      if v = 0 then queue_pointer := pick; endif;
    else
      new_count := main.a - applied;
    endif;
    assert new_count <= quota_of(v) "outstanding count above the quota";
    state_a[v] := new_count;
    at_quota[v] := new_count >= quota_of(v);
    owed[v] := owed[v] - applied;
    state_b[v].deficit := replenished;
    state_b[v].rounds := 0;
    b_ghost[v].deficit := replenish(v, b_ghost[v]);
    b_ghost[v].rounds := 0;
    wait[v] := needed(v, replenished);
  endif;

  -- side stream reads in the update cycle, main write forwarded
  if update_cycle then
    take_charge_return := charge.valid & charge.failed & !refresh.valid;
    drain_found := false;
    -- an owed return goes into a free slot, never for the function in the update
    -- stage, because that function's own write applies its owed returns this cycle
    if !take_charge_return & !completion_return.valid & !FAULT_OWED_ONLY_ON_WIN then
      for w: Vf do
        if owed[w] > 0 & !(main.valid & main.vf = w) then
          drain_found := true;
          drain_vf := w;
        endif;
      endfor;
    endif;
    if take_charge_return then
      side_a.valid := true;
      side_a.vf := charge.vf;
      side_a.kind := COUNT_RETURN;
    elsif completion_return.valid then
      side_a.valid := true;
      side_a.vf := completion_return.vf;
      side_a.kind := COUNT_RETURN;
      undefine completion_return;
      completion_return.valid := false;
    elsif drain_found then
      side_a.valid := true;
      side_a.vf := drain_vf;
      side_a.kind := OWED_RETURN;
    endif;
    if side_a.valid then
      if FAULT_NO_STATE_FORWARD then
        side_a.a := state_a_before[side_a.vf];
      else
        side_a.a := state_a[side_a.vf];
      endif;
    endif;
    -- a refresh takes the slot ahead of a charge, which waits for the next frame
    if refresh.valid then
      side_b.valid := true;
      side_b.vf := refresh.vf;
      side_b.refresh := true;
      undefine side_b.units;
      if FAULT_NO_STATE_FORWARD then
        side_b.b := state_b_before[refresh.vf];
      else
        side_b.b := state_b[refresh.vf];
      endif;
      undefine refresh;
      refresh.valid := false;
    elsif charge.valid then
      side_b.valid := true;
      side_b.vf := charge.vf;
      side_b.refresh := false;
      side_b.units := charge.units;
      if FAULT_NO_STATE_FORWARD then
        side_b.b := state_b_before[charge.vf];
      else
        side_b.b := state_b[charge.vf];
      endif;
      undefine charge;
      charge.valid := false;
    endif;
  endif;
  if update_cycle & main.valid then
    undefine main;
    main.valid := false;
  endif;

  -- bank merge write, selection and write-back
  if merging then
    table[merge_entry].row := merged;
    table[merge_entry].reading := false;
    pending[merge_queue] := row_pending(merged);
    room[merge_queue] := merged.credit > 0;
    undefine merge;
    merge.valid := false;
  endif;
  if selected then
    merge.valid := true;
    merge.kind := select_kind;
    merge.queue := select_queue;
    merge.entry := select_entry;
    merge.hit := select_hit;
    if select_hit then
      undefine merge.data;
    else
      merge.data := context[select_queue];
      table[select_entry].valid := true;
      table[select_entry].queue := select_queue;
      table[select_entry].reading := true;
      undefine table[select_entry].row;
    endif;
    switch select_kind
    case HEAD:
      merge.vf := issue.vf;
      undefine issue;
      issue.valid := false;
    case QUEUE_ERROR:
      undefine error_request;
      error_request.valid := false;
    case DISABLE:
      undefine disable_request;
      disable_request.valid := false;
    case CREDIT:
      undefine credit_request;
      credit_request.valid := false;
    case TAIL:
      merge.value := tail_request.value;
      undefine tail_request;
      tail_request.valid := false;
    endswitch;
  endif;
  if !port_busy then
    for e: Entry do
      if table[e].valid & !table[e].reading
         & !(selected & select_hit & select_entry = e) then
        if !port_busy then
          context[table[e].queue] := table[e].row;
          undefine table[e];
          table[e].valid := false;
          port_busy := true;
        endif;
      endif;
    endfor;
  endif;

  -- issue result
  if fetch then
    fetched[merge_queue] := fetched[merge_queue] + 1;
  endif;
  if void_issue then
    assert owed[void_vf] < OWED "owed return lost";
    owed[void_vf] := owed[void_vf] + 1;
  endif;

  -- environment
  switch event
  case NONE:
  case RING_TAIL:
    rung[q_event] := rung[q_event] + 1;
    tail_request.valid := true;
    tail_request.queue := q_event;
    tail_request.value := rung[q_event] % RING;
  case RETURN_CREDIT:
    cq_used[q_event] := cq_used[q_event] - 1;
    credit_request.valid := true;
    credit_request.queue := q_event;
  case CHARGE:
    fetched[q_event] := fetched[q_event] - 1;
    charged[q_event] := charged[q_event] + 1;
    charge.valid := true;
    charge.vf := owner(q_event);
    charge.units := charge_of(owner(q_event));
    charge.failed := false;
  case CHARGE_FAILED:
    fetched[q_event] := fetched[q_event] - 1;
    errors_left := 0;
    charge.valid := true;
    charge.vf := owner(q_event);
    charge.units := 1;
    charge.failed := true;
    error_request.valid := true;
    error_request.queue := q_event;
  case DISABLE_QUEUE:
    errors_left := 0;
    disable_request.valid := true;
    disable_request.queue := q_event;
  case COMPLETE:
    charged[q_event] := charged[q_event] - 1;
    cq_used[q_event] := cq_used[q_event] + 1;
    completion_return.valid := true;
    completion_return.vf := owner(q_event);
  endswitch;

  update_cycle := !update_cycle;
end;

function event_allowed(event: Event; q: Queue): boolean;
begin
  switch event
  case NONE:
    return q = 0;
  case RING_TAIL:
    return !tail_request.valid & rung[q] < budget_of(q)
         & (rung[q] + 1) % RING != row_ghost[q].head;
  case RETURN_CREDIT:
    return !credit_request.valid & cq_used[q] > 0;
  case CHARGE:
    return !charge.valid & fetched[q] > 0;
  case CHARGE_FAILED:
    return !charge.valid & !error_request.valid & fetched[q] > 0 & errors_left > 0;
  case DISABLE_QUEUE:
    return errors_left > 0;
  case COMPLETE:
    return !completion_return.valid & charged[q] > 0;
  endswitch;
end;

startstate "reset"
begin
  update_cycle := false;
  for v: Vf do
    state_a[v] := 0;
    state_b[v].deficit := quantum_of(v);
    state_b[v].rounds := 0;
    b_ghost[v] := state_b[v];
    at_quota[v] := false;
    wait[v] := 0;
    owed[v] := 0;
  endfor;
  last_winner := FUNCTIONS - 1;
  queue_pointer := 1;
  for q: Queue do
    context[q].head := 0;
    context[q].tail := 0;
    context[q].credit := initial_credit(q);
    context[q].enable := true;
    context[q].in_error := false;
    row_ghost[q] := context[q];
    pending[q] := false;
    room[q] := true;
    rung[q] := 0;
    fetched[q] := 0;
    charged[q] := 0;
    cq_used[q] := 0;
  endfor;
  undefine main;
  main.valid := false;
  undefine side_a;
  side_a.valid := false;
  undefine side_b;
  side_b.valid := false;
  undefine refresh;
  refresh.valid := false;
  refresh_next := 0;
  undefine charge;
  charge.valid := false;
  undefine completion_return;
  completion_return.valid := false;
  undefine issue;
  issue.valid := false;
  undefine table;
  for e: Entry do
    table[e].valid := false;
  endfor;
  undefine merge;
  merge.valid := false;
  undefine tail_request;
  tail_request.valid := false;
  undefine credit_request;
  credit_request.valid := false;
  undefine error_request;
  error_request.valid := false;
  undefine disable_request;
  disable_request.valid := false;
  errors_left := 1;
end;

ruleset event: Event; q: Queue do
  rule "clock"
    event_allowed(event, q)
  ==>
  begin
    clock(event, q);
  end;
endruleset;

-- checks

invariant "outstanding count matches grants less returns"
  forall v: Vf do
    state_a[v] - owed[v] = live(v)
  endforall;

invariant "deficit word matches its updates"
  forall v: Vf do
    state_b[v] = b_ghost[v]
  endforall;

invariant "rounds-to-wait matches the deficit"
  forall v: Vf do
    (side_b.valid & side_b.vf = v) | (main.valid & main.vf = v)
    | wait[v] = rounds_to_wait(v, state_b[v])
  endforall;

invariant "at-quota flop matches the outstanding count"
  forall v: Vf do
    (side_a.valid & side_a.vf = v) | (main.valid & main.vf = v)
    | at_quota[v] = (state_a[v] >= quota_of(v))
  endforall;

invariant "context row matches its updates"
  forall q: Queue do
    (merge.valid & merge.queue = q) | row_current(q)
  endforall;

invariant "pending and room bits match the row"
  forall q: Queue do
    (merge.valid & merge.queue = q)
    | (pending[q] = row_pending(row_ghost[q]) & room[q] = (row_ghost[q].credit > 0))
  endforall;

invariant "completion credit conserved"
  forall q: Queue do
    credit_held(q) = initial_credit(q)
  endforall;

invariant "a function refused at its quota has a return coming"
  forall v: Vf do
    (summary(v) & !quota_open(v)) -> live(v) > 0
  endforall;

liveness "every queue drains"
  drained();
