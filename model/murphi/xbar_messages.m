-- Egress protocol of one crossbar output as messages, two sources, depth 2

const
  SOURCES: 2;
  DEPTH: 2;
  TAGS: 4;
  SEQUENCE: 8;
  SKID: 2;

type
  source_t: 0..SOURCES-1;
  slot_t: 0..DEPTH-1;
  tag_t: 0..TAGS-1;
  sequence_t: 0..SEQUENCE-1;
  credit_t: 0..DEPTH;
  skid_count_t: 0..SKID;

  flit_t: record
    tag: tag_t;
    last: boolean;
    data: sequence_t;
  end;

  entry_t: record
    valid: boolean;
    flit: flit_t;
  end;

  request_kind_t: enum { BYPASS, BUFFERED };

  request_t: record
    valid: boolean;
    kind: request_kind_t;
    tag: tag_t;
    last: boolean;
  end;

  reply_kind_t: enum { GRANT, DENY };

  reply_t: record
    valid: boolean;
    kind: reply_kind_t;
    tag: tag_t;
  end;

  owner_t: record
    open: boolean;
    source: source_t;
  end;

  skid_entry_t: record
    source: source_t;
    flit: flit_t;
  end;

var
  -- ingress side
  credits: array [source_t] of credit_t;
  next_sequence: array [source_t] of sequence_t;
  packet_open: array [source_t] of boolean;

  -- row bus and credit wires
  row_bus: array [source_t] of array [slot_t] of flit_t;
  row_count: array [source_t] of credit_t;
  credit_bus: array [source_t] of credit_t;

  -- crosspoint buffers
  buffer: array [source_t] of array [slot_t] of entry_t;
  read_ptr: array [source_t] of slot_t;
  write_ptr: array [source_t] of slot_t;
  request: array [source_t] of request_t;
  reply: array [source_t] of reply_t;

  -- arbiter
  holder: owner_t;
  round_robin: source_t;

  -- egress skid
  skid: array [0..SKID-1] of skid_entry_t;
  skid_count: skid_count_t;

  -- scoreboard
  sent_last: array [source_t] of array [sequence_t] of boolean;
  egress_owner: owner_t;

