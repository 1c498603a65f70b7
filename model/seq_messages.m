-- flow 0: neighbor N, TID 4, ingress port 0
-- flow 1: neighbor M, TID 5, ingress port 1
-- both leave through one egress queue (port 2, AC_VI) to next hop H, so they
-- share the send word {H, 2}, and the register port writes entry {N, TID 5},
-- the other half of flow 0's received word

const
  MPDUS: 2;
  ATTEMPTS: 2;
  SEQ_SPAN: 4;
  QUEUE_DEPTH: 4;
  PORT_DEPTH: 2;
  AGGREGATE: 2;
  REGISTER_ACCESSES: 2;

type
  flow_t: 0..1;
  id_t: 0..MPDUS-1;
  count_t: 0..MPDUS;
  attempt_t: 0..ATTEMPTS;
  seq_t: 0..SEQ_SPAN-1;
  half_t: 0..1;
  word_t: 0..1;
  requester_t: 0..2;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  port_index_t: 0..PORT_DEPTH-1;
  port_count_t: 0..PORT_DEPTH;
  member_t: 0..AGGREGATE-1;
  member_count_t: 0..AGGREGATE;

  entry_t: record
    valid: boolean;
    seq: seq_t;
  end;

  kind_t: enum {
    MPDU, ACK, CHECK, VERDICT, NUMBER_REQUEST, NUMBER,
    REGISTER_WRITE, REGISTER_READ, REGISTER_ACK
  };

  message_t: record
    kind: kind_t;
    flow: flow_t;
    id: id_t;
    seq: seq_t;
    retry: boolean;
    forward: boolean;
    word: word_t;
    half: half_t;
    entry: entry_t;
  end;

  mpdu_t: record
    flow: flow_t;
    id: id_t;
    seq: seq_t;
    retry: boolean;
  end;

  transmitter_state_t: enum { TX_READY, TX_WAIT_ACK, TX_DONE };
  transmitter_t: record
    state: transmitter_state_t;
    id: count_t;
    attempt: attempt_t;
  end;

  ingress_state_t: enum { IN_IDLE, IN_WAIT_VERDICT };
  ingress_t: record
    state: ingress_state_t;
    fifo: array [port_index_t] of mpdu_t;
    count: port_count_t;
    held: mpdu_t;
  end;

  egress_state_t: enum { EG_IDLE, EG_WAIT_NUMBER };
  egress_t: record
    state: egress_state_t;
    flow: flow_t;
    members: array [member_t] of id_t;
    count: member_count_t;
  end;

  register_state_t: enum { RP_IDLE, RP_WAIT };
  register_port_t: record
    state: register_state_t;
    budget: 0..REGISTER_ACCESSES;
  end;

var
  transmitter: array [flow_t] of transmitter_t;
  air: array [flow_t] of message_t;
  acknowledge: array [flow_t] of message_t;
  ingress: array [flow_t] of ingress_t;

  check_request: array [requester_t] of message_t;
  check_reply: array [requester_t] of message_t;
  received: array [word_t] of array [half_t] of entry_t;

  queue: array [queue_index_t] of mpdu_t;
  queue_count: queue_count_t;
  egress: egress_t;
  number_request: message_t;
  number_reply: message_t;
  send: array [half_t] of seq_t;

  register_port: register_port_t;
  register_request: message_t;
  register_reply: message_t;

  accepted: array [flow_t] of array [id_t] of boolean;
  accepted_count: array [flow_t] of count_t;
  forwarded_last: array [flow_t] of count_t;
  forwarded_count: array [flow_t] of count_t;
  next_number: array [flow_t] of seq_t;
  register_shadow: entry_t;

function sequence_of(f: flow_t; id: id_t): seq_t;
begin
  -- flow 0 starts at SEQ_SPAN - 1 to cross the wrap
  if f = 0 then
    return (SEQ_SPAN - 1 + id) % SEQ_SPAN;
  else
    return id % SEQ_SPAN;
  end;
end;

-- flow 1 is sent once, without retries, to keep the state count down
function attempts_of(f: flow_t): attempt_t;
begin
  if f = 0 then
    return ATTEMPTS;
  else
    return 1;
  end;
end;

function received_word(f: flow_t): word_t;
begin
  return f;
end;

function received_half(f: flow_t): half_t;
begin
  return f;
end;

