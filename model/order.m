-- credits, residue releases and OMs that deliver each queue in seq order

const
  MMS: 2;
  OMS: 1;
  QUEUES: 2;
  CELLS: 3;
  CREDIT_POOL: 3;
  COPY_FLOOR: 1;
  RELEASE_MIN: 1;
  RES_ENTRIES: 6;
  RES_RING: 6;
  CHANNEL: 12;
  FANOUT_KINDS: 1;

type
  mm_t: scalarset(MMS);
  om_t: 0..OMS-1;
  queue_t: scalarset(QUEUES);
  seq_t: 0..CELLS-1;
  count_t: 0..CELLS;
  fanout_t: array [om_t] of boolean;
  kind_t: enum { DISPATCH, RELEASE };

  message_t: record
    kind: kind_t;
    queue: queue_t;
    seq: seq_t;
    copy: fanout_t;
    om: om_t;
  end;

  entry_t: record
    queue: queue_t;
    seq: seq_t;
    mask: fanout_t;
  end;

  held_t: record
    valid: boolean;
    sent: fanout_t;
  end;

var
  -- queues at the IMs
  fanout: array [queue_t] of fanout_t;
  next: array [queue_t] of count_t;
  place: array [queue_t] of array [seq_t] of mm_t;

  -- dispatcher credit counters and residue engines
  credit: array [mm_t] of array [om_t] of 0..CREDIT_POOL;
  residue: array [mm_t] of array [0..RES_ENTRIES-1] of entry_t;
  residue_count: array [mm_t] of 0..RES_ENTRIES;

  -- mm_* and mm_rel_* to each MM, in order
  channel: array [mm_t] of array [0..CHANNEL-1] of message_t;
  channel_count: array [mm_t] of 0..CHANNEL;

  -- MM buffers
  held: array [mm_t] of array [queue_t] of array [seq_t] of held_t;

  -- OM slots and the next seq each OM delivers
  slot: array [om_t] of array [queue_t] of array [seq_t] of boolean;
  expect: array [om_t] of array [queue_t] of count_t;

  -- om_credit pulses on their way back
  om_return: array [mm_t] of array [om_t] of 0..CREDIT_POOL;

function empty_mask(mask: fanout_t): boolean;
begin
  for o: om_t do
    if mask[o] then
      return false;
    end;
  end;
  return true;
end;

function delivered_all(): boolean;
begin
  for o: om_t do
    for q: queue_t do
      if fanout[q][o] & expect[o][q] < CELLS then
        return false;
      end;
    end;
  end;
  return true;
end;

function outstanding(m: mm_t; o: om_t): 0..QUEUES*CELLS;
var
  n: 0..QUEUES*CELLS;
begin
  n := 0;
  for q: queue_t do
    for s: seq_t do
      if slot[o][q][s] then
        if place[q][s] = m then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function in_order(o: om_t; q: queue_t): boolean;
begin
  if expect[o][q] = CELLS then
    return false;
  end;
  return slot[o][q][expect[o][q]];
end;

procedure send(m: mm_t; message: message_t);
begin
  if channel_count[m] = CHANNEL then
    error "channel to the MM is too short for the model";
  end;
  channel[m][channel_count[m]] := message;
  channel_count[m] := channel_count[m] + 1;
end;

procedure take_credit(m: mm_t; o: om_t);
begin
  if credit[m][o] = 0 then
    error "om credit below zero";
  end;
  credit[m][o] := credit[m][o] - 1;
end;

procedure send_copy(q: queue_t; s: seq_t; o: om_t);
begin
  if slot[o][q][s] | expect[o][q] > s then
    error "copy sent twice";
  end;
  slot[o][q][s] := true;
end;

-- ring rows leave from the head only, once their mask is empty
procedure advance_head(m: mm_t);
begin
  while residue_count[m] > 0 & empty_mask(residue[m][0].mask) do
    for e: 0..RES_ENTRIES-2 do
      if e + 1 < residue_count[m] then
        residue[m][e] := residue[m][e + 1];
      end;
    end;
    residue_count[m] := residue_count[m] - 1;
    undefine residue[m][residue_count[m]];
  end;
end;

procedure clear_all();
begin
  for q: queue_t do
    next[q] := 0;
    undefine place[q];
  end;
  for m: mm_t do
    residue_count[m] := 0;
    undefine residue[m];
    channel_count[m] := 0;
    undefine channel[m];
    for q: queue_t do
      for s: seq_t do
        undefine held[m][q][s];
        held[m][q][s].valid := false;
      end;
    end;
    for o: om_t do
      credit[m][o] := CREDIT_POOL;
      om_return[m][o] := 0;
    end;
  end;
  for o: om_t do
    for q: queue_t do
      expect[o][q] := 0;
      for s: seq_t do
        slot[o][q][s] := false;
      end;
    end;
  end;
end;

-- kind 0 sends a queue to every OM, kinds 1 and 2 to OM 0 or OM 1 alone
ruleset f0: 0..FANOUT_KINDS-1; f1: 0..FANOUT_KINDS-1 do
  startstate "reset"
  var
    kind: 0..FANOUT_KINDS-1;
    first: boolean;
  begin
    clear_all();
    first := true;
    for q: queue_t do
      kind := first ? f0 : f1;
      first := false;
      for o: om_t do
        fanout[q][o] := kind = 0 | (kind = 1 & o = 0) | (kind = 2 & o = 1);
      end;
    end;
  end;