function buffer_count(s: source_t): credit_t;
var count: credit_t;
begin
  count := 0;
  for i: slot_t do
    if buffer[s][i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function others_empty(s: source_t): boolean;
begin
  return forall r: source_t do r = s | buffer_count(r) = 0 endforall;
end;

procedure step_down(var flit: flit_t);
begin
  assert flit.data > 0 "two live flits of one source carry the same sequence number";
  flit.data := flit.data - 1;
  flit.tag := (flit.tag + TAGS - 1) % TAGS;
end;

-- Sequence numbers count from the next flit that the egress expects.
-- Every flit and tag of a source moves down by one when one of its flits leaves, because
-- the protocol compares tags only for equality and absolute values would multiply the states.
procedure rebase(s: source_t);
begin
  for i: slot_t do
    if i < row_count[s] then
      step_down(row_bus[s][i]);
    end;
    if buffer[s][i].valid then
      step_down(buffer[s][i].flit);
    end;
  end;
  for i := 0 to SKID - 1 do
    if i < skid_count then
      if skid[i].source = s then
        step_down(skid[i].flit);
      end;
    end;
  end;
  if request[s].valid then
    request[s].tag := (request[s].tag + TAGS - 1) % TAGS;
  end;
  if reply[s].valid & reply[s].kind = GRANT then
    reply[s].tag := (reply[s].tag + TAGS - 1) % TAGS;
  end;
  for i := 0 to SEQUENCE - 2 do
    if isundefined(sent_last[s][i + 1]) then
      undefine sent_last[s][i];
    else
      sent_last[s][i] := sent_last[s][i + 1];
    end;
  end;
  undefine sent_last[s][SEQUENCE - 1];
  next_sequence[s] := next_sequence[s] - 1;
end;

procedure clear_request(s: source_t);
begin
  undefine request[s];
  request[s].valid := false;
end;

procedure clear_reply(s: source_t);
begin
  undefine reply[s];
  reply[s].valid := false;
end;

startstate "reset"
begin
  undefine row_bus;
  undefine buffer;
  undefine skid;
  undefine sent_last;
  for s: source_t do
    credits[s] := DEPTH;
    next_sequence[s] := 0;
    packet_open[s] := false;
    row_count[s] := 0;
    credit_bus[s] := 0;
    read_ptr[s] := 0;
    write_ptr[s] := 0;
    for i: slot_t do
      buffer[s][i].valid := false;
    end;
    clear_request(s);
    clear_reply(s);
  end;
  undefine holder;
  holder.open := false;
  round_robin := 0;
  skid_count := 0;
  undefine egress_owner;
  egress_owner.open := false;
end;

-- Ingress
-- Packets are one or two flits long, so the second flit of a packet is always last.
ruleset s: source_t; last: boolean do
  rule "source sends a flit"
    credits[s] > 0 & (!packet_open[s] | last)
  ==>
  begin
    assert row_count[s] < DEPTH "row bus carries more flits than the buffer holds";
    assert next_sequence[s] < SEQUENCE - 1 "more flits alive than sequence numbers";
    assert isundefined(sent_last[s][next_sequence[s]]) "sequence number reused while its flit is alive";
    row_bus[s][row_count[s]].tag := next_sequence[s] % TAGS;
    row_bus[s][row_count[s]].last := last;
    row_bus[s][row_count[s]].data := next_sequence[s];
    row_count[s] := row_count[s] + 1;
    sent_last[s][next_sequence[s]] := last;
    credits[s] := credits[s] - 1;
    next_sequence[s] := next_sequence[s] + 1;
    packet_open[s] := !last;
  end;
end;

ruleset s: source_t do
  rule "source takes a credit"
    credit_bus[s] > 0
  ==>
  begin
    assert credits[s] < DEPTH "credit returned while every credit is home";
    credit_bus[s] := credit_bus[s] - 1;
    credits[s] := credits[s] + 1;
  end;
end;

-- Crosspoint buffer
-- Every arriving flit is written, and raises a bypass request only if it found its buffer empty.
ruleset s: source_t do
  rule "flit arrives at its crosspoint buffer"
    row_count[s] > 0
  ==>
  var flit: flit_t;
      was_empty: boolean;
  begin
    flit := row_bus[s][0];
    for i := 0 to DEPTH - 2 do
      row_bus[s][i] := row_bus[s][i + 1];
    end;
    undefine row_bus[s][DEPTH - 1];
    row_count[s] := row_count[s] - 1;

    assert !buffer[s][write_ptr[s]].valid "flit arrives at a full buffer";
    was_empty := buffer_count(s) = 0;
    buffer[s][write_ptr[s]].valid := true;
    buffer[s][write_ptr[s]].flit := flit;
    write_ptr[s] := (write_ptr[s] + 1) % DEPTH;

    if was_empty then
      assert !request[s].valid & !reply[s].valid "bypass request while a request is open";
      request[s].valid := true;
      request[s].kind := BYPASS;
      request[s].tag := flit.tag;
      request[s].last := flit.last;
    end;
  end;

  rule "buffer requests its head"
    buffer_count(s) > 0 & !request[s].valid & !reply[s].valid
  ==>
  begin
    request[s].valid := true;
    request[s].kind := BUFFERED;
    request[s].tag := buffer[s][read_ptr[s]].flit.tag;
    request[s].last := buffer[s][read_ptr[s]].flit.last;
  end;

  rule "buffer takes its reply"
    reply[s].valid
  ==>
  begin
    if reply[s].kind = GRANT then
      assert buffer[s][read_ptr[s]].valid & buffer[s][read_ptr[s]].flit.tag = reply[s].tag
        "retire by tag misses the head of the buffer";
      assert skid_count < SKID "grant without room in the egress skid";
      skid[skid_count].source := s;
      skid[skid_count].flit := buffer[s][read_ptr[s]].flit;
      skid_count := skid_count + 1;
      undefine buffer[s][read_ptr[s]];
      buffer[s][read_ptr[s]].valid := false;
      read_ptr[s] := (read_ptr[s] + 1) % DEPTH;
      assert credit_bus[s] < DEPTH "more credits on the wires than the buffer holds";
      credit_bus[s] := credit_bus[s] + 1;
    end;
    clear_reply(s);
  end;
end;

-- Arbiter
-- One grant is open at a time, because grant, select and retire are one cycle in the tile.
-- A bypass request that does not win is denied at once and comes back as a buffered request.
rule "arbiter decides"
  (exists s: source_t do request[s].valid endexists)
  & (forall s: source_t do !reply[s].valid endforall)
==>
var found: boolean;
    winner: source_t;
    candidate: source_t;
begin
  found := false;
  if skid_count < SKID then
    if holder.open then
      if request[holder.source].valid then
        found := true;
        winner := holder.source;
      end;
    else
      for i := 0 to SOURCES - 1 do
        candidate := (round_robin + i) % SOURCES;
        if !found & request[candidate].valid
           & (request[candidate].kind = BUFFERED | others_empty(candidate)) then
          found := true;
          winner := candidate;
        end;
      end;
    end;
  end;

  if found then
    if request[winner].last then
      undefine holder;
      holder.open := false;
      round_robin := (winner + 1) % SOURCES;
    else
      holder.open := true;
      holder.source := winner;
    end;
  end;

  for s: source_t do
    if found & s = winner then
      reply[s].valid := true;
      reply[s].kind := GRANT;
      reply[s].tag := request[s].tag;
      clear_request(s);
    elsif request[s].valid & request[s].kind = BYPASS then
      reply[s].valid := true;
      reply[s].kind := DENY;
      undefine reply[s].tag;
      clear_request(s);
    end;
  end;
end;

-- Egress handshake
rule "egress takes a flit"
  skid_count > 0
==>
var head: skid_entry_t;
begin
  head := skid[0];
  assert head.flit.data = 0 "flit leaves out of order, lost or repeated";
  assert head.flit.tag = head.flit.data % TAGS "flit leaves with another flit's fields";
  assert head.flit.last = sent_last[head.source][head.flit.data] "flit leaves with a changed last";
  assert !egress_owner.open | egress_owner.source = head.source "packets interleave on the egress";

  undefine sent_last[head.source][0];
  if head.flit.last then
    undefine egress_owner;
    egress_owner.open := false;
  else
    egress_owner.open := true;
    egress_owner.source := head.source;
  end;

  for i := 0 to SKID - 2 do
    skid[i] := skid[i + 1];
  end;
  undefine skid[SKID - 1];
  skid_count := skid_count - 1;
  rebase(head.source);
end;

-- Properties
invariant "credits are conserved"
  forall s: source_t do
    credits[s] + row_count[s] + buffer_count(s) + credit_bus[s] = DEPTH
  endforall;

invariant "buffer entries lie between the pointers"
  forall s: source_t do
    forall i: slot_t do
      buffer[s][(read_ptr[s] + i) % DEPTH].valid = (i < buffer_count(s))
    endforall
  endforall;

invariant "a buffer entry is owned by one flit"
  forall s: source_t do
    forall i: slot_t do
      forall j: slot_t do
        i = j | !buffer[s][i].valid | !buffer[s][j].valid
        | buffer[s][i].flit.tag != buffer[s][j].flit.tag
      endforall
    endforall
  endforall;

invariant "the skid changes packet only after a last flit"
  forall i: 0..SKID-2 do
    i + 1 >= skid_count | skid[i].source = skid[i + 1].source | skid[i].flit.last
  endforall;

invariant "an open output owns the newest skid flit"
  !holder.open | skid_count = 0 | skid[skid_count - 1].flit.last
  | skid[skid_count - 1].source = holder.source;

liveness "the output drains"
  !holder.open & skid_count = 0
  & forall s: source_t do
      credits[s] = DEPTH & !packet_open[s] & !request[s].valid & !reply[s].valid
    endforall;

cover "two bypass requests meet"
  forall s: source_t do request[s].valid & request[s].kind = BYPASS endforall;

cover "open packet falls back to its buffer"
  holder.open & request[holder.source].valid & request[holder.source].kind = BUFFERED;
