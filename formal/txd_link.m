-- TXD L2 link model

const
  FAULT: 0;          -- 0 as designed; 1 credit released too early; 2 link buffer smaller than its credits;
                     -- 3 far side keeps responses through reset; 4 core reset one cycle long
  LANES: 2;
  SLOTS: 2;          -- link beat buffer slots a lane, as counted by the credit walker
  OUTSTANDING: 3;
  IDS: 4;
  QUARTERS: 4;
  DRAIN_STEPS: 64;

  -- The credit for a slot may be on l2_rsp_credit LEAD cycles before the slot's last quarter leaves.
  LEAD: (FAULT = 1) ? 4 : 2;
  BUFFER: (FAULT = 2) ? SLOTS - 1 : SLOTS;
  RESET_MIN: (FAULT = 4) ? 1 : 2;

type
  Lane: 1..LANES;
  Dest: 0..LANES;    -- 0 is the header fill register
  Id: 0..IDS-1;
  Epoch: 0..1;
  Position: 0..2*OUTSTANDING;

  Request: record
    id: Id;
    dest: Dest;
    two: boolean;
    epoch: Epoch;
  end;

  Beat: record
    valid: boolean;
    id: Id;
    index: 0..1;
    epoch: Epoch;
  end;

  Routed: record
    valid: boolean;
    dest: Dest;
  end;

  State: record
    -- core and far-side reset
    core_reset: boolean;
    reset_cycles: 0..RESET_MIN;
    far_reset: boolean;
    epoch: Epoch;

    -- block: in-order queue of outstanding requests, request register, credit walker
    queue: array[0..OUTSTANDING-1] of Request;
    count: 0..OUTSTANDING;
    accepted: 0..OUTSTANDING;
    next_id: Id;
    received: 0..1;
    credited: Position;
    credit: boolean;
    ret: Routed;
    fill_full: boolean;
    slots: array[Lane] of 0..BUFFER;
    head_quarters: array[Lane] of 1..QUARTERS;

    -- L2 far side
    l2_queue: array[0..OUTSTANDING-1] of Request;
    l2_count: 0..OUTSTANDING;
    l2_beat: 0..1;
    l2_credits: Position;
    wire: Beat;
  end;

var
  s: State;

-- beats of one request
function beats(r: Request): 1..2;
begin
  if r.two then return 2; end;
  return 1;
end;

-- destination of beat position p counted from the head request, -1 past the last accepted request
function beat_dest(x: State; p: Position): -1..LANES;
var base: 0..2*OUTSTANDING+2;
begin
  base := 0;
  for i := 0 to OUTSTANDING-1 do
    if i < x.accepted then
      if p < base + beats(x.queue[i]) then
        return x.queue[i].dest;
      end;
      base := base + beats(x.queue[i]);
    end;
  end;
  return -1;
end;

-- credited beats not yet written into their destination
function in_flight(x: State; d: Dest): Position;
var n: 0..2*OUTSTANDING+1;
begin
  n := 0;
  for p := 0 to 2*OUTSTANDING-1 do
    if p >= x.received & p < x.credited then
      if beat_dest(x, p) = d then
        n := n + 1;
      end;
    end;
  end;
  if x.ret.valid & x.ret.dest = d then
    n := n + 1;
  end;
  return n;
end;

-- slots whose credit is not yet released in the cycle that x describes
function unreleased(x: State; k: Lane): 0..BUFFER;
var n: 0..BUFFER;
begin
  n := 0;
  for j := 0 to BUFFER-1 do
    if j < x.slots[k] then
      if x.head_quarters[k] - 1 + QUARTERS * j > LEAD then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function quiet(x: State): boolean;
begin
  if x.count != 0 | x.ret.valid | x.fill_full | x.credit | x.wire.valid then
    return false;
  end;
  if x.l2_credits != 0 then
    return false;
  end;
  for k: Lane do
    if x.slots[k] != 0 then
      return false;
    end;
  end;
  return true;
end;