end;

-- the next cell of a queue, in seq order, to any MM with residue space
ruleset q: queue_t; m: mm_t do
  rule "dispatch"
    next[q] < CELLS & residue_count[m] < RES_ENTRIES
  ==>
  var
    message: message_t;
    rest: fanout_t;
  begin
    message.kind := DISPATCH;
    message.queue := q;
    message.seq := next[q];
    undefine message.om;
    for o: om_t do
      message.copy[o] := fanout[q][o] & credit[m][o] >= COPY_FLOOR + 1;
      if message.copy[o] then
        take_credit(m, o);
      end;
      rest[o] := fanout[q][o] & !message.copy[o];
    end;

    if !empty_mask(rest) then
      residue[m][residue_count[m]].queue := q;
      residue[m][residue_count[m]].seq := next[q];
      residue[m][residue_count[m]].mask := rest;
      residue_count[m] := residue_count[m] + 1;
    end;

    place[q][next[q]] := m;
    next[q] := next[q] + 1;
    send(m, message);
  end;
end;

-- oldest ring entry for the OM (entries past RES_RING are still in the insert queue)
ruleset m: mm_t; o: om_t do
  rule "release"
    exists e: 0..RES_ENTRIES-1 do e < residue_count[m] & e < RES_RING & residue[m][e].mask[o] endexists
    & credit[m][o] >= RELEASE_MIN
  ==>
  var
    message: message_t;
    oldest: 0..RES_ENTRIES-1;
  begin
    oldest := RES_ENTRIES - 1;
    for e: 0..RES_ENTRIES-1 do
      if e < residue_count[m] & residue[m][e].mask[o] & e < oldest then
        oldest := e;
      end;
    end;
    take_credit(m, o);
    message.kind := RELEASE;
    message.queue := residue[m][oldest].queue;
    message.seq := residue[m][oldest].seq;
    message.om := o;
    undefine message.copy;
    send(m, message);
    residue[m][oldest].mask[o] := false;
    advance_head(m);
  end;
end;

-- MM takes the next message
ruleset m: mm_t do
  rule "mm receive"
    channel_count[m] > 0
  ==>
  var
    message: message_t;
    q: queue_t;
    s: seq_t;
    done: boolean;
  begin
    message := channel[m][0];
    for i: 0..CHANNEL-2 do
      channel[m][i] := channel[m][i + 1];
    end;
    channel_count[m] := channel_count[m] - 1;
    undefine channel[m][channel_count[m]];
    q := message.queue;
    s := message.seq;

    switch message.kind
    case DISPATCH:
      if held[m][q][s].valid then
        error "dispatch of a cell the MM already holds";
      end;
      held[m][q][s].valid := true;
      held[m][q][s].sent := message.copy;
      for o: om_t do
        if message.copy[o] then
          send_copy(q, s, o);
        end;
      end;

    case RELEASE:
      if !held[m][q][s].valid then
        error "release for a cell the MM does not hold";
      end;
      if !fanout[q][message.om] then
        error "release outside the fanout";
      end;
      if held[m][q][s].sent[message.om] then
        error "copy released twice";
      end;
      held[m][q][s].sent[message.om] := true;
      send_copy(q, s, message.om);
    end;

    done := true;
    for o: om_t do
      if fanout[q][o] & !held[m][q][s].sent[o] then
        done := false;
      end;
    end;
    if done then
      undefine held[m][q][s];
      held[m][q][s].valid := false;
    end;
  end;
end;

-- in seq order only, and the slot goes back as om_credit to the cell's own MM
ruleset o: om_t; q: queue_t do
  rule "om deliver"
    in_order(o, q)
  ==>
  var
    m: mm_t;
  begin
    slot[o][q][expect[o][q]] := false;
    m := place[q][expect[o][q]];
    expect[o][q] := expect[o][q] + 1;
    if om_return[m][o] = CREDIT_POOL then
      error "om_credit pulses exceed the pool";
    end;
    om_return[m][o] := om_return[m][o] + 1;
  end;
end;

ruleset m: mm_t; o: om_t do
  rule "om_credit"
    om_return[m][o] > 0
  ==>
  begin
    om_return[m][o] := om_return[m][o] - 1;
    if credit[m][o] = CREDIT_POOL then
      error "om credit above its pool";
    end;
    credit[m][o] := credit[m][o] + 1;
  end;
end;

-- the same traffic again once every copy is delivered and every credit is back
rule "drained"
  delivered_all()
  & forall q: queue_t do next[q] = CELLS endforall
  & forall m: mm_t do channel_count[m] = 0 & forall o: om_t do credit[m][o] = CREDIT_POOL endforall endforall
==>
begin
  clear_all();
end;

invariant "OM holds no more copies of an MM than its pool"
  forall m: mm_t do forall o: om_t do
    credit[m][o] + om_return[m][o] + outstanding(m, o) <= CREDIT_POOL
  endforall endforall;

liveness "every copy is delivered"
  delivered_all();