procedure put_message(var channel: message_t; m: message_t);
begin
  assert isundefined(channel.kind) "message sent into a full channel";
  channel := m;
end;

procedure pop_port(f: flow_t);
begin
  for i: port_index_t do
    if i < PORT_DEPTH - 1 then
      ingress[f].fifo[i] := ingress[f].fifo[i + 1];
    end;
  end;
  undefine ingress[f].fifo[PORT_DEPTH - 1];
  ingress[f].count := ingress[f].count - 1;
end;

procedure pop_queue();
begin
  for i: queue_index_t do
    if i < QUEUE_DEPTH - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

startstate "reset"
begin
  for f: flow_t do
    transmitter[f].state := TX_READY;
    transmitter[f].id := 0;
    transmitter[f].attempt := 0;
    undefine air[f];
    undefine acknowledge[f];
    ingress[f].state := IN_IDLE;
    undefine ingress[f].fifo;
    ingress[f].count := 0;
    undefine ingress[f].held;
    for i: id_t do
      accepted[f][i] := false;
    end;
    accepted_count[f] := 0;
    forwarded_last[f] := 0;
    forwarded_count[f] := 0;
  end;

  -- the clear walk leaves every received entry not valid
  for w: word_t do
    for h: half_t do
      received[w][h].valid := false;
      received[w][h].seq := 0;
    end;
  end;
  undefine check_request;
  undefine check_reply;

  undefine queue;
  queue_count := 0;
  egress.state := EG_IDLE;
  undefine egress.flow;
  undefine egress.members;
  egress.count := 0;
  undefine number_request;
  undefine number_reply;

  -- flow 0 starts one short of the wrap, flow 1 at zero
  send[0] := SEQ_SPAN - 1;
  send[1] := 0;
  next_number[0] := SEQ_SPAN - 1;
  next_number[1] := 0;

  register_port.state := RP_IDLE;
  register_port.budget := REGISTER_ACCESSES;
  undefine register_request;
  undefine register_reply;
  register_shadow.valid := false;
  register_shadow.seq := 0;
end;

-- transmitter and air
ruleset f: flow_t do

  rule "transmit"
    transmitter[f].state = TX_READY & transmitter[f].id < MPDUS
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := MPDU;
    m.flow := f;
    m.id := transmitter[f].id;
    m.seq := sequence_of(f, transmitter[f].id);
    m.retry := transmitter[f].attempt > 0;
    put_message(air[f], m);
    transmitter[f].attempt := transmitter[f].attempt + 1;
    transmitter[f].state := TX_WAIT_ACK;
  end;

  rule "MPDU lost on air"
    !isundefined(air[f].kind)
  ==>
  begin
    undefine air[f];
  end;

  ruleset acknowledged: boolean do
    rule "MPDU received by the MAC"
      !isundefined(air[f].kind) & ingress[f].count < PORT_DEPTH
    ==>
    var m: message_t;
    var p: mpdu_t;
    begin
      if air[f].kind != MPDU then
        error "air carries a message that is not an MPDU";
      end;
      p.flow := f;
      p.id := air[f].id;
      p.seq := air[f].seq;
      p.retry := air[f].retry;
      ingress[f].fifo[ingress[f].count] := p;
      ingress[f].count := ingress[f].count + 1;
      undefine air[f];

      -- acknowledged false: the acknowledgment is lost on air
      if acknowledged then
        undefine m;
        m.kind := ACK;
        m.flow := f;
        put_message(acknowledge[f], m);
      end;
    end;
  end;

  rule "transmitter takes acknowledgment"
    !isundefined(acknowledge[f].kind)
  ==>
  begin
    if transmitter[f].state != TX_WAIT_ACK | acknowledge[f].kind != ACK then
      error "transmitter got a message it does not expect";
    end;
    undefine acknowledge[f];
    transmitter[f].id := transmitter[f].id + 1;
    transmitter[f].attempt := 0;
    if transmitter[f].id = MPDUS then
      transmitter[f].state := TX_DONE;
    else
      transmitter[f].state := TX_READY;
    end;
  end;

  rule "transmitter times out"
    transmitter[f].state = TX_WAIT_ACK
    & isundefined(air[f].kind) & isundefined(acknowledge[f].kind)
  ==>
  begin
    if transmitter[f].attempt = attempts_of(f) then
      transmitter[f].id := transmitter[f].id + 1;
      transmitter[f].attempt := 0;
    end;
    if transmitter[f].id = MPDUS then
      transmitter[f].state := TX_DONE;
    else
      transmitter[f].state := TX_READY;
    end;
  end;