procedure clear_block(var x: State);
begin
  for i := 0 to OUTSTANDING-1 do
    undefine x.queue[i];
  end;
  x.count := 0;
  x.accepted := 0;
  x.received := 0;
  x.credited := 0;
  x.credit := false;
  x.ret.valid := false;
  undefine x.ret.dest;
  x.fill_full := false;
  for k: Lane do
    x.slots[k] := 0;
    undefine x.head_quarters[k];
  end;
end;

procedure pop_head(var x: State);
begin
  x.credited := x.credited - beats(x.queue[0]);
  for i := 0 to OUTSTANDING-2 do
    x.queue[i] := x.queue[i+1];
  end;
  undefine x.queue[OUTSTANDING-1];
  x.count := x.count - 1;
  x.accepted := x.accepted - 1;
  x.received := 0;
end;

procedure pop_l2(var x: State);
begin
  for i := 0 to OUTSTANDING-2 do
    x.l2_queue[i] := x.l2_queue[i+1];
  end;
  undefine x.l2_queue[OUTSTANDING-1];
  x.l2_count := x.l2_count - 1;
  x.l2_beat := 0;
end;

-- One clock edge. issue: 0 none, 1 header fetch, 2k one-beat body to lane k, 2k+1 two-beat body.
procedure step(var x: State; issue: 0..2*LANES+1; l2_ready: boolean; l2_send: boolean;
               reset_in: boolean; reset_out: boolean);
var
  now: State;
  d: -1..LANES;
  room: boolean;
begin
  now := x;

  -- far side reset follows the core reset one cycle later
  x.far_reset := now.core_reset;

  -- far side: hold credits, return beats in order against credits
  undefine x.wire;
  x.wire.valid := false;
  if now.far_reset then
    x.l2_credits := 0;
    if FAULT != 3 then
      for i := 0 to OUTSTANDING-1 do
        undefine x.l2_queue[i];
      end;
      x.l2_count := 0;
      x.l2_beat := 0;
    end;
  else
    if l2_send & now.l2_credits > 0 & now.l2_count > 0 then
      x.wire.valid := true;
      x.wire.id := now.l2_queue[0].id;
      x.wire.index := now.l2_beat;
      x.wire.epoch := now.l2_queue[0].epoch;
      x.l2_credits := x.l2_credits - 1;
      if now.l2_beat + 1 = beats(now.l2_queue[0]) then
        pop_l2(x);
      else
        x.l2_beat := 1;
      end;
    end;
    if now.credit then
      x.l2_credits := x.l2_credits + 1;
    end;
  end;

  -- core held in reset
  if now.core_reset then
    if reset_out & now.reset_cycles >= RESET_MIN then
      x.core_reset := false;
      x.reset_cycles := 0;
    elsif now.reset_cycles < RESET_MIN then
      x.reset_cycles := now.reset_cycles + 1;
    end;
    return;
  end;

  -- drain one quarter a cycle from each lane's head slot; the cache takes a fill the cycle after it lands
  for k: Lane do
    if now.slots[k] > 0 then
      if now.head_quarters[k] = 1 then
        x.slots[k] := now.slots[k] - 1;
        if x.slots[k] > 0 then
          x.head_quarters[k] := QUARTERS;
        else
          undefine x.head_quarters[k];
        end;
      else
        x.head_quarters[k] := now.head_quarters[k] - 1;
      end;
    end;
  end;
  if now.fill_full then
    x.fill_full := false;
  end;

  -- write the return register into its destination
  if now.ret.valid then
    if now.ret.dest = 0 then
      assert !x.fill_full "header fill register overflow";
      x.fill_full := true;
    else
      assert x.slots[now.ret.dest] < BUFFER "link beat buffer overflow";
      if x.slots[now.ret.dest] = 0 then
        x.head_quarters[now.ret.dest] := QUARTERS;
      end;
      x.slots[now.ret.dest] := x.slots[now.ret.dest] + 1;
    end;
  end;

  -- capture the beat on the port and route it by the queue head
  undefine x.ret;
  x.ret.valid := false;
  if now.wire.valid then
    assert now.count > 0 & now.received < now.credited "beat without a credit";
    assert now.wire.epoch = now.epoch "beat of a request from before the reset";
    assert now.wire.id = now.queue[0].id & now.wire.index = now.received "beat out of order";
    x.ret.valid := true;
    x.ret.dest := now.queue[0].dest;
    if now.received + 1 = beats(now.queue[0]) then
      pop_head(x);
    else
      x.received := 1;
    end;
  end;

  -- request handshake; the far side accepts nothing while in reset or full
  if x.accepted < x.count & l2_ready & !now.far_reset & x.l2_count < OUTSTANDING then
    x.l2_queue[x.l2_count] := x.queue[x.accepted];
    x.l2_count := x.l2_count + 1;
    x.accepted := x.accepted + 1;
  end;

  -- load the request register
  if issue != 0 & x.count < OUTSTANDING & x.accepted = x.count then
    x.queue[x.count].id := x.next_id;
    x.queue[x.count].epoch := x.epoch;
    if issue = 1 then
      x.queue[x.count].dest := 0;
      x.queue[x.count].two := false;
    else
      x.queue[x.count].dest := issue / 2;
      x.queue[x.count].two := (issue % 2 = 1);
    end;
    x.count := x.count + 1;
    x.next_id := (x.next_id + 1) % IDS;
  end;

  -- grant the credit of the next beat in order
  x.credit := false;
  d := beat_dest(x, x.credited);
  if d = 0 then
    room := in_flight(x, 0) + (x.fill_full ? 1 : 0) < 1;
  elsif d > 0 then
    room := in_flight(x, d) + unreleased(x, d) < SLOTS;
  else
    room := false;
  end;
  if room then
    x.credit := true;
    x.credited := x.credited + 1;
  end;

  -- assert the core reset
  if reset_in then
    clear_block(x);
    x.core_reset := true;
    x.reset_cycles := 1;
    x.epoch := 1 - now.epoch;
  end;
