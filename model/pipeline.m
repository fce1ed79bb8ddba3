-- dispatch pipeline of MM 0, one edge per rule, with MM 1 as a free neighbour

const
  LANES: 3;
  CAPACITY: 22;
  LEVEL_SHIFT: 2;
  OTHER_LEVEL: 1;
  CREDIT_POOL: 20;
  SPACE_RESERVE: 20;
  CREDIT_RESERVE: 18;
  RELEASE_MIN: 5;
  COPY_FLOOR: 0;
  MARK_WINDOW: 6;
  RES_ENTRIES: 8;
  RES_QUEUE: 16;
  RES_QUEUE_LIMIT: 1;
  RES_SPAN_LIMIT: 4;
  SLOTS: 2;
  TOKENS_PER_MM: 2;
  VIEW_STAGES: 1;
  FLAG_STAGES: 1;
  IDLE_LINKS: 0;
  OTHER_FREE: 0;
  EXACT_OCCUPANCY: 1;
  EXACT_CREDIT: 1;
  PICKS: 1;

type
  lane_t: 0..LANES-1;
  pick_t: 0..2;
  count_t: 0..SLOTS;

  view_t: record
    level: 0..15;
    space: boolean;
    rspace: boolean;
    credit_ok: boolean;
    open: boolean;
  end;

  flag_t: record
    counted: boolean;
    open: boolean;
  end;

  grant_t: record
    count: count_t;
    covered: boolean;
  end;

var
  -- counters of MM 0 and their input registers
  occupancy: 0..CAPACITY;
  credit: 0..CREDIT_POOL;
  mm_credit_in: 0..2;
  om_credit_in: 0..1;

  -- residue engine of MM 0
  queued: 0..RES_QUEUE;
  span: 0..RES_ENTRIES;
  cleared: 0..RES_ENTRIES;
  release_chosen: boolean;
  phase: boolean;

  -- broadcast registers
  view: array [1..VIEW_STAGES] of view_t;
  flags: array [1..FLAG_STAGES] of flag_t;

  -- tokens and the counted set K along the pipeline (index 0 at E-2, 4 at E2)
  token: array [lane_t] of boolean;
  ready: array [lane_t] of boolean;
  link_valid: array [lane_t] of boolean;
  counted: array [0..4] of flag_t;

  -- picks: history[l][1] is the pick register (E1), history[l][2] the request at the allocator (E2)
  history: array [lane_t] of array [1..MARK_WINDOW] of pick_t;
  cover_e1: array [pick_t] of boolean;
  cover_e2: array [pick_t] of boolean;
  rotation: boolean;

  -- grants for MM 0 at E3, E4, E5
  grant: array [3..5] of grant_t;

function level_of(value: 0..CAPACITY): 0..15;
var
  shifted: 0..CAPACITY;
begin
  shifted := value;
  for i: 1..LEVEL_SHIFT do
    shifted := shifted / 2;
  end;
  return (shifted > 15) ? 15 : shifted;
end;

function space_flag(): boolean;
begin
  return occupancy + SPACE_RESERVE <= CAPACITY;
end;

function rspace_flag(): boolean;
begin
  return queued <= RES_QUEUE_LIMIT & span + queued <= RES_SPAN_LIMIT;
end;

function marks(l: lane_t; m: pick_t): 0..MARK_WINDOW;
var
  n: 0..MARK_WINDOW;
begin
  n := 0;
  for i: 1..MARK_WINDOW do
    if history[l][i] = m then
      n := n + 1;
    end;
  end;
  return n;
end;

function requests(m: pick_t): 0..LANES;
var
  n: 0..LANES;
begin
  n := 0;
  for l: lane_t do
    if history[l][2] = m then
      n := n + 1;
    end;
  end;
  return n;
end;

function token_count(): 0..8;
begin
  return ((flags[FLAG_STAGES].counted ? 1 : 0) + (flags[FLAG_STAGES].open ? 1 : 0)) * TOKENS_PER_MM;
end;

-- least effective level in the candidate set, ties to the first MM at or after lane + rotation
function pick(l: lane_t; v: view_t): pick_t;
var
  effective: array [1..2] of 0..15;
  covering: array [1..2] of boolean;
  usable: array [1..2] of boolean;
  candidate: array [1..2] of boolean;
  level: 0..30;
  first: 1..2;
