const
  PORTS: 2;
  PER_PORT: 2;
  REQUESTS: 4;
  ADDRESSES: 2;
  WAYS: 1;
  INGRESS_DEPTH: 2;
  REPLAY_DEPTH: 2;
  LINK_CREDITS: 1;
  CUBE_TAGS: 2;
  VALUES: 16;

type
  port_t: 0..PORTS-1;
  index_t: 0..PER_PORT;
  request_t: 0..REQUESTS-1;
  address_t: 0..ADDRESSES-1;
  way_t: 0..WAYS-1;
  tag_t: 0..CUBE_TAGS-1;
  value_t: 0..VALUES-1;
  sequence_t: 0..REQUESTS;
  opcode_t: enum { READ, ADD, SWAP };
  members_t: array[request_t] of boolean;
  entry_state_t: enum { FREE, OPEN, DISPATCHED, COMPLETED };

  entry_t: record
    state: entry_state_t;
    address: address_t;
    opcode: opcode_t;
    operand: value_t;
    members: members_t;
    successor: boolean;
    successor_opcode: opcode_t;
    successor_operand: value_t;
    successor_members: members_t;
  end;

  replay_slot_t: record
    request: request_t;
    parked: boolean;
    way: way_t;
    ready: boolean;
  end;

  cube_tag_t: record
    busy: boolean;
    way: way_t;
    members: members_t;
    sequence: sequence_t;
    arrived: boolean;
    data: value_t;
  end;

  link_request_t: record
    tag: tag_t;
    address: address_t;
    opcode: opcode_t;
    operand: value_t;
    members: members_t;
  end;

  buffer_t: record
    valid: boolean;
    message: link_request_t;
  end;

  link_response_t: record
    valid: boolean;
    data: value_t;
  end;

  host_response_t: record
    request: request_t;
    data: value_t;
    sequence: sequence_t;
  end;

var
  operation: array[request_t] of opcode_t;
  address: array[request_t] of address_t;
  sent: array[port_t] of index_t;
  performed: array[request_t] of boolean;
  answered: array[request_t] of boolean;
  expected: array[request_t] of value_t;
  memory: array[address_t] of value_t;

  ingress_count: 0..INGRESS_DEPTH;
  ingress: array[0..INGRESS_DEPTH-1] of request_t;
  entry: array[way_t] of entry_t;
  vault_count: 0..WAYS;
  vault_queue: array[0..WAYS-1] of way_t;
  replay_count: 0..REPLAY_DEPTH;
  replay: array[0..REPLAY_DEPTH-1] of replay_slot_t;
  credits: 0..LINK_CREDITS;
  cube_tag: array[tag_t] of cube_tag_t;
  order_count: 0..CUBE_TAGS;
  release_order: array[0..CUBE_TAGS-1] of tag_t;
  dispatch_count: sequence_t;

  link_count: 0..LINK_CREDITS;
  link: array[0..LINK_CREDITS-1] of link_request_t;
  buffer: array[0..LINK_CREDITS-1] of buffer_t;
  credit_pulses: 0..LINK_CREDITS;
  link_response: array[tag_t] of link_response_t;
  host_count: 0..REQUESTS;
  host_response: array[0..REQUESTS-1] of host_response_t;
  last_sequence: sequence_t;

function port_of(r: request_t): port_t;
begin
  return r / PER_PORT;
end;

function posted(o: opcode_t): boolean;
begin
  return o = ADD;
end;

function operand_of(r: request_t): value_t;
var
  value: value_t;
begin
  value := 1;
  for i: 1..REQUESTS do
    if i <= r then
      value := (value * 2) % VALUES;
    end;
  end;
  return value;
end;

function apply(o: opcode_t; old: value_t; operand: value_t): value_t;
begin
  switch o
  case ADD:
    return (old + operand) % VALUES;
  case SWAP:
    return operand;
  else
    return old;
  end;
end;

function no_members(): members_t;
var
  members: members_t;
begin
  for r: request_t do
    members[r] := false;
  end;
  return members;
end;

function only(r: request_t): members_t;
var
  members: members_t;
begin
  members := no_members();
  members[r] := true;
  return members;
end;

procedure free_entry(w: way_t);
begin
  undefine entry[w];
  entry[w].state := FREE;
  entry[w].successor := false;
end;

-- lookups

function entry_for(a: address_t): way_t;
begin
  for w: way_t do
    if entry[w].state != FREE then
      if entry[w].address = a then
        return w;
      end;
    end;
  end;
  error "entry_for called without a match";
end;

function has_entry(a: address_t): boolean;
begin
  return exists w: way_t do entry[w].state != FREE & entry[w].address = a end;
end;

function set_full(): boolean;
begin
  return forall w: way_t do entry[w].state != FREE end;
end;

