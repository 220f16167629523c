const
  REQUESTS: 3;
  ADDRESSES: 2;
  WAYS: 2;
  REPLAY_DEPTH: 2;
  LINK_CREDITS: 1;
  CUBE_TAGS: 2;
  VALUES: 8;
  OPCODES: 3;

type
  request_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  address_t: 0..ADDRESSES-1;
  way_t: 0..WAYS-1;
  tag_t: 0..CUBE_TAGS-1;
  slot_t: 0..REPLAY_DEPTH-1;
  age_t: 0..REPLAY_DEPTH;
  value_t: 0..VALUES-1;
  opcode_t: enum { READ, ADD, SWAP };
  members_t: array[request_t] of boolean;
  state_t: enum { FREE, OPEN, CLOSED, DISPATCHED, COMPLETED };
  decision_t: enum { ALLOCATE, MERGE, SUCCESSOR_FIRST, SUCCESSOR_MERGE, TAKEOVER, WAIT, PARK, BOUNCE };
  slot_kind_t: enum { FRESH, WAITING, PARKED };
  tag_word_t: array[way_t] of address_t;

  -- operand sram word with the requests folded into it
  word_t: record
    known: boolean;
    value: value_t;
    members: members_t;
  end;

  entry_t: record
    state: state_t;
    address: address_t;
    opcode: opcode_t;
    successor: boolean;
    successor_opcode: opcode_t;
    tag: tag_t;
  end;
  entries_t: array[way_t] of entry_t;

  slot_record_t: record
    request: request_t;
    kind: slot_kind_t;
    way: way_t;
    ready: boolean;
    flight: boolean;
    settled: boolean;
  end;

  stage_t: record
    valid: boolean;
    request: request_t;
    decision: decision_t;
    way: way_t;
    unknown_tags: boolean;
    tags: tag_word_t;
    reopened: boolean;
    read: word_t;
  end;

  dispatch_t: record
    valid: boolean;
    cycle: 7..9;
    way: way_t;
    tag: tag_t;
    read: word_t;
  end;

  forward_t: record
    valid: boolean;
    way: way_t;
    word: word_t;
  end;

var
  operation: array[request_t] of opcode_t;
  address: array[request_t] of address_t;
  issued: count_t;
  performed: array[request_t] of boolean;

  entry: entries_t;
  tag_sram: tag_word_t;
  operand_sram: array[way_t] of word_t;
  forward: forward_t;
  replay_count: age_t;
  replay: array[slot_t] of slot_record_t;
  compare: stage_t;
  decided: stage_t;
  write: stage_t;
  vault_count: 0..WAYS;
  vault_queue: array[0..WAYS-1] of way_t;
  dispatch: dispatch_t;
  credits: 0..LINK_CREDITS;
  tag_busy: array[tag_t] of boolean;
  tag_arrived: array[tag_t] of boolean;
  order_count: 0..CUBE_TAGS;
  release_order: array[0..CUBE_TAGS-1] of tag_t;
  cube_buffer_busy: 0..LINK_CREDITS;
  cube_owes: array[tag_t] of boolean;

function posted(o: opcode_t): boolean;
begin
  return o = ADD;
end;

-- operands are distinct powers of two, so a sum names its members
function operand_of(r: request_t): value_t;
var
  value: value_t;
begin
  value := 1;
  for i: request_t do
    if i < r then
      value := value * 2;
    end;
  end;
  return value;
end;

function combine(o: opcode_t; old: value_t; operand: value_t): value_t;
begin
  if o = ADD then
    return (old + operand) % VALUES;
  end;
  return operand;
end;

function single(r: request_t): word_t;
var
  word: word_t;
begin
  word.known := true;
  word.value := operand_of(r);
  for q: request_t do
    word.members[q] := q = r;
  end;
  return word;
end;

function unknown_word(): word_t;
var
  word: word_t;
begin
  undefine word;
  word.known := false;
  return word;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_slot(s: slot_t);
begin
  undefine replay[s];
end;

function slot_of(r: request_t): slot_t;
begin
  for s: slot_t do
    if s < replay_count then
      if replay[s].request = r then
        return s;
      end;
    end;
  end;
  error "request without a replay slot";
end;

procedure remove_slot(s: slot_t);
begin
  for i: slot_t do
    if i >= s & i + 1 < replay_count then
      replay[i] := replay[i + 1];
    end;
  end;
  replay_count := replay_count - 1;
  clear_slot(replay_count);
end;

