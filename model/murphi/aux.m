const
  REPEATERS: 2;
  SOURCE: REPEATERS + 1;
  SINK: 0;
  REQUESTS: 18;

  -- REPEATER after reset, INDEX 0 claims nothing
  RESET_INDEX: 0;
  RESET_COUNT: 0;

  -- true: repeater n acts on a write to repeater n-1's training bytes only
  -- when repeater n-1 claims it, false: on any write that carries the bytes
  ACT_ON_CLAIMED_ONLY: true;

  COMMON_FIRST: 0xF0000;
  COMMON_LAST: 0xF0007;
  FIELD_FIRST: 0xF0010;
  FIELD_STRIDE: 0x50;
  FIELD_SIZE: 0x50;
  SINK_PATTERN: 0x00102;

type
  Party: 0..SOURCE;
  Repeater: 1..REPEATERS;
  Target: 0..REPEATERS;
  RequestId: 0..REQUESTS - 1;
  Address: 0..0xFFFFF;
  Count: 0..20;
  Value: 0..2;

  Command: enum { NATIVE_WRITE, NATIVE_READ, NATIVE_OTHER, I2C };
  Reply: enum { ACK, NACK, DEFER, PASS, I2C_ACK };
  Kind: enum { REQUEST, ANSWER };

  Message: record
    kind: Kind;
    request: RequestId;
    value: Value;
    reply: Reply;
    sender: Party;
    acted: array [Repeater] of boolean;
    applied: boolean;
  end;

  Channel: record
    full: boolean;
    message: Message;
  end;

  TransceiverState: enum { IDLE, AT_CORE, FORWARDED };

  RepeaterState: record
    index: 0..8;
    count: 0..8;
    defer: boolean;
    pattern: Value;
    ds_pattern: Value;
    mode: Value;
    core_busy: boolean;
    transceiver: TransceiverState;
    held: Message;
  end;

var
  source_waiting: boolean;
  outstanding: Message;
  repeaters: array [Repeater] of RepeaterState;
  sink_pattern: Value;
  down: array [Target] of Channel;
  up: array [Party] of Channel;
  core_in: array [Repeater] of Channel;
  core_out: array [Repeater] of Channel;

-- request catalogue

function command(r: RequestId): Command;
begin
  switch r
    case 0, 4, 7, 9, 11, 12, 15: return NATIVE_READ;
    case 14: return I2C;
    case 16: return NATIVE_OTHER;
  else
    return NATIVE_WRITE;
  end;
end;

function address(r: RequestId): Address;
begin
  switch r
    case 0: return 0xF0000;
    case 1: return 0xF0003;
    case 2: return 0xF000C;
    case 3, 10: return 0xF0010;
    case 4: return 0xF0030;
    case 5: return 0xF005C;
    case 6, 13, 15, 16: return 0xF0060;
    case 7, 11: return 0xF0080;
    case 8, 17: return 0x00100;
    case 12: return 0xF0020;
    case 14: return 0x00050;
  else
    return 0x00000;
  end;
end;

function length(r: RequestId): Count;
begin
  switch r
    case 0, 2, 5: return 8;
    case 1, 14, 16: return 1;
    case 3, 6, 10: return 5;
    case 4, 7, 11, 15: return 3;
    case 8, 17: return 7;
    case 12, 13: return 17;
  else
    return 16;
  end;
end;

-- data bytes carried, which differ from the length in the malformed cases
function carried(r: RequestId): Count;
begin
  switch r
    case 10: return 4;
    case 11: return 1;
    case 17: return 6;
  else
    if command(r) = NATIVE_READ then
      return 0;
    else
      return length(r);
    end;
  end;
end;

-- fewer than four header bytes
function short(r: RequestId): boolean;
begin
  return r = 15;
end;

function field_base(n: 1..8): Address;
begin
  return FIELD_FIRST + FIELD_STRIDE * (n - 1);
end;

function in_field(a: Address; n: 1..8): boolean;
begin
  return a >= field_base(n) & a < field_base(n) + FIELD_SIZE;
end;

function in_common(a: Address): boolean;
begin
  return a >= COMMON_FIRST & a <= COMMON_LAST;
end;

function carries(r: RequestId; a: Address): boolean;
begin
  return command(r) = NATIVE_WRITE & !short(r)
       & a >= address(r) & a < address(r) + carried(r);
end;

function malformed(r: RequestId): boolean;
begin
  return length(r) > 16
       | (command(r) = NATIVE_WRITE & carried(r) != length(r))
       | (command(r) = NATIVE_READ & carried(r) != 0);
end;

-- training pattern byte of party t, as seen from its upstream neighbour
function pattern_address(t: Target): Address;
begin
  if t = SINK then
    return SINK_PATTERN;
  else
    return field_base(t);
  end;
end;