function has_waiter(w: way_t; age: 0..REPLAY_DEPTH): boolean;
begin
  return exists s: 0..REPLAY_DEPTH-1 do
    s != age & s < replay_count & !replay[s].parked & replay[s].way = w
  end;
end;

-- the replay queue is kept in age order and a replayed request keeps its slot,
-- so only slots ahead of the requester are older than it

function parked_for(a: address_t; age: 0..REPLAY_DEPTH): boolean;
begin
  return exists s: 0..REPLAY_DEPTH-1 do
    s < age & s < replay_count & replay[s].parked & address[replay[s].request] = a
  end;
end;

-- queues

procedure push_vault(w: way_t);
begin
  assert vault_count < WAYS "vault queue overflow";
  vault_queue[vault_count] := w;
  vault_count := vault_count + 1;
end;

procedure park(r: request_t; age: 0..REPLAY_DEPTH; parked: boolean; w: way_t);
var
  s: 0..REPLAY_DEPTH-1;
begin
  if age = REPLAY_DEPTH then
    assert replay_count < REPLAY_DEPTH "replay queue overflow";
    s := replay_count;
    replay_count := replay_count + 1;
  else
    s := age;
  end;
  replay[s].request := r;
  replay[s].parked := parked;
  replay[s].ready := false;
  if parked then
    undefine replay[s].way;
  else
    replay[s].way := w;
  end;
end;

procedure remove_replay(s: 0..REPLAY_DEPTH);
begin
  if s = REPLAY_DEPTH then
    return;
  end;
  for i: 0..REPLAY_DEPTH-1 do
    if i >= s & i + 1 < replay_count then
      replay[i] := replay[i + 1];
    end;
  end;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
end;

procedure allocate(w: way_t; r: request_t);
begin
  entry[w].state := OPEN;
  entry[w].address := address[r];
  entry[w].opcode := operation[r];
  entry[w].operand := operand_of(r);
  entry[w].members := only(r);
  entry[w].successor := false;
  undefine entry[w].successor_opcode;
  undefine entry[w].successor_operand;
  undefine entry[w].successor_members;
  push_vault(w);
end;

-- issue decision

-- age is the replay slot of a replayed request, REPLAY_DEPTH for a new one
procedure issue(r: request_t; age: 0..REPLAY_DEPTH);
var
  w: way_t;
  o: opcode_t;
  waited: boolean;
begin
  o := operation[r];
  waited := false;
  if age < REPLAY_DEPTH then
    waited := !replay[age].parked;
  end;
  if has_entry(address[r]) then
    w := entry_for(address[r]);
    if waited & entry[w].state = COMPLETED then
      assert replay[age].way = w "waiter replayed onto another entry";
      allocate(w, r);
      remove_replay(age);
    elsif posted(o) & entry[w].state = OPEN & entry[w].opcode = o & !has_waiter(w, age) then
      entry[w].operand := apply(o, entry[w].operand, operand_of(r));
      entry[w].members[r] := true;
      remove_replay(age);
    elsif posted(o) & entry[w].state = DISPATCHED & !has_waiter(w, age)
          & (!entry[w].successor | entry[w].successor_opcode = o) then
      if entry[w].successor then
        entry[w].successor_operand := apply(o, entry[w].successor_operand, operand_of(r));
        entry[w].successor_members[r] := true;
      else
        entry[w].successor := true;
        entry[w].successor_opcode := o;
        entry[w].successor_operand := operand_of(r);
        entry[w].successor_members := only(r);
      end;
      remove_replay(age);
    else
      park(r, age, false, w);
    end;
  elsif parked_for(address[r], age) | set_full() then
    park(r, age, true, 0);
  else
    for v: way_t do
      if entry[v].state = FREE then
        w := v;
      end;
    end;
    allocate(w, r);
    remove_replay(age);
  end;
end;

-- host ports

ruleset p: port_t; o: opcode_t; a: address_t do
  rule "host sends a request"
    sent[p] < PER_PORT & ingress_count < INGRESS_DEPTH
  ==>
  var
    r: request_t;
  begin
    r := p * PER_PORT + sent[p];
    operation[r] := o;
    address[r] := a;
    ingress[ingress_count] := r;
    ingress_count := ingress_count + 1;
    sent[p] := sent[p] + 1;
  end;
end;

rule "host takes a response"
  host_count > 0
==>
var
  r: request_t;
begin
  r := host_response[0].request;
  assert operation[r] != ADD "response to a posted atomic";
  assert performed[r] & !answered[r] "response for a request that is not outstanding";
  assert host_response[0].data = expected[r] "response data differs from the sequential result";
  assert host_response[0].sequence > last_sequence "slice responses out of dispatch order";
  answered[r] := true;
  last_sequence := host_response[0].sequence;
  for i: 0..REQUESTS-1 do
    if i + 1 < host_count then
      host_response[i] := host_response[i + 1];
    end;
  end;
  host_count := host_count - 1;
  undefine host_response[host_count];
