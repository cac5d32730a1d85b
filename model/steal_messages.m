-- ============================================================================
-- steal_messages.m : steal protocol and result halves, message level
-- ============================================================================

const
  LANES:   3;
  WALKERS: 2;
  TAGS:    4;
  SLOTS:   4;

type
  lane_t:    scalarset(LANES);
  walker_t:  0..WALKERS-1;
  tag_t:     0..TAGS-1;
  pointer_t: 0..TAGS;
  slot_t:    0..SLOTS-1;
  level_t:   0..SLOTS;
  count_t:   0..15;

  part_t:    enum { WHOLE, FIRST, SECOND };
  phase_t:   enum { BEFORE_MID, PAST_MID };
  value_t:   enum { MISS, HIT_A, HIT_B };
  grant_t:   enum { NO_GRANT, ENTRY, SPLIT };
  reply_t:   enum { NO_REPLY, WORK };
  holder_t:  enum { FREE, RESERVED, BUSY };

  -- HIT_A is a match before node m = floor(L/2), HIT_B a match at or after it

  walker_rec: record
    state: holder_t;
    tag:   tag_t;
    part:  part_t;
    phase: phase_t;
  end;

  -- pending[0..1] is the ready slot, the rest is the queue
  lane_rec: record
    walker:  array[walker_t] of walker_rec;
    pending: array[slot_t] of tag_t;
    level:   level_t;
    waiting: boolean;
  end;

  grant_rec: record
    kind:  grant_t;
    thief: lane_t;
  end;

  reply_rec: record
    kind: reply_t;
    tag:  tag_t;
    part: part_t;
  end;

  field_rec: record
    written: boolean;
    value:   value_t;
  end;

  rob_rec: record
    a:     field_rec;
    b:     field_rec;
    whole: boolean;
  end;

var
  lane:     array[lane_t] of lane_rec;
  request:  array[lane_t] of boolean;
  donating: array[lane_t] of boolean;
  grant:    array[lane_t] of grant_rec;
  reply:    array[lane_t] of reply_rec;
  rob:      array[tag_t] of rob_rec;
  next_tag: pointer_t;
  head:     pointer_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

-- The four tags carry the four match patterns: none, first half only,
-- second half only, both halves.
function match_a(t: tag_t): boolean;
begin
  return t = 1 | t = 3;
end;

function match_b(t: tag_t): boolean;
begin
  return t >= 2;
end;

function expected(t: tag_t): value_t;
begin
  if match_a(t) then
    return HIT_A;
  elsif match_b(t) then
    return HIT_B;
  else
    return MISS;
  end;
end;

function merged(t: tag_t): value_t;
begin
  if rob[t].a.value != MISS then
    return rob[t].a.value;
  else
    return rob[t].b.value;
  end;
end;

function in_flight(t: tag_t): boolean;
begin
  return t < next_tag & t >= head;
end;

function ready_entries(l: lane_t): level_t;
begin
  return (lane[l].level < 2 ? lane[l].level : 2);
end;

function splittable(w: walker_rec): boolean;
begin
  return w.state = BUSY & w.part = WHOLE & w.phase = BEFORE_MID;
end;

-- sts_offer_entry: both ready-slot entries full and at least one probe
-- queued behind them (queue threshold 1)
function offers_entry(l: lane_t): boolean;
begin
  return lane[l].level >= 3;
end;

-- sts_offer_split, with the node margins reduced to "before node m"
function offers_split(l: lane_t): boolean;
begin
  return exists w: walker_t do splittable(lane[l].walker[w]) end;
end;

function offers(l: lane_t): boolean;
begin
  return offers_entry(l) | offers_split(l);
end;

function eligible(thief: lane_t; victim: lane_t): boolean;
begin
  return victim != thief & !donating[victim];
end;

procedure clear_walker(var w: walker_rec);
begin
  w.state := FREE;
  undefine w.tag;
  undefine w.part;
  undefine w.phase;
end;

procedure remove_pending(var l: lane_rec; index: slot_t);
begin
  for i: slot_t do
    if i >= index & i + 1 < l.level then
      l.pending[i] := l.pending[i + 1];
    end;
  end;
  l.level := l.level - 1;
  undefine l.pending[l.level];
end;

-- A no-work reply carries no work, so it is delivered to the thief at once.
procedure release_walker(thief: lane_t);
var
  found: boolean;
