-- messages between the dispatcher, two MMs and two OMs

const
  MMS: 2;
  OMS: 2;
  CELLS: 3;
  MM_BUFFER: 2;
  SPACE_LIMIT: 2;
  CREDIT_POOL: 1;
  RES_ENTRIES: 2;
  COPY_MIN: 1;
  RELEASE_MIN: 1;
  CLEAR_ON_RELEASE: 1;
  CHANNEL: 6;

type
  mm_t: 0..MMS-1;
  om_t: 0..OMS-1;
  cell_t: scalarset(CELLS);
  fanout_t: array [om_t] of boolean;
  kind_t: enum { DISPATCH, RELEASE };

  message_t: record
    kind: kind_t;
    cell: cell_t;
    fanout: fanout_t;
    copy: fanout_t;
    om: om_t;
  end;

  entry_t: record
    cell: cell_t;
    mask: fanout_t;
  end;

  held_t: record
    valid: boolean;
    fanout: fanout_t;
    sent: fanout_t;
  end;

var
  -- dispatcher counters and residue table
  occupancy: array [mm_t] of 0..SPACE_LIMIT;
  credit: array [mm_t] of array [om_t] of 0..CREDIT_POOL;
  residue: array [mm_t] of array [0..RES_ENTRIES-1] of entry_t;
  residue_count: array [mm_t] of 0..RES_ENTRIES;

  -- mm_* and mm_rel_* to each MM, in order
  channel: array [mm_t] of array [0..CHANNEL-1] of message_t;
  channel_count: array [mm_t] of 0..CHANNEL;

  -- MM buffers
  held: array [mm_t] of array [cell_t] of held_t;
  held_count: array [mm_t] of 0..MM_BUFFER;

  -- copies on their way to an OM, and OM buffer slots per MM
  copy_flight: array [mm_t] of array [om_t] of 0..CREDIT_POOL;
  om_held: array [mm_t] of array [om_t] of 0..CREDIT_POOL;

  -- credit pulses on their way back
  om_return: array [mm_t] of array [om_t] of 0..CREDIT_POOL;
  mm_return: array [mm_t] of 0..SPACE_LIMIT;

  -- cell life and copies delivered
  busy: array [cell_t] of boolean;
  delivered: array [cell_t] of fanout_t;

function empty_mask(mask: fanout_t): boolean;
begin
  for o: om_t do
    if mask[o] then
      return false;
    end;
  end;
  return true;
end;

function same_mask(a: fanout_t; b: fanout_t): boolean;
begin
  for o: om_t do
    if a[o] != b[o] then
      return false;
    end;
  end;
  return true;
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

procedure send_copy(m: mm_t; c: cell_t; o: om_t);
begin
  if delivered[c][o] then
    error "copy sent twice";
  end;
  delivered[c][o] := true;
  if copy_flight[m][o] = CREDIT_POOL then
    error "copies to the OM exceed the credit pool";
  end;
  copy_flight[m][o] := copy_flight[m][o] + 1;
end;

procedure finish(m: mm_t; c: cell_t);
begin
  if same_mask(held[m][c].sent, held[m][c].fanout) then
    if !same_mask(delivered[c], held[m][c].fanout) then
      error "cell freed before every copy was delivered";
    end;
    undefine held[m][c];
    held[m][c].valid := false;
    held_count[m] := held_count[m] - 1;
    mm_return[m] := mm_return[m] + 1;
    busy[c] := false;
    undefine delivered[c];
  end;
end;

startstate "reset"
begin
  for m: mm_t do
    occupancy[m] := 0;
    residue_count[m] := 0;
    undefine residue[m];
    channel_count[m] := 0;
    undefine channel[m];
    held_count[m] := 0;
    mm_return[m] := 0;
    for c: cell_t do
      undefine held[m][c];
      held[m][c].valid := false;
    end;
    for o: om_t do
      credit[m][o] := CREDIT_POOL;
      copy_flight[m][o] := 0;
      om_held[m][o] := 0;
      om_return[m][o] := 0;
    end;
  end;
  for c: cell_t do
    busy[c] := false;
    undefine delivered[c];
  end;
end;

