-- TXD header-cache pipeline model

const
  FAULT: 0;          -- 0 as designed; 1 no squash on a miss; 2 flush ends without waiting for the fill
  TAGS: 3;
  QUEUE: 3;
  IDS: 4;
  DRAIN_STEPS: 40;

type
  Tag: 0..TAGS-1;
  Way: 0..1;
  Id: 0..IDS-1;
  Version: 0..1;
  Epoch: 0..1;

  Request: record
    id: Id;
    tag: Tag;
  end;

  Stage: record
    valid: boolean;
    id: Id;
    tag: Tag;
  end;

  Header: record
    tag: Tag;
    version: Version;
  end;

  State: record
    -- request queue, replayed from its head
    queue: array[0..QUEUE-1] of Request;
    count: 0..QUEUE;
    issued: 0..QUEUE;
    next_id: Id;

    -- lookup stages 0 to 3 and the registers that travel with stages 2 and 3
    stage: array[0..3] of Stage;
    read_match: array[Way] of boolean;
    read_data: array[Way] of Header;
    hit: boolean;
    hit_way: Way;
    hit_data: Header;

    -- tag and data SRAMs, valid and LRU flops
    tags: array[Way] of Tag;
    data: array[Way] of Header;
    valid: array[Way] of boolean;
    way_epoch: array[Way] of Epoch;
    lru: Way;

    -- one outstanding fill
    fill_pending: boolean;
    fill_arrived: boolean;
    fill_tag: Tag;
    fill_epoch: Epoch;

    -- flush
    flush_busy: boolean;
    epoch: Epoch;

    -- latest header version filled for each tag
    latest: array[Tag] of Version;
  end;

var
  s: State;

function quiet(x: State): boolean;
begin
  return x.count = 0 & !x.fill_pending & !x.fill_arrived & !x.flush_busy
       & !x.stage[0].valid & !x.stage[1].valid & !x.stage[2].valid & !x.stage[3].valid;
end;

procedure clear_stage(var x: State; i: 0..3);
begin
  undefine x.stage[i];
  x.stage[i].valid := false;
  if i = 2 then
    undefine x.read_match;
    undefine x.read_data;
  elsif i = 3 then
    undefine x.hit;
    undefine x.hit_way;
    undefine x.hit_data;
  end;
end;

procedure complete(var x: State; id: Id; tag: Tag; header: Header);
begin
  assert x.count > 0 & x.queue[0].id = id "request completed out of order or twice";
  assert header.tag = tag & header.version = x.latest[tag] "hit returned a stale or foreign header";
  for i := 0 to QUEUE-2 do
    x.queue[i] := x.queue[i+1];
  end;
  undefine x.queue[QUEUE-1];
  x.count := x.count - 1;
  if x.issued > 0 then
    x.issued := x.issued - 1;
  end;
end;

-- One clock edge. request: 0 none, t+1 a request for tag t.
procedure step(var x: State; request: 0..TAGS; stall: boolean; fill_return: boolean; flush_start: boolean);
var
  now: State;
  advance: boolean;
  squash: boolean;
  way: Way;
  any_hit: boolean;