begin
  if !lane[thief].waiting then
    error "reply at a lane with no request";
  end;
  found := false;
  for w: walker_t do
    if !found & lane[thief].walker[w].state = RESERVED then
      found := true;
      clear_walker(lane[thief].walker[w]);
    end;
  end;
  if !found then
    error "reply with no reserved walker";
  end;
  lane[thief].waiting := false;
end;

procedure send_work(thief: lane_t; t: tag_t; p: part_t);
begin
  if reply[thief].kind != NO_REPLY then
    error "second reply to one request";
  end;
  reply[thief].kind := WORK;
  reply[thief].tag := t;
  reply[thief].part := p;
end;

procedure retire();
begin
  while head < next_tag & rob[head].a.written & rob[head].b.written do
    assert merged(head) = expected(head) "merged result differs from the walk";
    rob[head].a.written := false;
    undefine rob[head].a.value;
    rob[head].b.written := false;
    undefine rob[head].b.value;
    rob[head].whole := false;
    head := head + 1;
  end;
end;

procedure write_field(var f: field_rec; v: value_t);
begin
  if f.written then
    error "reorder-buffer field written twice";
  end;
  f.written := true;
  f.value := v;
end;

-- Each in-flight tag is one whole piece of work or two halves, and every
-- piece sits in exactly one queue slot, walker, reply or reorder field.
function owned_once(): boolean;
var
  whole:  array[tag_t] of count_t;
  first:  array[tag_t] of count_t;
  second: array[tag_t] of count_t;
begin
  for t: tag_t do
    whole[t] := (rob[t].whole ? 1 : 0);
    first[t] := (rob[t].a.written & !rob[t].whole ? 1 : 0);
    second[t] := (rob[t].b.written & !rob[t].whole ? 1 : 0);
  end;
  for l: lane_t do
    for i: slot_t do
      if i < lane[l].level then
        whole[lane[l].pending[i]] := whole[lane[l].pending[i]] + 1;
      end;
    end;
    for w: walker_t do
      if lane[l].walker[w].state = BUSY then
        alias t: lane[l].walker[w].tag do
          switch lane[l].walker[w].part
            case WHOLE:  whole[t] := whole[t] + 1;
            case FIRST:  first[t] := first[t] + 1;
            case SECOND: second[t] := second[t] + 1;
          end;
        end;
      end;
    end;
    if reply[l].kind = WORK then
      alias t: reply[l].tag do
        switch reply[l].part
          case WHOLE:  whole[t] := whole[t] + 1;
          case FIRST:  first[t] := first[t] + 1;
          case SECOND: second[t] := second[t] + 1;
        end;
      end;
    end;
  end;
  for t: tag_t do
    if in_flight(t) then
      if !((whole[t] = 1 & first[t] = 0 & second[t] = 0) |
           (whole[t] = 0 & first[t] = 1 & second[t] = 1)) then
        return false;
      end;
    elsif whole[t] + first[t] + second[t] != 0 then
      return false;
    end;
  end;
  return true;
end;

-- Open steps of one request: latched at the arbiter, granted, replied.
function steps_open(thief: lane_t): count_t;
var
  count: count_t;
begin
  count := (request[thief] ? 1 : 0) + (reply[thief].kind != NO_REPLY ? 1 : 0);
  for v: lane_t do
    if grant[v].kind != NO_GRANT then
      if grant[v].thief = thief then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function reserved_walkers(l: lane_t): count_t;
var
  count: count_t;
begin
  count := 0;
  for w: walker_t do
    if lane[l].walker[w].state = RESERVED then
      count := count + 1;
    end;
  end;
  return count;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for l: lane_t do
    for w: walker_t do
      clear_walker(lane[l].walker[w]);
    end;
    undefine lane[l].pending;
    lane[l].level := 0;
    lane[l].waiting := false;
    request[l] := false;
    donating[l] := false;
    grant[l].kind := NO_GRANT;
    undefine grant[l].thief;
    reply[l].kind := NO_REPLY;
    undefine reply[l].tag;
    undefine reply[l].part;
  end;
  for t: tag_t do
    rob[t].a.written := false;
    undefine rob[t].a.value;
    rob[t].b.written := false;
    undefine rob[t].b.value;
    rob[t].whole := false;
  end;
  next_tag := 0;
  head := 0;