-- the party that must answer, from the true positions in the chain
function owner(r: RequestId): Target;
begin
  if short(r) | command(r) = I2C | command(r) = NATIVE_OTHER then
    return SINK;
  end;
  if in_common(address(r)) then
    return REPEATERS;
  end;
  for k: Repeater do
    if in_field(address(r), k) then
      return k;
    end;
  end;
  return SINK;
end;

function configured(n: Repeater): boolean;
begin
  return repeaters[n].index = n & repeaters[n].count = REPEATERS;
end;

-- a repeater that has not been configured passes the request on
function answerer(r: RequestId): Target;
var target: Target;
begin
  target := owner(r);
  if target != SINK & !configured(target) then
    return SINK;
  end;
  return target;
end;

-- snoop decisions of one repeater, from its own REPEATER register

function claims(n: Repeater; r: RequestId): boolean;
var index: 0..8;
begin
  index := repeaters[n].index;
  if index = 0 | short(r) | command(r) = I2C | command(r) = NATIVE_OTHER then
    return false;
  end;
  return in_field(address(r), index)
       | (index = repeaters[n].count & in_common(address(r)));
end;

function claimed_by_next(n: Repeater; r: RequestId): boolean;
var index: 0..8;
begin
  index := repeaters[n].index;
  if index = 0 | short(r) | command(r) = I2C | command(r) = NATIVE_OTHER then
    return false;
  end;
  if index = 1 then
    return true;
  end;
  return in_field(address(r), index - 1);
end;

function downstream_pattern(n: Repeater): Address;
var index: 0..8;
begin
  index := repeaters[n].index;
  if index <= 1 then
    return SINK_PATTERN;
  else
    return field_base(index - 1);
  end;
end;

procedure send(var channel: Channel; message: Message);
begin
  if channel.full then
    error "message sent into an occupied channel";
  end;
  channel.full := true;
  channel.message := message;
end;

procedure empty(var channel: Channel);
begin
  channel.full := false;
  undefine channel.message;
end;

ruleset start_configured: boolean do
  startstate "REPEATER written or at reset"
  begin
    source_waiting := false;
    undefine outstanding;
    for n: Repeater do
      if start_configured then
        repeaters[n].index := n;
        repeaters[n].count := REPEATERS;
      else
        repeaters[n].index := RESET_INDEX;
        repeaters[n].count := RESET_COUNT;
      end;
      repeaters[n].defer := false;
      repeaters[n].pattern := 0;
      repeaters[n].ds_pattern := 0;
      repeaters[n].mode := 0;
      repeaters[n].core_busy := false;
      repeaters[n].transceiver := IDLE;
      undefine repeaters[n].held;
    end;
    sink_pattern := 0;
    for t: Target do empty(down[t]); end;
    for p: Party do empty(up[p]); end;
    for n: Repeater do
      empty(core_in[n]);
      empty(core_out[n]);
    end;
  end;
end;

-- source

ruleset r: RequestId; v: Value do
  rule "source sends a request"
    !source_waiting
    & (v = 0 | command(r) = NATIVE_WRITE)
    & (v != 0 | command(r) != NATIVE_WRITE)
  ==>
  var message: Message;
  begin
    message.kind := REQUEST;
    message.request := r;
    message.value := v;
    undefine message.reply;
    message.sender := SOURCE;
    for n: Repeater do message.acted[n] := false; end;
    message.applied := false;
    send(down[REPEATERS], message);
    outstanding := message;
    source_waiting := true;
  end;
end;

rule "source takes an answer"
  up[SOURCE].full
==>
var message: Message;
    r: RequestId;
    target: Target;
begin
  message := up[SOURCE].message;
  empty(up[SOURCE]);
  if !source_waiting then
    error "answer without a request";
  end;
  if message.kind != ANSWER | message.request != outstanding.request then
    error "answer does not match the request";
  end;
  r := message.request;

  -- ownership
  assert message.sender = answerer(r) "the wrong party answered";
  if message.sender != SINK then
    assert message.reply != PASS "a pass reached the source";
    assert (message.reply = NACK) = (malformed(r) & message.reply != DEFER)
      "a claimed request got the wrong answer";
  end;

  -- downstream training: the repeater upstream of the party whose pattern
  -- byte is written must act whenever that party takes the write
  for n: Repeater do
    target := n - 1;
    if carries(r, pattern_address(target)) & message.sender = target
       & message.reply = ACK & configured(n) then
      assert message.acted[n] = message.applied
        "a training write reached one end of a segment only";
      if target = SINK then
        assert repeaters[n].ds_pattern = sink_pattern
          "segment to the sink trained with another pattern";
      else
        assert repeaters[n].ds_pattern = repeaters[target].pattern
          "segment between repeaters trained with another pattern";
      end;
    end;
    if carries(r, pattern_address(target)) & message.sender != target
       & message.reply = ACK & (target = SINK | configured(target)) then
      assert !message.acted[n]
        "a repeater acted on a training write that its neighbour never took";
    end;
  end;

  source_waiting := false;
  undefine outstanding;
