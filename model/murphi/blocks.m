const
  LANES: 2;
  EB_DEPTH: 7;
  SKEW: 2;
  FRAME_MIN: 5;
  FRAME_MAX: 7;
  FILL_GAP: 3;
  SEQUENCES: 7;
  MAX_AGE: 16;

  -- stored blocks on one lane, while another has none, that restart a resync
  -- (20 with a skew of 16 and frames of 40 or more)
  ALIGN_WAIT_BLOCKS: SKEW + 1;

  -- environment: the skew between the lanes may change by a block at a time,
  -- and the transmit side may skip a pull
  SKEW_DRIFT: true;
  PULL_GAPS: true;

  -- the top compares eb_adjust_count of the used lanes once an adjustment
  -- has been applied or cancelled, and resyncs when they differ
  ADJUST_OUTCOME_CHECK: true;

  -- the top restarts a resync when one lane has stored ALIGN_WAIT_BLOCKS
  -- while another has stored none
  ALIGN_WAIT_LIMIT: true;

type
  Lane: 0..LANES - 1;
  Kind: enum { ALIGN, FILL, DATA };
  Age: 0..MAX_AGE;
  Lag: 0..SKEW;
  Mark: 1..2;
  Sequence: 0..SEQUENCES - 1;
  Command: enum { NONE, INSERT, DROP };

  -- age counts blocks back from the next position of the leading lane
  Block: record
    age: Age;
    kind: Kind;
    before: Kind;
  end;

  LaneState: record
    locked: boolean;
    lag: Lag;
    rx_skipped: boolean;

    gated: boolean;
    level: 0..EB_DEPTH;
    buffer: array [0..EB_DEPTH - 1] of Block;

    pending: Command;
    pending_seq: Sequence;
    fill_number: Sequence;
    insert_request: boolean;
    drop_request: boolean;
    applied: boolean;
    resolved: boolean;

    last: Age;
  end;

var
  high: Mark;
  lanes: array [Lane] of LaneState;
  kinds: array [1..SKEW + 2] of Kind;
  since_align: 0..FRAME_MAX;
  since_fill: 0..FILL_GAP;
  tx_skipped: boolean;
  running: boolean;
  aligned: boolean;
  outstanding: boolean;
  released: boolean;

-- stream rules

function kind_allowed(k: Kind): boolean;
begin
  switch k
    case ALIGN: return since_align + 1 >= FRAME_MIN;
    case FILL: return since_align + 1 < FRAME_MAX;
    case DATA: return since_align + 1 < FRAME_MAX & since_fill < FILL_GAP;
  end;
end;

function generates(arrive0: boolean; arrive1: boolean): boolean;
begin
  return (arrive0 & lanes[0].lag = 0) | (arrive1 & lanes[1].lag = 0);
end;

-- lanes drift apart by at most SKEW blocks, and each skips at most every
-- other slot unless the skew holds it back
function arrival_allowed(arrive0: boolean; arrive1: boolean): boolean;
var lag: 0..SKEW + 1;
    shift: 0..1;
    arrive: array [Lane] of boolean;
begin
  if !SKEW_DRIFT & arrive0 != arrive1 then
    return false;
  end;
  arrive[0] := arrive0;
  arrive[1] := arrive1;
  shift := 0;
  if generates(arrive0, arrive1) then
    shift := 1;
  end;
  for l: Lane do
    lag := lanes[l].lag + shift;
    if arrive[l] then
      lag := lag - 1;
    end;
    if lag > SKEW then
      return false;
    end;
    if lanes[l].rx_skipped & !arrive[l]
       & !(lanes[l].lag = 0
           & exists m: Lane do m != l & lanes[m].lag = SKEW & !arrive[m] end) then
      return false;
    end;
  end;
  return true;
end;

-- functions

procedure age_all();
begin
  for l: Lane do
    for i: 0..EB_DEPTH - 1 do
      if i < lanes[l].level then
        lanes[l].buffer[i].age := lanes[l].buffer[i].age + 1;
      end;
    end;
    if !isundefined(lanes[l].last) then
      lanes[l].last := lanes[l].last + 1;
    end;
  end;
end;

procedure pop_buffer(l: Lane);
begin
  for i: 0..EB_DEPTH - 2 do
    lanes[l].buffer[i] := lanes[l].buffer[i + 1];
  end;
  undefine lanes[l].buffer[EB_DEPTH - 1];
  lanes[l].level := lanes[l].level - 1;
