-- E0 to E1 pipeline of one crossbar output, cycle by cycle, two sources, depth 2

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
  stall_count_t: 0..2;

  -- offer at the I2 input: none, a flit that is not last, a last flit
  offer_t: 0..2;

  flit_t: record
    tag: tag_t;
    last: boolean;
    data: sequence_t;
  end;

  stage_t: record
    valid: boolean;
    flit: flit_t;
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
  -- source tiles, spine edge
  i2: array [source_t] of stage_t;
  credits: array [source_t] of credit_t;
  next_sequence: array [source_t] of sequence_t;
  packet_open: array [source_t] of boolean;

  -- repeaters and E0 registers
  repeater: array [source_t] of stage_t;
  e0: array [source_t] of stage_t;
  credit_out: array [source_t] of boolean;

  -- crosspoint buffers
  buffer: array [source_t] of array [slot_t] of stage_t;
  read_ptr: array [source_t] of slot_t;
  write_ptr: array [source_t] of slot_t;

  -- arbiter
  holder: owner_t;
  round_robin: source_t;

  -- egress skid
  skid: array [0..SKID-1] of skid_entry_t;
  skid_count: skid_count_t;
  room: boolean;

  -- scoreboard
  sent_last: array [source_t] of array [sequence_t] of boolean;
  egress_owner: owner_t;
  cut_through: boolean;
  stalls: stall_count_t;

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

function all_empty(): boolean;
begin
  return forall s: source_t do buffer_count(s) = 0 endforall;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- Sequence numbers count from the next flit that the egress expects.
-- Every flit of a source moves down by one when one of its flits leaves, because
-- the design compares tags only for equality and absolute values would multiply the states.
procedure step_down(var stage: stage_t);
begin
  if stage.valid then
    assert stage.flit.data > 0 "two live flits of one source carry the same sequence number";
    stage.flit.data := stage.flit.data - 1;
    stage.flit.tag := (stage.flit.tag + TAGS - 1) % TAGS;
  end;
end;

procedure rebase(s: source_t);
begin
  step_down(i2[s]);
  step_down(repeater[s]);
  step_down(e0[s]);
  for i: slot_t do
    step_down(buffer[s][i]);
  end;
  for i := 0 to SKID - 1 do
    if i < skid_count then
      if skid[i].source = s then
        assert skid[i].flit.data > 0 "two live flits of one source carry the same sequence number";
        skid[i].flit.data := skid[i].flit.data - 1;
        skid[i].flit.tag := (skid[i].flit.tag + TAGS - 1) % TAGS;
      end;
    end;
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

procedure clear_packet_ghosts();
begin
  undefine cut_through;
  undefine stalls;
end;

-- One clock edge
-- Every register takes its next value from the values before the edge.
procedure clock(offer: array [source_t] of offer_t; ready: boolean);
var spend: array [source_t] of boolean;
    bypass_request: array [source_t] of boolean;
    buffered_request: array [source_t] of boolean;
    next_credit_out: array [source_t] of boolean;
    found: boolean;
    by_bypass: boolean;
    winner: source_t;
    candidate: source_t;
    flit: flit_t;
    head: skid_entry_t;
    popped: boolean;
    packet_start: boolean;