-- dispatch with the exact copy decision at the port
ruleset c: cell_t; m: mm_t; f: 1..3 do
  rule "dispatch"
    !busy[c] & occupancy[m] < SPACE_LIMIT & residue_count[m] < RES_ENTRIES
  ==>
  var
    message: message_t;
    rest: fanout_t;
  begin
    busy[c] := true;
    for o: om_t do
      delivered[c][o] := false;
    end;
    occupancy[m] := occupancy[m] + 1;
    message.kind := DISPATCH;
    message.cell := c;
    undefine message.om;
    for o: om_t do
      message.fanout[o] := (o = 0 & f != 2) | (o = 1 & f != 1);
      message.copy[o] := message.fanout[o] & credit[m][o] >= COPY_MIN;
      if message.copy[o] then
        take_credit(m, o);
      end;
      rest[o] := message.fanout[o] & !message.copy[o];
    end;

    -- residue insert
    if !empty_mask(rest) then
      residue[m][residue_count[m]].cell := c;
      residue[m][residue_count[m]].mask := rest;
      residue_count[m] := residue_count[m] + 1;
    end;

    send(m, message);
  end;
end;

-- copy release, oldest entry first for each OM
ruleset m: mm_t; o: om_t do
  rule "release"
    exists e: 0..RES_ENTRIES-1 do e < residue_count[m] & residue[m][e].mask[o] endexists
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
    message.cell := residue[m][oldest].cell;
    message.om := o;
    undefine message.fanout;
    undefine message.copy;
    send(m, message);

    if CLEAR_ON_RELEASE = 1 then
      residue[m][oldest].mask[o] := false;
    end;

    -- free the entry once its mask is empty
    if empty_mask(residue[m][oldest].mask) then
      for e: 0..RES_ENTRIES-2 do
        if e >= oldest & e + 1 < residue_count[m] then
          residue[m][e] := residue[m][e + 1];
        end;
      end;
      residue_count[m] := residue_count[m] - 1;
      undefine residue[m][residue_count[m]];
    end;
  end;
end;

-- MM takes the next message
ruleset m: mm_t do
  rule "mm receive"
    channel_count[m] > 0
  ==>
  var
    message: message_t;
    c: cell_t;
  begin
    message := channel[m][0];
    for i: 0..CHANNEL-2 do
      channel[m][i] := channel[m][i + 1];
    end;
    channel_count[m] := channel_count[m] - 1;
    undefine channel[m][channel_count[m]];
    c := message.cell;

    switch message.kind
    case DISPATCH:
      if held[m][c].valid then
        error "dispatch of a cell the MM already holds";
      end;
      if held_count[m] = MM_BUFFER then
        error "MM buffer overflow";
      end;
      held_count[m] := held_count[m] + 1;
      held[m][c].valid := true;
      held[m][c].fanout := message.fanout;
      held[m][c].sent := message.copy;
      for o: om_t do
        if message.copy[o] then
          send_copy(m, c, o);
        end;
      end;
      finish(m, c);

    case RELEASE:
      if !held[m][c].valid then
        error "release for a cell the MM does not hold";
      end;
      if !held[m][c].fanout[message.om] then
        error "release outside the fanout";
      end;
      if held[m][c].sent[message.om] then
        error "copy released twice";
      end;
      held[m][c].sent[message.om] := true;
      send_copy(m, c, message.om);
      finish(m, c);
    end;
  end;
end;

ruleset m: mm_t; o: om_t do
  rule "om receive"
    copy_flight[m][o] > 0
  ==>
  begin
    copy_flight[m][o] := copy_flight[m][o] - 1;
    if om_held[m][o] = CREDIT_POOL then
      error "OM buffer overflow";
    end;
    om_held[m][o] := om_held[m][o] + 1;
  end;

  rule "om frees a slot"
    om_held[m][o] > 0
  ==>
  begin
    om_held[m][o] := om_held[m][o] - 1;
    if om_return[m][o] = CREDIT_POOL then
      error "om_credit pulses exceed the pool";
    end;
    om_return[m][o] := om_return[m][o] + 1;
  end;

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

ruleset m: mm_t do
  rule "mm_credit"
    mm_return[m] > 0
  ==>
  begin
    mm_return[m] := mm_return[m] - 1;
    if occupancy[m] = 0 then
      error "occupancy below zero";
    end;
    occupancy[m] := occupancy[m] - 1;
  end;
end;

invariant "MM holds no more than its occupancy counter"
  forall m: mm_t do held_count[m] + mm_return[m] <= occupancy[m] endforall;

liveness "every cell drains"
  forall c: cell_t do !busy[c] endforall
  & forall m: mm_t do occupancy[m] = 0 & forall o: om_t do credit[m][o] = CREDIT_POOL endforall endforall;