end;

procedure count_read(l: Lane; k: Kind);
begin
  if k = ALIGN then
    lanes[l].fill_number := 0;
    if lanes[l].pending != NONE then
      lanes[l].pending := NONE;
      undefine lanes[l].pending_seq;
      lanes[l].resolved := true;
    end;
  elsif k = FILL then
    lanes[l].fill_number := (lanes[l].fill_number + 1) % SEQUENCES;
  end;
end;

procedure resync();
begin
  for l: Lane do
    lanes[l].gated := true;
    lanes[l].level := 0;
    undefine lanes[l].buffer;
    lanes[l].pending := NONE;
    undefine lanes[l].pending_seq;
    undefine lanes[l].fill_number;
    lanes[l].insert_request := false;
    lanes[l].drop_request := false;
    undefine lanes[l].applied;
    undefine lanes[l].resolved;
    undefine lanes[l].last;
  end;
  running := false;
  aligned := false;
  outstanding := false;
end;

ruleset late: Lane; skew: Lag; mark: Mark do
  startstate "skew and EB_MARKS.HIGH"
  begin
    high := mark;
    for l: Lane do
      lanes[l].locked := true;
      lanes[l].rx_skipped := false;
      if l = late then
        lanes[l].lag := skew;
      else
        lanes[l].lag := 0;
      end;
    end;
    resync();
    undefine kinds;
    kinds[1] := ALIGN;
    for i: 2..SKEW + 2 do
      kinds[i] := FILL;
    end;
    since_align := 0;
    since_fill := 0;
    tx_skipped := false;
    released := false;
  end;
end;

