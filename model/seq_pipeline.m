-- table 0: received table, for ingress ports 0 to 2 and the register port
-- table 1: send table, for egress ports 0 to 2 and the register port
-- each table holds only the word that every request meets on, the rule
-- "clock" is one edge, and requests are raised between edges

-- each start state drives one table and leaves the other idle, because the
-- tables share only the register port, whose accesses to one table look to
-- the other like idle cycles, which the model already has. driving both
-- would explore the product of the two state spaces.

const
  PORTS: 3;
  REGISTER: 3;
  SEQ_SPAN: 2;
  GRANT_WAIT: 7;

type
  table_t: 0..1;
  requester_t: 0..3;
  port_t: 0..PORTS-1;
  half_t: 0..1;
  seq_t: 0..SEQ_SPAN-1;
  wait_t: 0..GRANT_WAIT;

  entry_t: record
    valid: boolean;
    seq: seq_t;
  end;

  word_t: array [half_t] of entry_t;

  operation_t: enum { TRAFFIC, REGISTER_WRITE, REGISTER_READ };

  request_t: record
    operation: operation_t;
    half: half_t;
    seq: seq_t;
    retry: boolean;
    valid: boolean;
  end;

  table_state_t: record
    sram: word_t;
    pointer: requester_t;
    pending: array [requester_t] of boolean;
    waited: array [requester_t] of wait_t;
    busy: boolean;
    stalled: boolean;
    granted: requester_t;
    request: request_t;
    read_data: word_t;
    reference: word_t;
  end;

  register_state_t: enum { REGISTER_IDLE, REGISTER_PENDING, REGISTER_GRANTED };

var
  observed: table_t;
  table: array [table_t] of table_state_t;
  register_state: register_state_t;
  register_table: table_t;
  register_request: request_t;

-- reference: each request applied whole to its own entry
function reference_entry(t: table_t; e: entry_t; q: request_t): entry_t;
var
  result: entry_t;
begin
  result := e;
  switch q.operation
  case TRAFFIC:
    if t = 0 then
      if !(q.retry & e.valid & e.seq = q.seq) then
        result.valid := true;
        result.seq := q.seq;
      end;
    else
      result.seq := (e.seq + 1) % SEQ_SPAN;
    end;
  case REGISTER_WRITE:
    result.valid := q.valid;
    result.seq := q.seq;
  case REGISTER_READ:
  end;
  return result;
end;

-- write cycle: new word from the registered read data
function write_word(t: table_t; read_data: word_t; q: request_t): word_t;
var
  word: word_t;
  selected: entry_t;
begin
  word := read_data;
  selected := read_data[q.half];
  switch q.operation
  case TRAFFIC:
    if t = 0 then
      if !q.retry | !selected.valid | selected.seq != q.seq then
        word[q.half].valid := true;
        word[q.half].seq := q.seq;
      end;
    else
      word[q.half].seq := (selected.seq + 1) % SEQ_SPAN;
    end;
  case REGISTER_WRITE:
    word[q.half].valid := q.valid;
    word[q.half].seq := q.seq;
  case REGISTER_READ:
  end;
  return word;
end;

function first_pending(t: table_t): requester_t;
var
  r: requester_t;
begin
  r := table[t].pointer;
  for i: requester_t do
    if table[t].pending[r] then
      return r;
    end;
    r := (r + 1) % 4;
  end;
  error "no request pending";
  return r;
end;

function any_pending(t: table_t): boolean;
begin
  return exists r: requester_t do table[t].pending[r] end;
end;

-- one edge of one table, with the traffic fields chosen at the grant
procedure edge(t: table_t; half: half_t; seq: seq_t; retry: boolean);
var
  sram_before: word_t;
  g: requester_t;
  q: request_t;
  was_busy: boolean;
begin
  sram_before := table[t].sram;
  was_busy := table[t].busy;

  -- write cycle ends
  if was_busy then
    table[t].sram := write_word(t, table[t].read_data, table[t].request);
    assert table[t].sram = table[t].reference "lost update";
    if table[t].granted = REGISTER then
      register_state := REGISTER_IDLE;
      undefine register_table;
      undefine register_request;
    end;
    table[t].busy := false;
    undefine table[t].granted;
    undefine table[t].request;
    undefine table[t].read_data;
  end;

  -- a request is granted within seven edges of being raised
  for r: requester_t do
    if table[t].pending[r] then
      assert table[t].waited[r] < GRANT_WAIT "request not granted in time";
      table[t].waited[r] := table[t].waited[r] + 1;
    end;
  end;

  -- grant cycle ends, no grant in the write cycle
  if !was_busy & any_pending(t) then
    g := first_pending(t);
    if g = REGISTER then
      q := register_request;
      register_state := REGISTER_GRANTED;
    else
      undefine q;
      q.operation := TRAFFIC;
      q.half := half;
      if t = 0 then
        q.seq := seq;
        q.retry := retry;
      end;
    end;

    table[t].read_data := sram_before;
    assert table[t].read_data = table[t].reference "read did not see the last write";
    table[t].reference[q.half] := reference_entry(t, table[t].reference[q.half], q);

    table[t].busy := true;
    table[t].granted := g;
    table[t].request := q;
    table[t].pending[g] := false;
    undefine table[t].waited[g];
    table[t].pointer := (g + 1) % 4;
  end;

  if any_pending(t) & !(table[t].busy & !was_busy) then
    assert !table[t].stalled "request pending for two cycles with no grant";
    table[t].stalled := true;
  else
    table[t].stalled := false;
  end;
end;

ruleset o: table_t do
startstate "reset"
begin
  observed := o;
  for t: table_t do
    for h: half_t do
      table[t].sram[h].valid := false;
      table[t].sram[h].seq := 0;
    end;
    table[t].reference := table[t].sram;
    table[t].pointer := 0;
    for r: requester_t do
      table[t].pending[r] := false;
    end;
    undefine table[t].waited;
    table[t].busy := false;
    table[t].stalled := false;
    undefine table[t].granted;
    undefine table[t].request;
    undefine table[t].read_data;
  end;
  register_state := REGISTER_IDLE;
  undefine register_table;
  undefine register_request;
end;
end;

-- traffic requests
ruleset t: table_t; p: port_t do
  rule "port raises request"
    t = observed & !table[t].pending[p] & !(table[t].busy & table[t].granted = p)
  ==>
  begin
    table[t].pending[p] := true;
    table[t].waited[p] := 0;
  end;
end;

-- register port, one access at a time
ruleset t: table_t; h: half_t; valid: boolean; seq: seq_t do
  rule "register write"
    t = observed & register_state = REGISTER_IDLE
  ==>
  begin
    register_state := REGISTER_PENDING;
    register_table := t;
    undefine register_request;
    register_request.operation := REGISTER_WRITE;
    register_request.half := h;
    register_request.valid := valid;
    register_request.seq := seq;
    table[t].pending[REGISTER] := true;
    table[t].waited[REGISTER] := 0;
  end;
end;

ruleset t: table_t; h: half_t do
  rule "register read"
    t = observed & register_state = REGISTER_IDLE
  ==>
  begin
    register_state := REGISTER_PENDING;
    register_table := t;
    undefine register_request;
    register_request.operation := REGISTER_READ;
    register_request.half := h;
    table[t].pending[REGISTER] := true;
    table[t].waited[REGISTER] := 0;
  end;
end;

-- clock edge
ruleset received_half: half_t; seq: seq_t; retry: boolean; send_half: half_t do
  rule "clock"
    true
  ==>
  begin
    edge(0, received_half, seq, retry);
    edge(1, send_half, 0, false);
  end;
end;