begin
  -- requests
  for s: source_t do
    if holder.open then
      bypass_request[s] := e0[s].valid & room & holder.source = s & buffer_count(s) = 0;
    else
      bypass_request[s] := e0[s].valid & room & all_empty();
    end;
    buffered_request[s] := room & buffer_count(s) > 0;
  end;

  -- arbitration
  found := false;
  packet_start := !holder.open;
  if holder.open then
    if bypass_request[holder.source] | buffered_request[holder.source] then
      found := true;
      winner := holder.source;
    end;
  else
    for i := 0 to SOURCES - 1 do
      candidate := (round_robin + i) % SOURCES;
      if !found & (bypass_request[candidate] | buffered_request[candidate]) then
        found := true;
        winner := candidate;
      end;
    end;
  end;
  if found then
    by_bypass := bypass_request[winner];
    if by_bypass then
      flit := e0[winner].flit;
    else
      flit := buffer[winner][read_ptr[winner]].flit;
    end;
  end;

  -- E1 write of every arriving flit
  for s: source_t do
    if e0[s].valid then
      assert !buffer[s][write_ptr[s]].valid "flit arrives at a full buffer";
      buffer[s][write_ptr[s]] := e0[s];
      write_ptr[s] := (write_ptr[s] + 1) % DEPTH;
    end;
  end;

  -- retire by tag and credit return
  for s: source_t do
    next_credit_out[s] := false;
  end;
  if found then
    assert buffer[winner][read_ptr[winner]].valid
           & buffer[winner][read_ptr[winner]].flit.tag = flit.tag
      "retire by tag misses the head of the buffer";
    clear_stage(buffer[winner][read_ptr[winner]]);
    read_ptr[winner] := (read_ptr[winner] + 1) % DEPTH;
    next_credit_out[winner] := true;
  end;

  -- packet ghosts for the backpressure case
  if found & packet_start then
    cut_through := by_bypass;
    stalls := 0;
  end;
  if (found & packet_start) | holder.open then
    if skid_count > 0 & !ready & stalls < 2 then
      stalls := stalls + 1;
    end;
  end;

  -- egress handshake
  popped := skid_count > 0 & ready;
  if popped then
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
  end;

  -- skid push and room flag
  if found then
    assert skid_count < SKID "grant without room in the egress skid";
    skid[skid_count].source := winner;
    skid[skid_count].flit := flit;
    skid_count := skid_count + 1;
  end;
  room := skid_count <= SKID - 1;

  -- packet hold
  if found then
    if flit.last then
      undefine holder;
      holder.open := false;
      round_robin := (winner + 1) % SOURCES;
      clear_packet_ghosts();
    else
      holder.open := true;
      holder.source := winner;
    end;
  end;

  -- credit counters at the spine edge
  -- A credit pulse loaded at E1 is counted one edge later, which closes the four-edge loop.
  for s: source_t do
    assert !credit_out[s] | credits[s] < DEPTH "credit returned while every credit is home";
    spend[s] := i2[s].valid & credits[s] > 0;
    if spend[s] then
      credits[s] := credits[s] - 1;
    end;
    if credit_out[s] then
      credits[s] := credits[s] + 1;
    end;
    credit_out[s] := next_credit_out[s];
  end;

  -- row bus
  for s: source_t do
    e0[s] := repeater[s];
    if spend[s] then
      repeater[s] := i2[s];
    else
      clear_stage(repeater[s]);
    end;
  end;

  -- I2 load
  for s: source_t do
    if !i2[s].valid | spend[s] then
      if offer[s] = 0 then
        clear_stage(i2[s]);
      else
        assert next_sequence[s] < SEQUENCE - 1 "more flits alive than sequence numbers";
        assert isundefined(sent_last[s][next_sequence[s]]) "sequence number reused while its flit is alive";
        i2[s].valid := true;
        i2[s].flit.tag := next_sequence[s] % TAGS;
        i2[s].flit.data := next_sequence[s];
        i2[s].flit.last := offer[s] = 2;
        sent_last[s][next_sequence[s]] := offer[s] = 2;
        next_sequence[s] := next_sequence[s] + 1;
        packet_open[s] := offer[s] = 1;
      end;
    end;
  end;

  if popped then
    rebase(head.source);
  end;
end;

function can_load(s: source_t; offer: offer_t): boolean;
begin
  return offer = 0 | ((!i2[s].valid | credits[s] > 0) & (offer = 2 | !packet_open[s]));
end;

startstate "reset"
begin
  undefine sent_last;
  undefine skid;
  for s: source_t do
    clear_stage(i2[s]);
    credits[s] := DEPTH;
    next_sequence[s] := 0;
    packet_open[s] := false;
    clear_stage(repeater[s]);
    clear_stage(e0[s]);
    credit_out[s] := false;
    for i: slot_t do
      clear_stage(buffer[s][i]);
    end;
    read_ptr[s] := 0;
    write_ptr[s] := 0;
  end;
  undefine holder;
  holder.open := false;
  round_robin := 0;
  skid_count := 0;
  room := true;
  undefine egress_owner;
  egress_owner.open := false;
  clear_packet_ghosts();
end;

-- Inputs of one cycle
-- A source offers a flit only when its I2 register can take one, so that no rule repeats another.
ruleset offer0: offer_t; offer1: offer_t; ready: boolean do
  rule "clock edge"
    can_load(0, offer0) & can_load(1, offer1) & (ready | skid_count > 0)
  ==>
  var offer: array [source_t] of offer_t;
  begin
    offer[0] := offer0;
    offer[1] := offer1;
    clock(offer, ready);
  end;
end;

-- Properties
invariant "credits are conserved"
  forall s: source_t do
    credits[s] + (repeater[s].valid ? 1 : 0) + (e0[s].valid ? 1 : 0)
    + buffer_count(s) + (credit_out[s] ? 1 : 0) = DEPTH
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

invariant "the room flag matches the skid"
  room = (skid_count < SKID);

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
      credits[s] = DEPTH & !i2[s].valid & !packet_open[s]
    endforall;

cover "two first flits meet at E0"
  !holder.open & room & all_empty()
  & forall s: source_t do e0[s].valid endforall;

cover "a cut-through packet ends from its buffer after a one-cycle stall"
  holder.open & cut_through & stalls = 1 & room
  & buffer_count(holder.source) > 0 & buffer[holder.source][read_ptr[holder.source]].flit.last;
