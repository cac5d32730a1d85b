-- ============================================================================
-- retire_pipeline.m : write crossbar, reorder buffer and retire, per cycle
-- ============================================================================

-- Two tags in two banks of one entry stand for 1,024 tags in eight banks
-- of 128, and two lanes for four.  As in the design, every tag may be in
-- flight at once, so the epoch alone tells a tag's two uses apart.

const
  TAGS:      2;
  BANKS:     2;
  ADDRESSES: 1;
  PATTERNS:  16;
  LANES:     2;
  DEPTH:     3;

type
  tag_t:     0..TAGS-1;
  pointer_t: 0..2*TAGS-1;
  bank_t:    0..BANKS-1;
  address_t: 0..ADDRESSES-1;
  lane_t:    0..LANES-1;
  fill_t:    0..DEPTH;
  entry_t:   0..DEPTH-1;
  clear_t:   0..ADDRESSES-1;

  kind_t:    enum { IDLE, WHOLE, SPLIT };
  half_t:    enum { NO_HALF, HALF_WHOLE, HALF_FIRST, HALF_SECOND };

  -- choice of a lane's result in one cycle: none, or tag and half
  choice_t:  0..3*TAGS;

  result_rec: record
    valid: boolean;
    tag:   tag_t;
    half:  half_t;
  end;

  fifo_rec: record
    entry: array[entry_t] of result_rec;
    fill:  fill_t;
  end;

  -- a staged write with no half is a clear write
  write_rec: record
    valid:   boolean;
    address: address_t;
    half:    half_t;
    epoch:   boolean;
  end;

  -- Epoch bits are the design's.  The source fields are checking state:
  -- the half that wrote each field in the tag's current use.
  word_rec: record
    epoch_a:  boolean;
    epoch_b:  boolean;
    source_a: half_t;
    source_b: half_t;
    row:      boolean;
  end;

  read_rec: record
    valid: boolean;
    word:  word_rec;
  end;

  probe_rec: record
    kind:      kind_t;
    sent_a:    boolean;
    sent_b:    boolean;
  end;

var
  -- reorder buffer
  rob:        array[bank_t] of array[address_t] of word_rec;
  clearing:   boolean;
  clear_next: clear_t;

  -- inputs of the coming clock edge
  accept:     kind_t;
  chosen:     array[lane_t] of result_rec;

  -- result path
  result:     array[lane_t] of result_rec;
  fifo:       array[lane_t] of fifo_rec;
  ready_top:  array[lane_t] of boolean;
  ready_lane: array[lane_t] of boolean;
  priority:   array[bank_t] of lane_t;
  write:      array[bank_t] of write_rec;

  -- retire
  head:       pointer_t;
  tail:       pointer_t;
  fetched:    read_rec;
  out_valid:  boolean;

  -- checking state
  probe:      array[tag_t] of probe_rec;

-- ----------------------------------------------------------------------------
-- Pointers
-- ----------------------------------------------------------------------------

function tag_of(p: pointer_t): tag_t;
begin
  return p % TAGS;
end;

function wrap_of(p: pointer_t): boolean;
begin
  return p >= TAGS;
end;

function bank_of(t: tag_t): bank_t;
begin
  return t % BANKS;
end;

function address_of(t: tag_t): address_t;
begin
  return t / BANKS;
end;

function in_flight(): 0..TAGS;
begin
  return (tail + 2*TAGS - head) % (2*TAGS);
end;

-- The macros may be read, and probes accepted, once the last clear write has
-- left the staging registers.
function rob_ready(): boolean;
begin
  return !clearing & forall b: bank_t do !(write[b].valid & write[b].half = NO_HALF) end;
end;

-- A tag at or after the head's tag is in the head's wrap, an earlier one in
-- the next wrap.
function epoch_of(t: tag_t; h: pointer_t): boolean;
begin
  if t >= tag_of(h) then
    return wrap_of(h);
  else
    return !wrap_of(h);
  end;
end;

function bit_of(value: 0..255; index: 0..7): boolean;
var
  v: 0..255;
begin
  v := value;
  for i := 1 to index do
    v := v / 2;
  end;
  return v % 2 = 1;
end;

-- ----------------------------------------------------------------------------
-- Choices
-- ----------------------------------------------------------------------------

function choice_tag(c: choice_t): tag_t;
begin
  return (c - 1) / 3;
end;

function choice_half(c: choice_t): half_t;
begin
  switch (c - 1) % 3
    case 0: return HALF_WHOLE;
    case 1: return HALF_FIRST;
    else    return HALF_SECOND;
  end;
end;