procedure push_vault(w: way_t);
begin
  assert vault_count < WAYS "vault queue overflow";
  vault_queue[vault_count] := w;
  vault_count := vault_count + 1;
end;

function writes_operand(stage: stage_t): boolean;
begin
  return stage.valid & stage.decision != WAIT & stage.decision != PARK & stage.decision != BOUNCE;
end;

-- a merge into the entry written by the decision just before it takes the old
-- operand from the forwarding register and needs no read
function needs_read(stage: stage_t; older: stage_t): boolean;
begin
  if !stage.valid then
    return false;
  end;
  if stage.decision != MERGE & stage.decision != SUCCESSOR_MERGE then
    return false;
  end;
  return !(writes_operand(older) & older.way = stage.way);
end;

-- a request waits on an entry if its slot says so; the slot of a request in the
-- decision register is already written, so requests between compare and queue count
function other_waiter(w: way_t; age: age_t): boolean;
begin
  return exists s: slot_t do
    s != age & s < replay_count & replay[s].kind = WAITING & replay[s].way = w
  end;
end;

function older_parked(a: address_t; age: age_t): boolean;
begin
  return exists s: slot_t do
    s < age & s < replay_count & replay[s].kind = PARKED & address[replay[s].request] = a
  end;
end;

function any_waiter(w: way_t): boolean;
begin
  return other_waiter(w, REPLAY_DEPTH);
end;

-- cycle 4: compare with the whole-set bypass and the decision register's update

procedure decide(flops: entries_t; var next: stage_t);
var
  r: request_t;
  o: opcode_t;
  a: address_t;
  tags: tag_word_t;
  state: array[way_t] of state_t;
  opcode: array[way_t] of opcode_t;
  successor: array[way_t] of boolean;
  successor_opcode: array[way_t] of opcode_t;
  matched: boolean;
  w: way_t;
  age: age_t;
  waiting: boolean;
begin
  r := compare.request;
  o := operation[r];
  a := address[r];
  age := slot_of(r);
  waiting := replay[age].kind = WAITING;

  -- every request carries its set's tag word, so the youngest older stage wins
  if decided.valid then
    tags := decided.tags;
  elsif write.valid then
    tags := write.tags;
  else
    assert !compare.unknown_tags "compare on a tag word that met a write";
    tags := compare.tags;
  end;

  for v: way_t do
    state[v] := flops[v].state;
    if state[v] != FREE then
      opcode[v] := flops[v].opcode;
      successor[v] := flops[v].successor;
      if successor[v] then
        successor_opcode[v] := flops[v].successor_opcode;
      end;
    end;
  end;
  if decided.valid then
    switch decided.decision
    case ALLOCATE, TAKEOVER:
      state[decided.way] := OPEN;
      opcode[decided.way] := operation[decided.request];
      successor[decided.way] := false;
    case SUCCESSOR_FIRST:
      successor[decided.way] := true;
      successor_opcode[decided.way] := operation[decided.request];
    end;
  end;

  matched := false;
  for v: way_t do
    if state[v] != FREE then
      assert !isundefined(tags[v]) "valid way without a tag";
      if tags[v] = a then
        assert !matched "two ways match one address";
        matched := true;
        w := v;
      end;
    end;
  end;

  next := compare;
  next.tags := tags;
  next.unknown_tags := false;
  next.reopened := false;
  undefine next.read;
  if matched then
    next.way := w;
    if waiting & state[w] = COMPLETED & replay[age].way = w then
      next.decision := TAKEOVER;
    elsif posted(o) & state[w] = OPEN & opcode[w] = o & !other_waiter(w, age) then
      next.decision := MERGE;
    elsif posted(o) & (state[w] = CLOSED | state[w] = DISPATCHED) & !other_waiter(w, age) & !successor[w] then
      next.decision := SUCCESSOR_FIRST;
    elsif posted(o) & (state[w] = CLOSED | state[w] = DISPATCHED) & !other_waiter(w, age) & successor_opcode[w] = o then
      next.decision := SUCCESSOR_MERGE;
    else
      next.decision := WAIT;
    end;
    -- the dispatch read announced in cycle 7 owns the read port in cycle 8
    if dispatch.valid & dispatch.cycle = 7 & needs_read(next, decided) then
      next.decision := BOUNCE;
    end;
  elsif older_parked(a, age) | (forall v: way_t do state[v] != FREE end) then
    next.decision := PARK;
    undefine next.way;
  else
    next.decision := ALLOCATE;
    for v: way_t do
      if state[v] = FREE then
        w := v;
      end;
    end;
    next.way := w;
    next.tags[w] := a;
  end;

  -- the slot is written with the decision and settles when the request leaves cycle 5
  switch next.decision
  case WAIT:
    replay[age].kind := WAITING;
    replay[age].way := w;
    replay[age].ready := false;
    replay[age].flight := false;
    replay[age].settled := false;
  case PARK:
    replay[age].kind := PARKED;
    undefine replay[age].way;
    replay[age].ready := false;
    replay[age].flight := false;
    replay[age].settled := false;
  case BOUNCE:
    replay[age].ready := true;
    replay[age].flight := false;
    replay[age].settled := false;
  else
    remove_slot(age);
  end;