end;

-- slice issue, replay first

rule "slice issues from the replay queue"
  exists s: 0..REPLAY_DEPTH-1 do s < replay_count & replay[s].ready end
==>
var
  chosen: 0..REPLAY_DEPTH-1;
  found: boolean;
begin
  found := false;
  for s: 0..REPLAY_DEPTH-1 do
    if !found & s < replay_count then
      if replay[s].ready then
        chosen := s;
        found := true;
      end;
    end;
  end;
  issue(replay[chosen].request, chosen);
end;

rule "slice issues from ingress"
  ingress_count > 0 & replay_count < REPLAY_DEPTH
  & !(exists s: 0..REPLAY_DEPTH-1 do s < replay_count & replay[s].ready end)
==>
var
  r: request_t;
begin
  r := ingress[0];
  for i: 0..INGRESS_DEPTH-1 do
    if i + 1 < ingress_count then
      ingress[i] := ingress[i + 1];
    end;
  end;
  ingress_count := ingress_count - 1;
  undefine ingress[ingress_count];
  issue(r, REPLAY_DEPTH);
end;

-- dispatch to the cube

rule "slice dispatches the vault queue head"
  vault_count > 0 & credits > 0 & exists t: tag_t do !cube_tag[t].busy end
==>
var
  w: way_t;
  t: tag_t;
begin
  w := vault_queue[0];
  for i: 0..WAYS-1 do
    if i + 1 < vault_count then
      vault_queue[i] := vault_queue[i + 1];
    end;
  end;
  vault_count := vault_count - 1;
  undefine vault_queue[vault_count];

  for u: tag_t do
    if !cube_tag[u].busy then
      t := u;
    end;
  end;
  assert entry[w].state = OPEN "dispatch of an entry that is not open";
  dispatch_count := dispatch_count + 1;
  cube_tag[t].busy := true;
  cube_tag[t].way := w;
  cube_tag[t].members := entry[w].members;
  cube_tag[t].sequence := dispatch_count;
  cube_tag[t].arrived := false;
  undefine cube_tag[t].data;
  release_order[order_count] := t;
  order_count := order_count + 1;

  link[link_count].tag := t;
  link[link_count].address := entry[w].address;
  link[link_count].opcode := entry[w].opcode;
  link[link_count].operand := entry[w].operand;
  link[link_count].members := entry[w].members;
  link_count := link_count + 1;
  credits := credits - 1;

  entry[w].state := DISPATCHED;
  undefine entry[w].operand;
  undefine entry[w].members;
end;

-- cube

rule "cube takes a link request"
  link_count > 0
==>
var
  placed: boolean;
begin
  placed := false;
  for b: 0..LINK_CREDITS-1 do
    if !placed & !buffer[b].valid then
      buffer[b].valid := true;
      buffer[b].message := link[0];
      placed := true;
    end;
  end;
  assert placed "link request with no free vault buffer";
  for i: 0..LINK_CREDITS-1 do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];
end;

ruleset b: 0..LINK_CREDITS-1 do
  rule "cube performs a buffered request"
    buffer[b].valid
  ==>
  var
    message: link_request_t;
    sum: value_t;
    count: 0..REQUESTS;
    old: value_t;
  begin
    message := buffer[b].message;
    sum := 0;
    count := 0;
    for r: request_t do
      if message.members[r] then
        assert !performed[r] "request performed twice";
        assert address[r] = message.address & operation[r] = message.opcode "member does not match the cube request";
        sum := (sum + operand_of(r)) % VALUES;
        count := count + 1;
      end;
    end;
    assert count > 0 "cube request without a host request";
    assert count = 1 | posted(message.opcode) "merged request that is not posted";

    -- same-port order: every older request of the port to this word is done or merged here
    for r: request_t do
      if message.members[r] then
        for q: request_t do
          if port_of(q) = port_of(r) & q < r then
            if !isundefined(address[q]) then
              if address[q] = address[r] then
                assert performed[q] | message.members[q] "request overtakes an older request of its port";
              end;
            end;
          end;
        end;
      end;
    end;

    if message.opcode = ADD then
      assert message.operand = sum "combined operand differs from the sum of its members";
    end;

    old := memory[message.address];
    for r: request_t do
      if message.members[r] then
        performed[r] := true;
        if !posted(operation[r]) then
          expected[r] := old;
        end;
      end;
    end;
    memory[message.address] := apply(message.opcode, old, message.operand);

    assert !link_response[message.tag].valid "second response for one cube tag";
    link_response[message.tag].valid := true;
    link_response[message.tag].data := old;
    credit_pulses := credit_pulses + 1;
    buffer[b].valid := false;
    undefine buffer[b].message;
  end;
end;

-- slice link inputs