-- The half is due from some lane and not yet sent.
function can_send(c: choice_t): boolean;
begin
  if c = 0 then
    return true;
  end;
  alias p: probe[choice_tag(c)] do
    switch choice_half(c)
      case HALF_WHOLE:  return p.kind = WHOLE & !p.sent_a;
      case HALF_FIRST:  return p.kind = SPLIT & !p.sent_a;
      else              return p.kind = SPLIT & !p.sent_b;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

procedure reset_core();
begin
  clearing := true;
  clear_next := 0;
  accept := IDLE;
  for l: lane_t do
    chosen[l].valid := false;
    undefine chosen[l].tag;
    undefine chosen[l].half;
    result[l].valid := false;
    undefine result[l].tag;
    undefine result[l].half;
    undefine fifo[l].entry;
    fifo[l].fill := 0;
    ready_top[l] := false;
    ready_lane[l] := false;
  end;
  for b: bank_t do
    priority[b] := 0;
    write[b].valid := false;
    undefine write[b].address;
    undefine write[b].half;
    undefine write[b].epoch;
  end;
  head := 0;
  tail := 0;
  fetched.valid := false;
  undefine fetched.word;
  out_valid := false;
  for t: tag_t do
    probe[t].kind := IDLE;
    undefine probe[t].sent_a;
    undefine probe[t].sent_b;
  end;
  for b: bank_t do
    for a: address_t do
      rob[b][a].source_a := NO_HALF;
      rob[b][a].source_b := NO_HALF;
      rob[b][a].row := false;
    end;
  end;
end;

-- A core reset clears every register of this model and leaves the macros
-- as they were, so a reset in mid-traffic is one of these start states, one
-- for each epoch pattern, two bits per entry.
ruleset junk: 0..PATTERNS-1 do
  startstate "power-up"
  begin
    for b: bank_t do
      for a: address_t do
        rob[b][a].epoch_a := bit_of(junk, 2 * (b * ADDRESSES + a));
        rob[b][a].epoch_b := bit_of(junk, 2 * (b * ADDRESSES + a) + 1);
      end;
    end;
    reset_core();
  end;
end;

-- ----------------------------------------------------------------------------
-- One core_clk cycle
-- ----------------------------------------------------------------------------

-- Inputs of a cycle are set one by one before its clock edge: a probe
-- accepted by the dispatcher, and a result launched by each lane.
ruleset kind: kind_t do
  rule "dispatcher accepts probe"
    kind != IDLE &
    accept = IDLE &
    rob_ready() &
    in_flight() < TAGS
  ==>
  begin
    accept := kind;
  end;
end;

ruleset l: lane_t; choice: choice_t do
  rule "lane launches result"
    choice != 0 &
    !chosen[l].valid &
    ready_lane[l] &
    can_send(choice)
  ==>
  var
    t: tag_t;
  begin
    t := choice_tag(choice);
    chosen[l].valid := true;
    chosen[l].tag := t;
    chosen[l].half := choice_half(choice);
    if choice_half(choice) = HALF_SECOND then
      probe[t].sent_b := true;
    else
      probe[t].sent_a := true;
      if choice_half(choice) = HALF_WHOLE then
        probe[t].sent_b := true;
      end;
    end;
  end;
end;