end;

-- ingress port
ruleset f: flow_t do

  rule "ingress requests duplicate check"
    ingress[f].state = IN_IDLE & ingress[f].count > 0
  ==>
  var m: message_t;
  begin
    ingress[f].held := ingress[f].fifo[0];
    pop_port(f);
    undefine m;
    m.kind := CHECK;
    m.flow := f;
    m.id := ingress[f].held.id;
    m.seq := ingress[f].held.seq;
    m.retry := ingress[f].held.retry;
    m.word := received_word(f);
    m.half := received_half(f);
    put_message(check_request[f], m);
    ingress[f].state := IN_WAIT_VERDICT;
  end;

  rule "ingress takes verdict"
    !isundefined(check_reply[f].kind)
  ==>
  var id: id_t;
  begin
    if ingress[f].state != IN_WAIT_VERDICT | check_reply[f].kind != VERDICT then
      error "ingress port got a message it does not expect";
    end;
    id := ingress[f].held.id;

    -- no subframe is handed over before the verdict
    if check_reply[f].forward then
      assert !accepted[f][id] "accepted MPDU forwarded twice";
      accepted[f][id] := true;
      accepted_count[f] := accepted_count[f] + 1;
      assert queue_count < QUEUE_DEPTH "egress queue overflow";
      queue[queue_count] := ingress[f].held;
      queue_count := queue_count + 1;
    else
      assert accepted[f][id] "MPDU dropped as a duplicate but never forwarded";
    end;

    undefine check_reply[f];
    undefine ingress[f].held;
    ingress[f].state := IN_IDLE;
  end;

end;

-- received table, one request served at a time in any order
ruleset r: requester_t do
  rule "received table serves request"
    !isundefined(check_request[r].kind)
  ==>
  var m: message_t;
  var reply: message_t;
  var e: entry_t;
  begin
    m := check_request[r];
    undefine check_request[r];
    undefine reply;
    e := received[m.word][m.half];
    switch m.kind
    case CHECK:
      reply.kind := VERDICT;
      reply.forward := !(m.retry & e.valid & e.seq = m.seq);
      if reply.forward then
        received[m.word][m.half].valid := true;
        received[m.word][m.half].seq := m.seq;
      end;
      put_message(check_reply[r], reply);
    case REGISTER_WRITE:
      received[m.word][m.half] := m.entry;
      reply.kind := REGISTER_ACK;
      put_message(check_reply[r], reply);
    case REGISTER_READ:
      reply.kind := REGISTER_ACK;
      reply.entry := e;
      put_message(check_reply[r], reply);
    else
      error "received table got a message it does not expect";
    end;
  end;
end;

-- egress queue and numbering
function head_of_one_flow(n: member_count_t): boolean;
begin
  for i: member_t do
    if i < n & queue[i].flow != queue[0].flow then
      return false;
    end;
  end;
  return true;
end;

ruleset n: 1..AGGREGATE do
  rule "egress builds A-MSDU"
    egress.state = EG_IDLE & queue_count >= n & head_of_one_flow(n)
  ==>
  var m: message_t;
  begin
    egress.flow := queue[0].flow;
    for i: member_t do
      if i < n then
        egress.members[i] := queue[0].id;
        pop_queue();
      end;
    end;
    egress.count := n;
    undefine m;
    m.kind := NUMBER_REQUEST;
    m.half := egress.flow;
    put_message(number_request, m);
    egress.state := EG_WAIT_NUMBER;
  end;
end;

rule "send table serves egress"
  !isundefined(number_request.kind)
==>
var m: message_t;
var reply: message_t;
begin
  m := number_request;
  undefine number_request;
  if m.kind != NUMBER_REQUEST then
    error "send table got a message it does not expect";
  end;
  undefine reply;
  reply.kind := NUMBER;
  reply.seq := send[m.half];
  send[m.half] := (send[m.half] + 1) % SEQ_SPAN;
  put_message(number_reply, reply);
end;

rule "send table serves register port"
  !isundefined(register_request.kind)
