-- One bank's conflict queue and pipeline, one rule firing per clock cycle.
-- A record is reduced to its context and a version that every merge
-- advances, which is enough to tell a stale or foreign record from the
-- latest one.

const
  QUEUE_DEPTH : 4;
  CONTEXTS : 2;
  VERSIONS : 4;
  FORWARD_LIMIT : 2;
  WAIT_BOUND : 6;
  -- 0 as designed, 1 forward also from WRITE, 2 no forward limit
  BUG : 0;

type
  context_t : 0..CONTEXTS-1;
  arrival_t : 0..CONTEXTS;
  version_t : 0..VERSIONS-1;
  slot_t : 0..QUEUE_DEPTH-1;
  count_t : 0..QUEUE_DEPTH;

  update_t : record
    valid : boolean;
    ctx : context_t;
    forward : boolean;
    version : version_t;
  end;

  write_t : record
    valid : boolean;
    ctx : context_t;
    version : version_t;
  end;

var
  queue : array [slot_t] of context_t;
  count : count_t;
  upd : update_t;
  wr : write_t;
  sram : array [context_t] of version_t;
  latest : array [context_t] of version_t;
  passes : 0..FORWARD_LIMIT;
  oldest_wait : 0..WAIT_BOUND;

function older_same(index : slot_t) : boolean;
begin
  for j : slot_t do
    if j < index & queue[j] = queue[index] then
      return true;
    end;
  end;
  return false;
end;

function forward_source(ctx : context_t) : boolean;
begin
  if upd.valid & upd.ctx = ctx then
    return true;
  end;
  return BUG = 1 & wr.valid & wr.ctx = ctx;
end;

startstate
begin
  undefine queue;
  count := 0;
  upd.valid := false;
  undefine upd.ctx;
  undefine upd.forward;
  undefine upd.version;
  wr.valid := false;
  undefine wr.ctx;
  undefine wr.version;
  for c : context_t do
    sram[c] := 0;
    latest[c] := 0;
  end;
  passes := 0;
  oldest_wait := 0;
end;

ruleset arrival : arrival_t do
  rule "cycle"
    var chosen : count_t;
    var forward : boolean;
    var older_blocked : boolean;
    var ctx : context_t;
    var next_upd : update_t;
    var next_wr : write_t;
    var merged : version_t;
  begin
    -- issue: the oldest entry that may forward or read
    chosen := QUEUE_DEPTH;
    forward := false;
    older_blocked := false;
    for i : slot_t do
      if chosen = QUEUE_DEPTH & i < count then
        if !older_same(i) then
          if forward_source(queue[i]) then
            if BUG = 2 | passes < FORWARD_LIMIT then
              chosen := i;
              forward := true;
            end;
          elsif !wr.valid then
            chosen := i;
          elsif !(wr.ctx = queue[i]) then
            older_blocked := true;
          end;
        end;
      end;
    end;

    -- properties of the issued command
    undefine next_upd;
    next_upd.valid := false;
    if chosen < QUEUE_DEPTH then
      ctx := queue[chosen];
      assert !older_same(chosen) "issued ahead of an older command of its context";
      next_upd.valid := true;
      next_upd.ctx := ctx;
      next_upd.forward := forward;
      if !forward then
        assert !wr.valid "read while WRITE holds the port";
        assert !(upd.valid & upd.ctx = ctx) "read with a write pending";
        next_upd.version := sram[ctx];
      end;
    end;

    -- forward limit
    if chosen < QUEUE_DEPTH then
      if !forward then
        passes := 0;
      elsif older_blocked & passes < FORWARD_LIMIT then
        passes := passes + 1;
      end;
    end;

    -- bounded wait of the oldest entry
    if count > 0 & chosen != 0 then
      assert oldest_wait < WAIT_BOUND "oldest command waits too long";
      oldest_wait := oldest_wait + 1;
    else
      oldest_wait := 0;
    end;

    -- update: merge into the latest record of the context
    undefine next_wr;
    next_wr.valid := false;
    if upd.valid then
      if upd.forward then
        assert wr.valid & wr.ctx = upd.ctx "forward of another context's record";
        merged := wr.version;
      else
        merged := upd.version;
      end;
      assert merged = latest[upd.ctx] "merge of a stale record";
      merged := (merged + 1) % VERSIONS;
      latest[upd.ctx] := merged;
      next_wr.valid := true;
      next_wr.ctx := upd.ctx;
      next_wr.version := merged;
    end;

    -- write
    if wr.valid then
      sram[wr.ctx] := wr.version;
    end;

    -- queue: remove the issued entry, then take the arrival
    if chosen < QUEUE_DEPTH then
      for i : slot_t do
        if i >= chosen & i + 1 < count then
          queue[i] := queue[i + 1];
        end;
      end;
      count := count - 1;
      undefine queue[count];
    end;
    if arrival < CONTEXTS & count < QUEUE_DEPTH then
      queue[count] := arrival;
      count := count + 1;
    end;

    upd := next_upd;
    wr := next_wr;
  end;
end;