end;

-- cycle 6: operand write and forwarding register

procedure write_operand(var writes: 0..2);
var
  r: request_t;
  w: way_t;
  base: word_t;
  word: word_t;
begin
  if !writes_operand(write) then
    return;
  end;
  r := write.request;
  w := write.way;
  switch write.decision
  case ALLOCATE, TAKEOVER, SUCCESSOR_FIRST:
    word := single(r);
  case MERGE, SUCCESSOR_MERGE:
    if forward.valid & forward.way = w then
      base := forward.word;
    else
      base := write.read;
    end;
    assert base.known "merge combined with unknown operand data";
    word := base;
    assert !word.members[r] "request merged twice";
    word.value := combine(operation[r], base.value, operand_of(r));
    word.members[r] := true;
  else
    return;
  end;
  assert entry[w].state != FREE "operand write to a free entry";
  operand_sram[w] := word;
  forward.valid := true;
  forward.way := w;
  forward.word := word;
  writes := writes + 1;
end;

-- cube

procedure perform(w: way_t; tag: tag_t; word: word_t);
var
  a: address_t;
  o: opcode_t;
  sum: value_t;
  count: count_t;
begin
  assert word.known "unknown operand on the cube link";
  assert cube_buffer_busy < LINK_CREDITS "link request with no free vault buffer";
  a := entry[w].address;
  o := entry[w].opcode;
  sum := 0;
  count := 0;
  for r: request_t do
    if word.members[r] then
      assert !performed[r] "request performed twice";
      assert address[r] = a & operation[r] = o "member does not match the cube request";
      for q: request_t do
        if q < r & address[q] = a then
          assert performed[q] | word.members[q] "request overtakes an older request to its address";
        end;
      end;
      sum := (sum + operand_of(r)) % VALUES;
      count := count + 1;
    end;
  end;
  assert count > 0 "cube request without a host request";
  assert count = 1 | posted(o) "merged request that is not posted";
  if o = ADD then
    assert word.value = sum "combined operand differs from the sum of its members";
  end;
  for r: request_t do
    if word.members[r] then
      performed[r] := true;
    end;
  end;
  cube_buffer_busy := cube_buffer_busy + 1;
  cube_owes[tag] := true;
end;

-- completion at in-order release

-- a successor still in cycle 4 or 5 is counted as recorded, or it would be lost
procedure complete(w: way_t; pending: boolean; pending_opcode: opcode_t);
begin
  assert entry[w].state = DISPATCHED "completion of an entry that is not dispatched";
  if entry[w].successor | pending then
    entry[w].state := OPEN;
    if entry[w].successor then
      entry[w].opcode := entry[w].successor_opcode;
    else
      entry[w].opcode := pending_opcode;
    end;
    entry[w].successor := false;
    undefine entry[w].successor_opcode;
    undefine entry[w].tag;
    push_vault(w);
  elsif any_waiter(w) then
    entry[w].state := COMPLETED;
    undefine entry[w].tag;
    for s: slot_t do
      if s < replay_count then
        if replay[s].kind = WAITING & replay[s].way = w then
          replay[s].ready := true;
        end;
      end;
    end;
  else
    undefine entry[w];
    entry[w].state := FREE;
    undefine operand_sram[w];
    operand_sram[w].known := false;
    for s: slot_t do
      if s < replay_count then
        if replay[s].kind = PARKED then
          replay[s].ready := true;
        end;
      end;
    end;
  end;
end;