rule "slice takes a credit pulse"
  credit_pulses > 0
==>
begin
  assert credits < LINK_CREDITS "credit returned beyond the vault buffers";
  credits := credits + 1;
  credit_pulses := credit_pulses - 1;
end;

ruleset t: tag_t do
  rule "slice takes a link response"
    link_response[t].valid
  ==>
  begin
    assert cube_tag[t].busy & !cube_tag[t].arrived "response for a cube tag that is not outstanding";
    cube_tag[t].arrived := true;
    cube_tag[t].data := link_response[t].data;
    link_response[t].valid := false;
    undefine link_response[t].data;
  end;
end;

-- in-order release and completion

rule "slice releases the oldest cube tag"
  order_count > 0 & cube_tag[release_order[0]].arrived
==>
var
  t: tag_t;
  w: way_t;
begin
  t := release_order[0];
  w := cube_tag[t].way;
  for r: request_t do
    if cube_tag[t].members[r] & !posted(operation[r]) then
      host_response[host_count].request := r;
      host_response[host_count].data := cube_tag[t].data;
      host_response[host_count].sequence := cube_tag[t].sequence;
      host_count := host_count + 1;
    end;
  end;

  assert entry[w].state = DISPATCHED "completion of an entry that is not dispatched";
  if entry[w].successor then
    entry[w].state := OPEN;
    entry[w].opcode := entry[w].successor_opcode;
    entry[w].operand := entry[w].successor_operand;
    entry[w].members := entry[w].successor_members;
    entry[w].successor := false;
    undefine entry[w].successor_opcode;
    undefine entry[w].successor_operand;
    undefine entry[w].successor_members;
    push_vault(w);
  elsif has_waiter(w, REPLAY_DEPTH) then
    entry[w].state := COMPLETED;
    for s: 0..REPLAY_DEPTH-1 do
      if s < replay_count then
        if !replay[s].parked & replay[s].way = w then
          replay[s].ready := true;
        end;
      end;
    end;
  else
    free_entry(w);
    for s: 0..REPLAY_DEPTH-1 do
      if s < replay_count then
        if replay[s].parked then
          replay[s].ready := true;
        end;
      end;
    end;
  end;

  undefine cube_tag[t];
  cube_tag[t].busy := false;
  for i: 0..CUBE_TAGS-1 do
    if i + 1 < order_count then
      release_order[i] := release_order[i + 1];
    end;
  end;
  order_count := order_count - 1;
  undefine release_order[order_count];
end;

-- quiescent state

function all_done(): boolean;
begin
  return (forall p: port_t do sent[p] = PER_PORT end)
    & (forall r: request_t do performed[r] & (answered[r] | posted(operation[r])) end)
    & ingress_count = 0 & replay_count = 0 & vault_count = 0 & order_count = 0
    & link_count = 0 & credit_pulses = 0 & host_count = 0 & credits = LINK_CREDITS
    & (forall w: way_t do entry[w].state = FREE end);
end;

rule "quiescent"
  all_done()
==>
begin
end;

startstate "idle"
begin
  undefine operation;
  undefine address;
  undefine expected;
  for p: port_t do
    sent[p] := 0;
  end;
  for r: request_t do
    performed[r] := false;
    answered[r] := false;
  end;
  for a: address_t do
    memory[a] := 0;
  end;
  ingress_count := 0;
  undefine ingress;
  for w: way_t do
    free_entry(w);
  end;
  vault_count := 0;
  undefine vault_queue;
  replay_count := 0;
  undefine replay;
  credits := LINK_CREDITS;
  for t: tag_t do
    undefine cube_tag[t];
    cube_tag[t].busy := false;
    link_response[t].valid := false;
    undefine link_response[t].data;
  end;
  order_count := 0;
  undefine release_order;
  dispatch_count := 0;
  link_count := 0;
  undefine link;
  for b: 0..LINK_CREDITS-1 do
    buffer[b].valid := false;
    undefine buffer[b].message;
  end;
  credit_pulses := 0;
  host_count := 0;
  undefine host_response;
  last_sequence := 0;
end;

-- properties

invariant "one entry per address"
  forall v: way_t do forall w: way_t do
    (v != w & entry[v].state != FREE & entry[w].state != FREE) -> entry[v].address != entry[w].address
  end end;

invariant "a waiter never outlives its entry"
  forall s: 0..REPLAY_DEPTH-1 do
    (s < replay_count & !replay[s].parked) -> entry[replay[s].way].state != FREE
  end;

invariant "a completed entry is held by a ready waiter"
  forall w: way_t do
    entry[w].state = COMPLETED ->
      exists s: 0..REPLAY_DEPTH-1 do
        s < replay_count & !replay[s].parked & replay[s].way = w & replay[s].ready
      end
  end;

liveness "every request is performed and answered"
  all_done();