end;

-- transceivers

ruleset n: Repeater do
  rule "transceiver takes a request from upstream"
    down[n].full
  ==>
  var message: Message;
  begin
    message := down[n].message;
    empty(down[n]);
    if message.kind != REQUEST | repeaters[n].transceiver != IDLE then
      error "request arrived while the transceiver was busy";
    end;
    repeaters[n].held := message;
    repeaters[n].transceiver := AT_CORE;
    send(core_in[n], message);
  end;

  rule "transceiver takes the core answer"
    core_out[n].full
  ==>
  var message: Message;
  begin
    message := core_out[n].message;
    empty(core_out[n]);
    if repeaters[n].transceiver != AT_CORE then
      error "core answer without a request";
    end;
    repeaters[n].core_busy := false;
    if message.reply = PASS then
      repeaters[n].held.acted := message.acted;
      send(down[n - 1], repeaters[n].held);
      repeaters[n].transceiver := FORWARDED;
    else
      send(up[n + 1], message);
      repeaters[n].transceiver := IDLE;
    end;
    undefine repeaters[n].held;
  end;

  rule "transceiver forwards a downstream answer"
    up[n].full
  ==>
  var message: Message;
  begin
    message := up[n].message;
    empty(up[n]);
    if message.kind != ANSWER | repeaters[n].transceiver != FORWARDED then
      error "downstream answer without a forwarded request";
    end;
    send(up[n + 1], message);
    repeaters[n].transceiver := IDLE;
  end;

  -- core snoop
  rule "core answers a request"
    core_in[n].full
  ==>
  var message: Message;
      r: RequestId;
      acts: boolean;
  begin
    message := core_in[n].message;
    empty(core_in[n]);
    if repeaters[n].core_busy then
      error "request while aux_in_ready is low";
    end;
    r := message.request;
    repeaters[n].core_busy := true;
    message.kind := ANSWER;
    message.sender := n;

    if claims(n, r) then
      if repeaters[n].defer then
        message.reply := DEFER;
      elsif malformed(r) then
        message.reply := NACK;
      else
        message.reply := ACK;
        if in_field(address(r), repeaters[n].index) then
          if carries(r, field_base(repeaters[n].index)) then
            repeaters[n].pattern := message.value;
            message.applied := true;
          end;
        elsif carries(r, COMMON_FIRST + 3) then
          repeaters[n].mode := message.value;
        end;
      end;
    else
      message.reply := PASS;
      acts := repeaters[n].index != 0 & carries(r, downstream_pattern(n));
      if ACT_ON_CLAIMED_ONLY then
        acts := acts & claimed_by_next(n, r);
      end;
      if acts then
        repeaters[n].ds_pattern := message.value;
        message.acted[n] := true;
      end;
    end;
    send(core_out[n], message);
  end;

  -- local controller
  rule "controller toggles AUX_DEFER"
    true
  ==>
  begin
    repeaters[n].defer := !repeaters[n].defer;
  end;

  -- only between requests, so that the checks at the source see one setting
  rule "controller writes REPEATER"
    !source_waiting & !configured(n)
  ==>
  begin
    repeaters[n].index := n;
    repeaters[n].count := REPEATERS;
  end;
end;

-- sink

rule "sink answers"
  down[SINK].full
==>
var message: Message;
    r: RequestId;
begin
  message := down[SINK].message;
  empty(down[SINK]);
  if message.kind != REQUEST then
    error "sink got an answer";
  end;
  r := message.request;
  message.kind := ANSWER;
  message.sender := SINK;
  if command(r) = I2C then
    message.reply := I2C_ACK;
  elsif short(r) | command(r) = NATIVE_OTHER | malformed(r) then
    message.reply := NACK;
  else
    message.reply := ACK;
    if carries(r, SINK_PATTERN) then
      sink_pattern := message.value;
      message.applied := true;
    end;
  end;
  send(up[1], message);
end;

invariant "PHY_REPEATER_MODE is written next to the source only"
  forall n: Repeater do
    n = REPEATERS | repeaters[n].mode = 0
  end;

invariant "a core holds at most one request"
  forall n: Repeater do
    repeaters[n].core_busy -> repeaters[n].transceiver = AT_CORE
  end;

function messages_in_flight(): 0..20;
var count: 0..20;
begin
  count := 0;
  for t: Target do if down[t].full then count := count + 1; end; end;
  for p: Party do if up[p].full then count := count + 1; end; end;
  for n: Repeater do
    if core_in[n].full then count := count + 1; end;
    if core_out[n].full then count := count + 1; end;
  end;
  return count;
end;

invariant "a waiting source has exactly one message in flight"
  source_waiting -> messages_in_flight() = 1;

invariant "no message without a request"
  !source_waiting -> messages_in_flight() = 0;

liveness "every request is answered"
  !source_waiting;