-- one clock edge: offer 0 is an empty ingress, otherwise it names the opcode and
-- address of the next request; event is the cube's action (0 none, 1 credit pulse,
-- 2 + t response for cube tag t)
ruleset offer: 0..OPCODES*ADDRESSES; event: 0..CUBE_TAGS+1 do
  rule "clock"
    event < 2 | cube_owes[event - 2]
  ==>
  var
    flops: entries_t;
    forward_before: forward_t;
    vault_before: 0..WAYS;
    next_compare: stage_t;
    next_decided: stage_t;
    next_write: stage_t;
    next_dispatch: dispatch_t;
    from_replay: boolean;
    from_ingress: boolean;
    r: request_t;
    picked: request_t;
    w: way_t;
    t: tag_t;
    merge_read: boolean;
    writes: 0..2;
    link_word: word_t;
  begin
    -- every block works from the state before this edge
    flops := entry;
    forward_before := forward;
    vault_before := vault_count;
    writes := 0;
    clear_stage(next_compare);
    clear_stage(next_decided);
    clear_stage(next_write);
    next_dispatch := dispatch;
    merge_read := needs_read(decided, write);

    -- cycle 3 select: replay first, then ingress with a reserved slot
    from_replay := false;
    from_ingress := false;
    for s: slot_t do
      if !from_replay & s < replay_count then
        if !replay[s].flight & replay[s].settled & replay[s].ready then
          from_replay := true;
          picked := replay[s].request;
        end;
      end;
    end;
    if !from_replay & offer > 0 & issued < REQUESTS & replay_count < REPLAY_DEPTH then
      from_ingress := true;
      picked := issued;
      switch (offer - 1) % OPCODES
      case 0: operation[picked] := READ;
      case 1: operation[picked] := ADD;
      else operation[picked] := SWAP;
      end;
      address[picked] := (offer - 1) / OPCODES;
    end;

    -- cycle 4 goes before release, so that an entry completing in this cycle
    -- counts a request that matches it here as a waiter and is held for it
    if compare.valid then
      decide(flops, next_decided);
    end;

    -- cycle 6
    if write.valid then
      write_operand(writes);
    end;
    assert writes <= 1 "two operand sram writes in one cycle";

    -- dispatch in cycles 7 to 9
    if dispatch.valid then
      w := dispatch.way;
      switch dispatch.cycle
      case 7:
        next_dispatch.cycle := 8;
      case 8:
        assert !merge_read "merge read and dispatch read on one read port";
        if writes_operand(write) & write.way = w then
          next_dispatch.read := unknown_word();
        else
          next_dispatch.read := operand_sram[w];
        end;
        entry[w].state := DISPATCHED;
        next_dispatch.cycle := 9;
      case 9:
        if forward_before.valid & forward_before.way = w then
          link_word := forward_before.word;
        else
          link_word := dispatch.read;
        end;
        perform(w, dispatch.tag, link_word);
        undefine next_dispatch;
        next_dispatch.valid := false;
      end;
    end;

    -- release in dispatch order
    if order_count > 0 then
      t := release_order[0];
      if tag_arrived[t] then
        for v: way_t do
          if flops[v].state = DISPATCHED then
            if flops[v].tag = t then
              w := v;
            end;
          end;
        end;
        if decided.valid & decided.decision = SUCCESSOR_FIRST & decided.way = w then
          complete(w, true, operation[decided.request]);
          decided.reopened := true;
        elsif next_decided.valid & next_decided.decision = SUCCESSOR_FIRST & next_decided.way = w then
          complete(w, true, operation[next_decided.request]);
          next_decided.reopened := true;
        else
          complete(w, false, READ);
        end;
        tag_busy[t] := false;
        tag_arrived[t] := false;
        for i: 0..CUBE_TAGS-1 do
          if i + 1 < order_count then
            release_order[i] := release_order[i + 1];
          end;
        end;
        order_count := order_count - 1;
        undefine release_order[order_count];
      end;
    end;

    -- cycle 6 vault arbitration: a link credit closes the head entry
    if vault_before > 0 & credits > 0 & !dispatch.valid & exists u: tag_t do !tag_busy[u] end then
      w := vault_queue[0];
      for i: 0..WAYS-1 do
        if i + 1 < vault_count then
          vault_queue[i] := vault_queue[i + 1];
        end;
      end;
      vault_count := vault_count - 1;
      undefine vault_queue[vault_count];
      for u: tag_t do
        if !tag_busy[u] then
          t := u;
        end;
      end;
      assert entry[w].state = OPEN "closing an entry that is not open";
      entry[w].state := CLOSED;
      entry[w].tag := t;
      tag_busy[t] := true;
      tag_arrived[t] := false;
      release_order[order_count] := t;
      order_count := order_count + 1;
      credits := credits - 1;
      next_dispatch.valid := true;
      next_dispatch.cycle := 7;
      next_dispatch.way := w;
      next_dispatch.tag := t;
      undefine next_dispatch.read;
    end;

    -- cycle 5
    if decided.valid then
      r := decided.request;
      switch decided.decision
      case ALLOCATE:
        w := decided.way;
        assert entry[w].state = FREE "allocation into a valid way";
        entry[w].state := OPEN;
        entry[w].address := address[r];
        entry[w].opcode := operation[r];
        entry[w].successor := false;
        undefine entry[w].successor_opcode;
        tag_sram := decided.tags;
        push_vault(w);
      case TAKEOVER:
        w := decided.way;
        assert entry[w].state = COMPLETED "take-over of an entry that is not completed";
        entry[w].state := OPEN;
        entry[w].opcode := operation[r];
        push_vault(w);
      case SUCCESSOR_FIRST:
        w := decided.way;
        if !decided.reopened then
          assert entry[w].state = CLOSED | entry[w].state = DISPATCHED "successor recorded on an entry that is not closed";
          entry[w].successor := true;
          entry[w].successor_opcode := operation[r];
        end;
      case WAIT, PARK, BOUNCE:
        replay[slot_of(r)].settled := true;
      end;
      next_write := decided;
      if decided.decision = MERGE | decided.decision = SUCCESSOR_MERGE then
        w := decided.way;
        if writes_operand(write) & write.way = w then
          next_write.read := unknown_word();
        else
          next_write.read := operand_sram[w];
        end;
      end;
    end;

    -- cycle 3 tag read, which returns unknown data when it meets the allocation write
    if from_replay then
      next_compare.valid := true;
      next_compare.request := picked;
      replay[slot_of(picked)].flight := true;
      replay[slot_of(picked)].ready := false;
    elsif from_ingress then
      next_compare.valid := true;
      next_compare.request := picked;
      replay[replay_count].request := picked;
      replay[replay_count].kind := FRESH;
      undefine replay[replay_count].way;
      replay[replay_count].ready := false;
      replay[replay_count].flight := true;
      replay[replay_count].settled := true;
      replay_count := replay_count + 1;
      issued := issued + 1;
    end;
    if next_compare.valid then
      next_compare.unknown_tags := decided.valid & decided.decision = ALLOCATE;
      if next_compare.unknown_tags then
        undefine next_compare.tags;
      else
        next_compare.tags := tag_sram;
      end;
    end;

    -- cube
    if event = 1 & cube_buffer_busy > 0 then
      cube_buffer_busy := cube_buffer_busy - 1;
      assert credits < LINK_CREDITS "credit returned beyond the vault buffers";
      credits := credits + 1;
    end;
    if event >= 2 then
      t := event - 2;
      assert tag_busy[t] & !tag_arrived[t] "response for a cube tag that is not outstanding";
      cube_owes[t] := false;
      tag_arrived[t] := true;
    end;

    compare := next_compare;
    decided := next_decided;
    write := next_write;
    dispatch := next_dispatch;
  end;