ruleset arrive0: boolean; arrive1: boolean; demand: boolean; start: boolean;
        new_kind: Kind do
  rule "block slot"
    (demand | (PULL_GAPS & !tx_skipped))
    & (new_kind = DATA | generates(arrive0, arrive1))
    & (!generates(arrive0, arrive1) | kind_allowed(new_kind))
    & arrival_allowed(arrive0, arrive1)
    & (!start | !running)
  ==>
  var arrive: array [Lane] of boolean;
      shift: 0..1;
      incoming: array [Lane] of Block;
      pulled: array [Lane] of Block;
      trigger: boolean;
      seq: Sequence;
      order: 0..MAX_AGE;
  begin
    trigger := false;
    released := false;

    -- wire
    arrive[0] := arrive0;
    arrive[1] := arrive1;
    shift := 0;
    if generates(arrive0, arrive1) then
      shift := 1;
      age_all();
      for i: 1..SKEW + 1 do
        kinds[SKEW + 3 - i] := kinds[SKEW + 2 - i];
      end;
      kinds[1] := new_kind;
      if new_kind = ALIGN then
        since_align := 0;
      else
        since_align := since_align + 1;
      end;
      if new_kind = DATA then
        since_fill := since_fill + 1;
      else
        since_fill := 0;
      end;
    end;
    for l: Lane do
      if arrive[l] then
        incoming[l].age := lanes[l].lag + shift;
        incoming[l].kind := kinds[incoming[l].age];
        incoming[l].before := kinds[incoming[l].age + 1];
        lanes[l].lag := lanes[l].lag + shift - 1;
      else
        lanes[l].lag := lanes[l].lag + shift;
      end;
      lanes[l].rx_skipped := !arrive[l];
    end;

    -- elastic buffer write side
    for l: Lane do
      if arrive[l] & lanes[l].locked then
        if lanes[l].gated then
          if incoming[l].kind = ALIGN then
            lanes[l].gated := false;
            lanes[l].buffer[0] := incoming[l];
            lanes[l].level := 1;
          end;
        elsif lanes[l].level = EB_DEPTH then
          trigger := true;
        else
          lanes[l].buffer[lanes[l].level] := incoming[l];
          lanes[l].level := lanes[l].level + 1;
        end;
      end;
    end;

    -- resync wait
    if !running then
      if ALIGN_WAIT_LIMIT
         & (exists l: Lane do lanes[l].level = 0 end)
         & (exists l: Lane do lanes[l].level >= ALIGN_WAIT_BLOCKS end) then
        trigger := true;
      end;

      -- the top may start at any slot once every buffer has opened
      if start & !trigger
         & forall l: Lane do lanes[l].locked & !lanes[l].gated end then
        running := true;
      end;
    end;

    -- adjustment command
    if aligned & !outstanding then
      if lanes[0].fill_number > lanes[1].fill_number then
        seq := lanes[0].fill_number;
      else
        seq := lanes[1].fill_number;
      end;
      if exists l: Lane do lanes[l].insert_request end then
        for l: Lane do
          lanes[l].pending := INSERT;
          lanes[l].pending_seq := seq;
          lanes[l].applied := false;
          lanes[l].resolved := false;
        end;
        outstanding := true;
      elsif forall l: Lane do lanes[l].drop_request end then
        for l: Lane do
          lanes[l].pending := DROP;
          lanes[l].pending_seq := seq;
          lanes[l].applied := false;
          lanes[l].resolved := false;
        end;
        outstanding := true;
      end;
    end;

    -- lockstep pull, never during a resync
    tx_skipped := !demand;
    if demand & running & !trigger then
      for l: Lane do
        if lanes[l].level = 0 then
          pulled[l].kind := FILL;
          trigger := true;
        elsif lanes[l].buffer[0].kind = FILL & lanes[l].pending != NONE
              & lanes[l].pending_seq = lanes[l].fill_number then
          lanes[l].resolved := true;
          if lanes[l].pending = INSERT then
            pulled[l] := lanes[l].buffer[0];
            lanes[l].applied := true;
            lanes[l].pending := NONE;

          -- the drop removes two blocks, and the fill must stay at one
          elsif lanes[l].level >= 3 then
            lanes[l].pending := NONE;
            count_read(l, FILL);
            pop_buffer(l);
            pulled[l] := lanes[l].buffer[0];
            pop_buffer(l);
            count_read(l, pulled[l].kind);
            lanes[l].applied := true;
          else
            lanes[l].pending := NONE;
            pulled[l] := lanes[l].buffer[0];
            pop_buffer(l);
            count_read(l, FILL);
          end;
          undefine lanes[l].pending_seq;
        else
          pulled[l] := lanes[l].buffer[0];
          pop_buffer(l);
          count_read(l, pulled[l].kind);
        end;
        lanes[l].insert_request := lanes[l].level < high;
        lanes[l].drop_request := lanes[l].level > high;
      end;

      -- adjustment outcome
      if outstanding & forall l: Lane do lanes[l].resolved end then
        if ADJUST_OUTCOME_CHECK & lanes[0].applied != lanes[1].applied then
          trigger := true;
        end;
        outstanding := false;
        for l: Lane do
          undefine lanes[l].applied;
          undefine lanes[l].resolved;
        end;
      end;

      -- release and alignment check
      if !trigger then
        if (exists l: Lane do pulled[l].kind = ALIGN end)
           & (exists l: Lane do pulled[l].kind != ALIGN end) then
          trigger := true;
        else
          assert pulled[0].age = pulled[1].age
            "blocks of different positions released together";
          assert lanes[0].fill_number = lanes[1].fill_number
            "read-side FILL counts differ";
          for l: Lane do
            if isundefined(lanes[l].last) then
              assert pulled[l].kind = ALIGN
                "first block released after a resync is not ALIGN";
            else
              assert lanes[l].last >= pulled[l].age
                "block released out of order";
              order := lanes[l].last - pulled[l].age;
              assert order <= 2 "more than one block lost";
              assert order != 0 | pulled[l].kind = FILL
                "a block other than FILL released twice";
              assert order != 2 | pulled[l].before = FILL
                "a block other than FILL lost";
            end;
            lanes[l].last := pulled[l].age;
          end;
          aligned := true;
          released := true;
        end;
      end;
    end;

    if trigger then
      resync();
    end;
  end;
end;

-- losing lock ends the aligned state, so the model flushes at once, and the
-- regain starts the resync
ruleset l: Lane do
  rule "lane loses lock"
    lanes[l].locked
  ==>
  begin
    lanes[l].locked := false;
    released := false;
    resync();
  end;

  rule "lane regains lock"
    !lanes[l].locked
  ==>
  begin
    lanes[l].locked := true;
    released := false;
    if forall m: Lane do lanes[m].locked end then
      resync();
    end;
  end;
end;

invariant "ages stay in range"
  forall l: Lane do
    (isundefined(lanes[l].last) | lanes[l].last < MAX_AGE - 2)
  end;

liveness "a release is always reachable"
  released;