begin
  now := x;
  advance := true;
  squash := false;

  -- write the returned header into an invalid way, else the LRU way
  if now.fill_arrived then
    if !now.valid[0] then
      way := 0;
    elsif !now.valid[1] then
      way := 1;
    else
      way := now.lru;
    end;
    x.tags[way] := now.fill_tag;
    x.latest[now.fill_tag] := 1 - now.latest[now.fill_tag];
    x.data[way].tag := now.fill_tag;
    x.data[way].version := x.latest[now.fill_tag];
    x.valid[way] := true;
    x.way_epoch[way] := now.fill_epoch;
    x.lru := 1 - way;
    x.fill_arrived := false;
    undefine x.fill_tag;
    undefine x.fill_epoch;
  end;
  if now.fill_pending & fill_return then
    x.fill_pending := false;
    x.fill_arrived := true;
  end;

  -- way select and command
  if now.stage[3].valid then
    if now.hit then
      if stall then
        advance := false;
      else
        complete(x, now.stage[3].id, now.stage[3].tag, now.hit_data);
        x.lru := 1 - now.hit_way;
      end;
    elsif FAULT = 1 then
      -- The missing request waits in stage 3 and takes its header from the fill.
      if now.fill_arrived then
        complete(x, now.stage[3].id, now.stage[3].tag, x.data[way]);
      else
        advance := false;
        if !now.fill_pending then
          x.fill_pending := true;
          x.fill_tag := now.stage[3].tag;
          x.fill_epoch := now.epoch;
        end;
      end;
    else
      assert !now.fill_pending & !now.fill_arrived "second fill outstanding";
      squash := true;
      x.fill_pending := true;
      x.fill_tag := now.stage[3].tag;
      x.fill_epoch := now.epoch;
    end;
  end;

  -- squash the missing request and every younger one, replay later from the queue
  if squash then
    for i := 0 to 3 do
      clear_stage(x, i);
    end;
    x.issued := 0;
  elsif advance then
    -- data and compare: SRAM outputs against the valid flops
    x.stage[3] := now.stage[2];
    if now.stage[2].valid then
      any_hit := false;
      for w: Way do
        if now.valid[w] & now.read_match[w] then
          any_hit := true;
          x.hit_way := w;
          x.hit_data := now.read_data[w];
        end;
      end;
      x.hit := any_hit;
      if !any_hit then
        undefine x.hit_way;
        undefine x.hit_data;
      end;
    else
      clear_stage(x, 3);
    end;

    -- SRAM read; a write at the same edge is not seen
    x.stage[2] := now.stage[1];
    if now.stage[1].valid then
      for w: Way do
        x.read_match[w] := now.tags[w] = now.stage[1].tag;
        x.read_data[w] := now.data[w];
      end;
    else
      clear_stage(x, 2);
    end;

    x.stage[1] := now.stage[0];
    clear_stage(x, 0);
  end;

  -- accept at the port while the queue has room and no flush is busy
  if request != 0 & !now.flush_busy & now.count < QUEUE then
    x.queue[x.count].id := now.next_id;
    x.queue[x.count].tag := request - 1;
    x.count := x.count + 1;
    x.next_id := (now.next_id + 1) % IDS;
  end;

  -- issue the next queued request unless a miss blocks the lookup
  if (advance | squash) & !x.stage[0].valid & x.issued < x.count then
    if FAULT = 1 | (!x.fill_pending & !x.fill_arrived) then
      x.stage[0].valid := true;
      x.stage[0].id := x.queue[x.issued].id;
      x.stage[0].tag := x.queue[x.issued].tag;
      x.issued := x.issued + 1;
    end;
  end;

  -- flush: drain every accepted request and the fill, then clear the valid bits
  if now.flush_busy then
    if FAULT = 2 then
      if !now.stage[0].valid & !now.stage[1].valid & !now.stage[2].valid & !now.stage[3].valid
         & !x.stage[0].valid then
        x.valid[0] := false;
        x.valid[1] := false;
        x.flush_busy := false;
        x.epoch := 1 - now.epoch;
      end;
    elsif x.count = 0 & !x.fill_pending & !x.fill_arrived
          & !x.stage[0].valid & !x.stage[1].valid & !x.stage[2].valid & !x.stage[3].valid then
      x.valid[0] := false;
      x.valid[1] := false;
      x.flush_busy := false;
      x.epoch := 1 - now.epoch;
    end;
  elsif flush_start then
    x.flush_busy := true;
  end;
end;

-- run with no new requests or flushes, prompt fills and no stall, until idle
function drains(x: State): boolean;
var y: State;
begin
  y := x;
  for i := 1 to DRAIN_STEPS do
    if quiet(y) then
      return true;
    end;
    step(y, 0, false, true, false);
  end;
  return false;
end;

ruleset tag0: Tag; tag1: Tag do
  startstate "power-up"
  begin
    undefine s;
    s.count := 0;
    s.issued := 0;
    s.next_id := 0;
    for i := 0 to 3 do
      clear_stage(s, i);
    end;
    s.tags[0] := tag0;
    s.tags[1] := tag1;
    s.data[0].tag := tag0;
    s.data[0].version := 0;
    s.data[1].tag := tag1;
    s.data[1].version := 0;
    s.valid[0] := false;
    s.valid[1] := false;
    s.lru := 0;
    s.fill_pending := false;
    s.fill_arrived := false;
    s.flush_busy := false;
    s.epoch := 0;
    for t: Tag do
      s.latest[t] := 0;
    end;
  end;
endruleset;

ruleset request: 0..TAGS; stall: boolean; fill_return: boolean; flush_start: boolean do
  rule "cycle"
    (request = 0 | (!s.flush_busy & s.count < QUEUE))
    & (!stall | (s.stage[3].valid & s.hit))
    & (!fill_return | s.fill_pending)
    & (!flush_start | !s.flush_busy)
  ==>
  begin
    step(s, request, stall, fill_return, flush_start);
  end;
endruleset;

invariant "no two valid ways hold one tag"
  !(s.valid[0] & s.valid[1] & s.tags[0] = s.tags[1]);

invariant "no way filled before a flush is valid after it"
  forall w: Way do s.valid[w] -> s.way_epoch[w] = s.epoch end;

-- Faulty variants skip this check, so that their traces show the failing cycles themselves.
invariant "every accepted request completes"
  FAULT != 0 | drains(s);