==>
var m: message_t;
var reply: message_t;
begin
  m := register_request;
  undefine register_request;
  if m.kind != REGISTER_READ then
    error "send table got a message it does not expect";
  end;
  undefine reply;
  reply.kind := REGISTER_ACK;
  reply.half := m.half;
  reply.seq := send[m.half];
  put_message(register_reply, reply);
end;

rule "egress sends A-MSDU"
  !isundefined(number_reply.kind)
==>
var f: flow_t;
begin
  if egress.state != EG_WAIT_NUMBER | number_reply.kind != NUMBER then
    error "egress got a message it does not expect";
  end;
  f := egress.flow;
  assert number_reply.seq = next_number[f] "sequence number not the next one for its next hop and TID";
  next_number[f] := (next_number[f] + 1) % SEQ_SPAN;
  for i: member_t do
    if i < egress.count then
      assert egress.members[i] + 1 > forwarded_last[f] "MPDU forwarded out of order or twice";
      forwarded_last[f] := egress.members[i] + 1;
      forwarded_count[f] := forwarded_count[f] + 1;
    end;
  end;
  undefine number_reply;
  egress.state := EG_IDLE;
  undefine egress.flow;
  undefine egress.members;
  egress.count := 0;
end;

-- register port, writes to entry {N, TID 5} only
ruleset valid: boolean; seq: 0..1 do
  rule "register write"
    register_port.state = RP_IDLE & register_port.budget > 0
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := REGISTER_WRITE;
    m.word := 0;
    m.half := 1;
    m.entry.valid := valid;
    m.entry.seq := seq;
    put_message(check_request[2], m);
    register_shadow := m.entry;
    register_port.state := RP_WAIT;
    register_port.budget := register_port.budget - 1;
  end;
end;

rule "register read of received entry"
  register_port.state = RP_IDLE & register_port.budget > 0
==>
var m: message_t;
begin
  undefine m;
  m.kind := REGISTER_READ;
  m.word := 0;
  m.half := 1;
  put_message(check_request[2], m);
  register_port.state := RP_WAIT;
  register_port.budget := register_port.budget - 1;
end;

ruleset h: half_t do
  rule "register read of send entry"
    register_port.state = RP_IDLE & register_port.budget > 0
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := REGISTER_READ;
    m.half := h;
    put_message(register_request, m);
    register_port.state := RP_WAIT;
    register_port.budget := register_port.budget - 1;
  end;
end;

rule "register port takes acknowledge"
  !isundefined(check_reply[2].kind)
==>
begin
  if register_port.state != RP_WAIT | check_reply[2].kind != REGISTER_ACK then
    error "register port got a message it does not expect";
  end;
  if !isundefined(check_reply[2].entry.valid) then
    assert check_reply[2].entry = register_shadow "register read differs from the last write";
  end;
  undefine check_reply[2];
  register_port.state := RP_IDLE;
end;

rule "register port takes send entry"
  !isundefined(register_reply.kind)
==>
begin
  if register_port.state != RP_WAIT | register_reply.kind != REGISTER_ACK then
    error "register port got a message it does not expect";
  end;
  undefine register_reply;
  register_port.state := RP_IDLE;
end;

-- every message delivered and every accepted MPDU sent
rule "finished"
  transmitter[0].state = TX_DONE & transmitter[1].state = TX_DONE
  & ingress[0].state = IN_IDLE & ingress[1].state = IN_IDLE
  & ingress[0].count = 0 & ingress[1].count = 0
  & queue_count = 0 & egress.state = EG_IDLE
  & register_port.state = RP_IDLE
==>
begin
  for f: flow_t do
    assert forwarded_count[f] = accepted_count[f] "accepted MPDU never left the block";
    assert isundefined(air[f].kind) & isundefined(acknowledge[f].kind) "message left in a channel";
  end;
  for r: requester_t do
    assert isundefined(check_request[r].kind) & isundefined(check_reply[r].kind) "message left at the received table";
  end;
  assert isundefined(number_request.kind) & isundefined(number_reply.kind)
    & isundefined(register_request.kind) & isundefined(register_reply.kind)
    "message left at the send table";
end;

-- the send entry runs one ahead while its number is on the way to egress
invariant "send entry matches the numbers sent"
  forall f: flow_t do
    send[f] = next_number[f]
    | (egress.state = EG_WAIT_NUMBER & egress.flow = f
       & send[f] = (next_number[f] + 1) % SEQ_SPAN)
  end;