begin
  level := v.level + marks(l, 1);
  effective[1] := (level > 15) ? 15 : level;
  level := OTHER_LEVEL + marks(l, 2);
  effective[2] := (level > 15) ? 15 : level;
  covering[1] := v.space & v.rspace & v.credit_ok;
  covering[2] := v.open;
  usable[1] := v.space & v.rspace;
  usable[2] := v.open;
  if covering[1] | covering[2] then
    candidate := covering;
  elsif usable[1] | usable[2] then
    candidate := usable;
  else
    candidate[1] := true;
    candidate[2] := true;
  end;
  if !candidate[1] then
    return 2;
  end;
  if !candidate[2] then
    return 1;
  end;
  if effective[1] < effective[2] then
    return 1;
  end;
  if effective[2] < effective[1] then
    return 2;
  end;
  first := ((l + (rotation ? 1 : 0)) % 2 = 0) ? 1 : 2;
  return first;
end;

-- placements at MM 0 that the three rounds can give, as a bit set over 0..SLOTS
function min2(a: 0..8; b: 0..8): 0..8;
begin
  return (a < b) ? a : b;
end;

function max2(a: 0..8; b: 0..8): 0..8;
begin
  return (a > b) ? a : b;
end;

function allowed(g: count_t): boolean;
var
  k: flag_t;
  won0: 0..SLOTS;
  won1: 0..SLOTS;
  lost: 0..LANES;
  free0: 0..SLOTS;
  free1: 0..SLOTS;
  cand0: 0..SLOTS;
  cand1: 0..SLOTS;
  round2: 0..LANES;
  round3: 0..LANES;
  rest0: 0..SLOTS;
  rest1: 0..SLOTS;
begin
  if requests(1) + requests(2) = 0 then
    return g = 0;
  end;
  k := counted[4];
  won0 := k.counted ? min2(SLOTS, requests(1)) : 0;
  won1 := k.open ? min2(SLOTS, requests(2)) : 0;
  lost := requests(1) + requests(2) - won0 - won1;
  free0 := k.counted ? SLOTS - won0 : 0;
  free1 := k.open ? SLOTS - won1 : 0;

  -- round 2: losers inside their cover mask, any split the ranking can give
  cand0 := cover_e2[1] ? free0 : 0;
  cand1 := cover_e2[2] ? free1 : 0;
  round2 := min2(lost, cand0 + cand1);
  for x: 0..SLOTS do
    if x <= cand0 & x <= round2 & round2 - x <= cand1 then
      rest0 := free0 - x;
      rest1 := free1 - (round2 - x);

      -- round 3: any free counted slot
      round3 := min2(lost - round2, rest0 + rest1);
      for y: 0..SLOTS do
        if y <= rest0 & y <= round3 & round3 - y <= rest1 & won0 + x + y = g then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

startstate "reset"
begin
  occupancy := 0;
  credit := CREDIT_POOL;
  mm_credit_in := 0;
  om_credit_in := 0;
  queued := 0;
  span := 0;
  cleared := 0;
  release_chosen := false;
  phase := false;
  for i: 1..VIEW_STAGES do
    view[i].level := 0;
    view[i].space := false;
    view[i].rspace := false;
    view[i].credit_ok := false;
    view[i].open := false;
  end;
  for i: 1..FLAG_STAGES do
    flags[i].counted := false;
    flags[i].open := false;
  end;
  for i: 0..4 do
    undefine counted[i];
  end;
  for l: lane_t do
    token[l] := false;
    ready[l] := false;
    link_valid[l] := false;
    for i: 1..MARK_WINDOW do
      history[l][i] := 0;
    end;
  end;
  undefine cover_e1;
  undefine cover_e2;
  rotation := false;
  for i: 3..5 do
    grant[i].count := 0;
    undefine grant[i].covered;
  end;
end;