end;

-- ----------------------------------------------------------------------------
-- Dispatch and walks
-- ----------------------------------------------------------------------------

-- Any lane may receive the next probe, which covers every enable pattern.
ruleset l: lane_t do
  rule "dispatch probe"
    next_tag < TAGS & lane[l].level < SLOTS
  ==>
  begin
    lane[l].pending[lane[l].level] := next_tag;
    lane[l].level := lane[l].level + 1;
    next_tag := next_tag + 1;
  end;
end;

ruleset l: lane_t; w: walker_t do
  rule "walker takes oldest ready entry"
    lane[l].walker[w].state = FREE &
    lane[l].level > 0 &
    forall x: walker_t do x < w -> lane[l].walker[x].state != FREE end
  ==>
  begin
    lane[l].walker[w].state := BUSY;
    lane[l].walker[w].tag := lane[l].pending[0];
    lane[l].walker[w].part := WHOLE;
    lane[l].walker[w].phase := BEFORE_MID;
    remove_pending(lane[l], 0);
  end;

  -- A match before node m ends the walk before that read is issued.
  rule "walker issues read of node m"
    splittable(lane[l].walker[w]) & !match_a(lane[l].walker[w].tag)
  ==>
  begin
    lane[l].walker[w].phase := PAST_MID;
  end;

  -- A whole walk with no match before node m must pass the midpoint first.
  rule "walker sends result"
    lane[l].walker[w].state = BUSY &
    !(splittable(lane[l].walker[w]) & !match_a(lane[l].walker[w].tag))
  ==>
  var
    t: tag_t;
  begin
    t := lane[l].walker[w].tag;
    if !in_flight(t) then
      error "result for a tag not in flight";
    end;
    switch lane[l].walker[w].part
      case WHOLE:
        write_field(rob[t].a, expected(t));
        write_field(rob[t].b, expected(t));
        rob[t].whole := true;
      case FIRST:
        write_field(rob[t].a, (match_a(t) ? HIT_A : MISS));
      case SECOND:
        write_field(rob[t].b, (match_b(t) ? HIT_B : MISS));
    end;
    clear_walker(lane[l].walker[w]);
    retire();
  end;
end;

-- ----------------------------------------------------------------------------
-- Thief
-- ----------------------------------------------------------------------------

-- A request is modelled only while another lane holds work that it could
-- offer.  Requests with nothing on offer end in no-work and leave the state
-- as it was, and leaving them out makes every deadlock a state with no rule
-- enabled.
ruleset l: lane_t; w: walker_t do
  rule "idle lane requests"
    !lane[l].waiting &
    lane[l].level = 0 &
    (exists v: lane_t do v != l & offers(v) end) &
    lane[l].walker[w].state = FREE &
    forall x: walker_t do x < w -> lane[l].walker[x].state != FREE end
  ==>
  begin
    if request[l] then
      error "request while one is latched";
    end;
    lane[l].walker[w].state := RESERVED;
    lane[l].waiting := true;
    request[l] := true;
  end;
end;

ruleset l: lane_t do
  rule "thief takes donation"
    reply[l].kind = WORK
  ==>
  var
    found: boolean;
  begin
    if !lane[l].waiting then
      error "donation at a lane with no request";
    end;
    found := false;
    for w: walker_t do
      if !found & lane[l].walker[w].state = RESERVED then
        found := true;
        lane[l].walker[w].state := BUSY;
        lane[l].walker[w].tag := reply[l].tag;
        lane[l].walker[w].part := reply[l].part;
        if reply[l].part = WHOLE then
          lane[l].walker[w].phase := BEFORE_MID;
        end;
      end;
    end;
    if !found then
      error "donation with no reserved walker";
    end;
    lane[l].waiting := false;
    reply[l].kind := NO_REPLY;
    undefine reply[l].tag;
    undefine reply[l].part;
  end;
end;

-- ----------------------------------------------------------------------------
-- Steal arbiter
-- ----------------------------------------------------------------------------