ruleset taken: boolean do
  rule "clock edge"
    taken | out_valid
  ==>
  var
    retire:    boolean;
    reading:   boolean;
    granted:   array[bank_t] of boolean;
    winner:    array[bank_t] of lane_t;
    popped:    array[lane_t] of boolean;
    t:         tag_t;
    head_now:  pointer_t;
  begin
    head_now := head;
    reading := rob_ready();

    -- retire the head when both epochs match its wrap
    retire := fetched.valid &
              fetched.word.epoch_a = wrap_of(head) &
              fetched.word.epoch_b = wrap_of(head) &
              (!out_valid | taken);

    if retire then
      t := tag_of(head);
      alias seen: fetched.word do
        assert probe[t].kind != IDLE "retire of a tag not in flight";
        assert seen.row "retire with a stale probe row id";
        if probe[t].kind = WHOLE then
          assert seen.source_a = HALF_WHOLE & seen.source_b = HALF_WHOLE "retire with a stale field";
        else
          assert seen.source_a = HALF_FIRST & seen.source_b = HALF_SECOND "retire with a stale half";
        end;
      end;
      alias entry: rob[bank_of(t)][address_of(t)] do
        entry.source_a := NO_HALF;
        entry.source_b := NO_HALF;
        entry.row := false;
      end;
      probe[t].kind := IDLE;
      undefine probe[t].sent_a;
      undefine probe[t].sent_b;
      out_valid := true;
      head := (head + 1) % (2*TAGS);
    elsif taken then
      out_valid := false;
    end;

    -- read the next cycle's head, old data on a read and write of one entry
    if reading then
      t := tag_of(head);
      fetched.valid := true;
      fetched.word := rob[bank_of(t)][address_of(t)];
    else
      fetched.valid := false;
      undefine fetched.word;
    end;

    -- write port
    for b: bank_t do
      if write[b].valid then
        alias entry: rob[b][write[b].address] do
          if write[b].half = NO_HALF then
            entry.epoch_a := write[b].epoch;
            entry.epoch_b := write[b].epoch;
          else
            if write[b].half != HALF_SECOND then
              assert entry.source_a = NO_HALF "first-half field overwritten before retire";
              entry.epoch_a := write[b].epoch;
              entry.source_a := write[b].half;
            end;
            if write[b].half != HALF_FIRST then
              assert entry.source_b = NO_HALF "second-half field overwritten before retire";
              entry.epoch_b := write[b].epoch;
              entry.source_b := write[b].half;
            end;
            entry.row := true;
          end;
        end;
      end;
    end;

    -- write crossbar and clear, one staged write per bank, rotating
    -- priority over lanes
    for b: bank_t do
      granted[b] := false;
      undefine winner[b];
    end;
    for l: lane_t do
      popped[l] := false;
    end;
    for b: bank_t do
      for k: lane_t do
        alias l: (priority[b] + k) % LANES do
          if !granted[b] & fifo[l].fill > 0 then
            if bank_of(fifo[l].entry[0].tag) = b then
              granted[b] := true;
              winner[b] := l;
            end;
          end;
        end;
      end;
    end;
    for b: bank_t do
      if clearing then
        write[b].valid := true;
        write[b].address := clear_next;
        write[b].half := NO_HALF;
        write[b].epoch := !wrap_of(head_now);
      elsif granted[b] then
        alias l: winner[b] do
          t := fifo[l].entry[0].tag;
          write[b].valid := true;
          write[b].address := address_of(t);
          write[b].half := fifo[l].entry[0].half;
          write[b].epoch := epoch_of(t, head_now);
          popped[l] := true;
          priority[b] := (l + 1) % LANES;
        end;
      else
        write[b].valid := false;
        undefine write[b].address;
        undefine write[b].half;
        undefine write[b].epoch;
      end;
    end;

    if clearing then
      if clear_next = ADDRESSES - 1 then
        clearing := false;
        clear_next := 0;
      else
        clear_next := clear_next + 1;
      end;
    end;

    -- result input FIFOs
    for l: lane_t do
      if popped[l] then
        for i: entry_t do
          if i + 1 < fifo[l].fill then
            fifo[l].entry[i] := fifo[l].entry[i + 1];
          end;
        end;
        fifo[l].fill := fifo[l].fill - 1;
        undefine fifo[l].entry[fifo[l].fill];
      end;
      if result[l].valid then
        assert fifo[l].fill < DEPTH "result input FIFO overflow";
        fifo[l].entry[fifo[l].fill] := result[l];
        fifo[l].fill := fifo[l].fill + 1;
      end;
    end;

    -- res_ready reaches the lane two cycles late
    for l: lane_t do
      ready_lane[l] := ready_top[l];
      ready_top[l] := (DEPTH - fifo[l].fill >= 3);
    end;

    -- lane result registers
    for l: lane_t do
      result[l] := chosen[l];
      chosen[l].valid := false;
      undefine chosen[l].tag;
      undefine chosen[l].half;
    end;

    -- dispatcher
    if accept != IDLE then
      t := tag_of(tail);
      assert probe[t].kind = IDLE "tag reused while in flight";
      probe[t].kind := accept;
      probe[t].sent_a := false;
      probe[t].sent_b := false;
      tail := (tail + 1) % (2*TAGS);
      accept := IDLE;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no result path state during the clear"
  !rob_ready() ->
    (head = tail &
     forall l: lane_t do !result[l].valid & fifo[l].fill = 0 end &
     forall b: bank_t do !(write[b].valid & write[b].half != NO_HALF) end);

liveness "every state can drain"
  rob_ready() & head = tail & !out_valid;

-- ----------------------------------------------------------------------------
-- Collisions reached
-- ----------------------------------------------------------------------------

cover "halves of one tag in one cycle"
  result[0].valid & result[1].valid & result[0].tag = result[1].tag;

cover "two lanes on one bank"
  fifo[0].fill > 0 & fifo[1].fill > 0 &
  bank_of(fifo[0].entry[0].tag) = bank_of(fifo[1].entry[0].tag);

cover "second half written first"
  exists b: bank_t do exists a: address_t do
    rob[b][a].source_b = HALF_SECOND & rob[b][a].source_a = NO_HALF
  end end;

cover "write to the head entry staged"
  exists b: bank_t do
    write[b].valid & write[b].half != NO_HALF &
    bank_of(tag_of(head)) = b & write[b].address = address_of(tag_of(head))
  end;

cover "every tag in flight"
  in_flight() = TAGS;

cover "FIFO holding two"
  fifo[0].fill >= 2;