ruleset idle: 0..IDLE_LINKS * 7; mm_return: 0..EXACT_OCCUPANCY * 2; om_return: 0..EXACT_CREDIT;
        closed: 0..OTHER_FREE; skipped: 0..PICKS * (LANES - 1); first: 0..(1 - PICKS) * LANES; placed: count_t do
  rule "edge"
    mm_return + mm_credit_in <= occupancy
    & om_return + om_credit_in + credit <= CREDIT_POOL
    & (skipped = 0 | (token_count() > 0 & token_count() < LANES))
    & allowed(placed)
  ==>
  var
    k: flag_t;
    tokens: 0..8;
    current: view_t;
    chosen: array [lane_t] of pick_t;
    copy0: boolean;
    copy1: boolean;
    copies: 0..2;
    inserts: 0..2;
    take: 0..1;
    pop: 0..1;
    advance: 0..1;
    next_occupancy: -4..CAPACITY + 8;
    next_credit: -4..CREDIT_POOL + 4;
    next_queued: 0..RES_QUEUE + 8;
    g: grant_t;
  begin
    -- every request holds a slot
    k := counted[4];
    if requests(1) + requests(2) > 0
       & requests(1) + requests(2) > (k.counted ? SLOTS : 0) + (k.open ? SLOTS : 0) then
      error "descriptor with a token is not placed";
    end;

    -- cycle 5: copy decision at the port from the exact counter
    g := grant[5];
    copy0 := g.count >= 1 & credit >= COPY_FLOOR + 1;
    copy1 := g.count = 2 & credit >= COPY_FLOOR + 1 + (copy0 ? 1 : 0);
    copies := (copy0 ? 1 : 0) + (copy1 ? 1 : 0);
    inserts := g.count - copies;
    if g.count > 0 then
      if g.covered & inserts > 0 then
        error "covered placement left a residue";
      end;
    end;

    -- residue engine: read turn on phase 1, write turn on phase 0
    take := (phase & release_chosen) ? 1 : 0;
    pop := (!phase & queued > 0 & span < RES_ENTRIES) ? 1 : 0;
    advance := (cleared > 0) ? 1 : 0;

    -- counters at E6
    next_occupancy := occupancy + g.count - mm_credit_in;
    if next_occupancy > CAPACITY then
      error "occupancy above capacity";
    end;
    next_credit := credit + om_credit_in - copies - take;
    if next_credit < 0 then
      error "om credit below zero";
    end;
    next_queued := queued + inserts - pop;
    if next_queued > RES_QUEUE then
      error "insert queue overflow";
    end;

    -- flags from the counters before this edge
    current.level := level_of(occupancy);
    current.space := space_flag();
    current.rspace := rspace_flag();
    current.credit_ok := credit >= CREDIT_RESERVE;
    current.open := closed = 0;

    -- cycle 0: picks from the view register and the marks
    for l: lane_t do
      if !link_valid[l] then
        chosen[l] := 0;
      elsif PICKS = 1 then
        chosen[l] := pick(l, view[VIEW_STAGES]);
      else
        chosen[l] := (l < first) ? 1 : 2;
      end;
    end;

    -- tokens (E-2) from the allocator flag register
    tokens := token_count();

    -- registers
    if phase then
      release_chosen := false;
    else
      release_chosen := span - cleared > 0 & credit >= RELEASE_MIN;
    end;
    cleared := cleared - advance + take;
    span := span - advance + pop;
    queued := next_queued;
    -- a counter that is not checked in this run has its returns at once
    occupancy := (EXACT_OCCUPANCY = 1) ? next_occupancy : 0;
    credit := (EXACT_CREDIT = 1) ? next_credit : CREDIT_POOL;
    mm_credit_in := mm_return;
    om_credit_in := om_return;
    phase := !phase;

    grant[5] := grant[4];
    grant[4] := grant[3];
    grant[3].count := placed;
    if placed > 0 then
      grant[3].covered := cover_e2[1];
    else
      undefine grant[3].covered;
    end;

    cover_e2 := cover_e1;
    if exists l: lane_t do link_valid[l] endexists then
      cover_e1[1] := view[VIEW_STAGES].space & view[VIEW_STAGES].rspace & view[VIEW_STAGES].credit_ok;
      cover_e1[2] := view[VIEW_STAGES].open;
      cover_e1[0] := false;
    else
      undefine cover_e1;
    end;

    for i: 0..3 do
      counted[4 - i] := counted[3 - i];
    end;
    if tokens > 0 then
      counted[0] := flags[FLAG_STAGES];
    else
      undefine counted[0];
    end;

    for l: lane_t do
      for i: 0..MARK_WINDOW - 2 do
        history[l][MARK_WINDOW - i] := history[l][MARK_WINDOW - i - 1];
      end;
      history[l][1] := chosen[l];
      if PICKS = 0 then
        for i: 3..MARK_WINDOW do
          history[l][i] := 0;
        end;
      end;
      link_valid[l] := ready[l] & ((idle / (l = 0 ? 1 : (l = 1 ? 2 : 4))) % 2 = 0);
      ready[l] := token[l];
      token[l] := tokens >= LANES | (l + LANES - skipped) % LANES < tokens;
    end;

    for i: 1..FLAG_STAGES do
      if i < FLAG_STAGES then
        flags[FLAG_STAGES + 1 - i] := flags[FLAG_STAGES - i];
      end;
    end;
    flags[1].counted := current.space & current.rspace;
    flags[1].open := closed = 0;

    for i: 1..VIEW_STAGES do
      if i < VIEW_STAGES then
        view[VIEW_STAGES + 1 - i] := view[VIEW_STAGES - i];
      end;
    end;
    view[1] := current;

    rotation := !rotation;
  end;
end;