end;

-- skip choices that cannot change the next state
function useful(issue: 0..2*LANES+1; l2_ready: boolean; l2_send: boolean): boolean;
begin
  if issue != 0 & s.count = OUTSTANDING & !s.wire.valid then
    return false;
  end;
  if l2_ready & (s.accepted = s.count | s.far_reset) then
    return false;
  end;
  if l2_send & (s.l2_credits = 0 | s.l2_count = 0 | s.far_reset) then
    return false;
  end;
  return true;
end;

-- run without new requests or resets, with a prompt far side, until nothing is outstanding
function drains(x: State): boolean;
var y: State;
begin
  y := x;
  for i := 1 to DRAIN_STEPS do
    if quiet(y) & !y.core_reset & !y.far_reset then
      return true;
    end;
    step(y, 0, true, true, false, true);
  end;
  return false;
end;

startstate "reset"
begin
  undefine s;
  clear_block(s);
  s.core_reset := true;
  s.reset_cycles := 1;
  s.far_reset := true;
  s.epoch := 0;
  s.next_id := 0;
  for i := 0 to OUTSTANDING-1 do
    undefine s.l2_queue[i];
  end;
  s.l2_count := 0;
  s.l2_beat := 0;
  s.l2_credits := 0;
  s.wire.valid := false;
end;

ruleset issue: 0..2*LANES+1; l2_ready: boolean; l2_send: boolean do
  rule "cycle"
    !s.core_reset & useful(issue, l2_ready, l2_send)
  ==>
  begin
    step(s, issue, l2_ready, l2_send, false, false);
  end;

  rule "cycle with core reset asserted"
    !s.core_reset & issue = 0 & useful(issue, l2_ready, l2_send)
  ==>
  begin
    step(s, issue, l2_ready, l2_send, true, false);
  end;

  rule "cycle in core reset"
    s.core_reset & issue = 0 & (l2_send -> useful(issue, false, l2_send))
  ==>
  begin
    step(s, issue, false, l2_send, false, l2_ready);
  end;
endruleset;

-- Faulty variants skip this check, so that their traces show the failing cycles themselves.
invariant "every outstanding request completes"
  FAULT != 0 | drains(s);