-- Offers are taken from the victim's state at grant time.  The victim's
-- answer is a separate rule, so every change in between is covered.  Ties
-- in queue level and between split offers are left open.
ruleset thief: lane_t; victim: lane_t do
  rule "arbiter grants entry"
    request[thief] &
    eligible(thief, victim) &
    offers_entry(victim) &
    forall v: lane_t do
      (eligible(thief, v) & offers_entry(v)) -> lane[v].level <= lane[victim].level
    end
  ==>
  begin
    if grant[victim].kind != NO_GRANT then
      error "grant at a victim with an open grant";
    end;
    request[thief] := false;
    donating[victim] := true;
    grant[victim].kind := ENTRY;
    grant[victim].thief := thief;
  end;

  rule "arbiter grants split"
    request[thief] &
    eligible(thief, victim) &
    offers_split(victim) &
    forall v: lane_t do !(eligible(thief, v) & offers_entry(v)) end
  ==>
  begin
    if grant[victim].kind != NO_GRANT then
      error "grant at a victim with an open grant";
    end;
    request[thief] := false;
    donating[victim] := true;
    grant[victim].kind := SPLIT;
    grant[victim].thief := thief;
  end;
end;

-- Stale status can also leave the arbiter with no victim.
ruleset thief: lane_t do
  rule "arbiter replies no-work"
    request[thief]
  ==>
  begin
    request[thief] := false;
    release_walker(thief);
  end;
end;

-- ----------------------------------------------------------------------------
-- Victim
-- ----------------------------------------------------------------------------

ruleset l: lane_t do
  rule "victim answers grant"
    grant[l].kind != NO_GRANT
  ==>
  var
    found: boolean;
    index: slot_t;
  begin
    found := false;
    if grant[l].kind = ENTRY then
      if lane[l].level > 0 then
        found := true;
        index := ready_entries(l) - 1;
        send_work(grant[l].thief, lane[l].pending[index], WHOLE);
        remove_pending(lane[l], index);
      end;
    else
      for w: walker_t do
        if !found & splittable(lane[l].walker[w]) then
          found := true;
          send_work(grant[l].thief, lane[l].walker[w].tag, SECOND);
          lane[l].walker[w].part := FIRST;
          undefine lane[l].walker[w].phase;
        end;
      end;
    end;
    if !found then
      release_walker(grant[l].thief);
    end;
    donating[l] := false;
    grant[l].kind := NO_GRANT;
    undefine grant[l].thief;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function quiescent(): boolean;
begin
  return head = TAGS &
         forall l: lane_t do
           !lane[l].waiting & !request[l] & grant[l].kind = NO_GRANT & reply[l].kind = NO_REPLY
         end;
end;

-- The verifier runs with stuck-state detection, so a state with no rule
-- enabled is an error unless every probe has retired.
rule "quiescent"
  quiescent()
==>
begin
end;

invariant "each piece of work has exactly one owner"
  owned_once();

invariant "a waiting thief has one open step and one reserved walker"
  forall l: lane_t do
    (lane[l].waiting -> (steps_open(l) = 1 & reserved_walkers(l) = 1)) &
    (!lane[l].waiting -> (steps_open(l) = 0 & reserved_walkers(l) = 0))
  end;

invariant "a victim has at most one open grant"
  forall l: lane_t do
    donating[l] = (grant[l].kind != NO_GRANT)
  end;

-- ----------------------------------------------------------------------------
-- Collisions reached
-- ----------------------------------------------------------------------------

cover "two thieves latched together"
  exists x: lane_t do exists y: lane_t do x != y & request[x] & request[y] end end;

cover "grant at a lane that is itself waiting"
  exists l: lane_t do lane[l].waiting & grant[l].kind != NO_GRANT end;

cover "entry grant at a lane with no entry left"
  exists l: lane_t do grant[l].kind = ENTRY & lane[l].level = 0 end;

cover "split grant at a lane with no walk to split"
  exists l: lane_t do
    grant[l].kind = SPLIT & !exists w: walker_t do splittable(lane[l].walker[w]) end
  end;

cover "split half on its way"
  exists l: lane_t do reply[l].kind = WORK & reply[l].part = SECOND end;

cover "ready entry on its way"
  exists l: lane_t do reply[l].kind = WORK & reply[l].part = WHOLE end;

cover "second half written before the first"
  exists t: tag_t do rob[t].b.written & !rob[t].a.written end;

cover "both halves hit"
  exists t: tag_t do
    rob[t].a.written & rob[t].b.written & !rob[t].whole &
    rob[t].a.value = HIT_A & rob[t].b.value = HIT_B
  end;