end;

function all_done(): boolean;
begin
  return issued = REQUESTS & (forall r: request_t do performed[r] end)
    & replay_count = 0 & !compare.valid & !decided.valid & !write.valid
    & vault_count = 0 & !dispatch.valid & order_count = 0 & credits = LINK_CREDITS
    & cube_buffer_busy = 0 & (forall w: way_t do entry[w].state = FREE end);
end;

rule "quiescent"
  all_done()
==>
begin
end;

startstate "idle slice"
begin
  undefine operation;
  undefine address;
  issued := 0;
  for r: request_t do
    performed[r] := false;
  end;
  for w: way_t do
    undefine entry[w];
    entry[w].state := FREE;
    undefine operand_sram[w];
    operand_sram[w].known := false;
  end;
  undefine tag_sram;
  undefine forward;
  forward.valid := false;
  replay_count := 0;
  undefine replay;
  clear_stage(compare);
  clear_stage(decided);
  clear_stage(write);
  vault_count := 0;
  undefine vault_queue;
  undefine dispatch;
  dispatch.valid := false;
  credits := LINK_CREDITS;
  for t: tag_t do
    tag_busy[t] := false;
    tag_arrived[t] := false;
    cube_owes[t] := false;
  end;
  order_count := 0;
  undefine release_order;
  cube_buffer_busy := 0;
end;

invariant "one entry per address"
  forall v: way_t do forall w: way_t do
    (v != w & entry[v].state != FREE & entry[w].state != FREE) -> entry[v].address != entry[w].address
  end end;

invariant "a waiter never outlives its entry"
  forall s: slot_t do
    (s < replay_count & replay[s].kind = WAITING) -> entry[replay[s].way].state != FREE
  end;

liveness "every request is performed"
  all_done();
