-- Commands and credits of one link and one bank as messages. Every wire and
-- pipeline between two agents is a channel that counts the messages in it,
-- each agent takes one message per rule, and a message that the receiver's
-- state does not allow is an error.

const
  PORT_DEPTH : 2;
  QUEUE_DEPTH : 2;
  EAST_DEPTH : 2;
  VERDICT_CREDITS : 2;
  RESETS : 2;
  BIST_RUNS : 2;
  -- 0 as designed, 1 credits granted again after a BIST run,
  -- 2 verdict credits ignored during BIST, 3 BIST drain ignores the lane
  BUG : 0;

type
  phase_t : enum { RESET, CLEARING, RUN, DRAIN, BIST };
  port_t : 0..PORT_DEPTH;
  queue_t : 0..QUEUE_DEPTH;
  east_t : 0..EAST_DEPTH;
  verdict_t : 0..VERDICT_CREDITS;
  -- commands anywhere between the core and its verdict
  flight_t : 0..PORT_DEPTH + QUEUE_DEPTH + EAST_DEPTH + VERDICT_CREDITS;

var
  phase : phase_t;
  resets_left : 0..RESETS;
  bist_left : 0..BIST_RUNS;

  -- core
  core_credits : port_t;
  outstanding : flight_t;
  received : verdict_t;

  -- channels
  cmd_wire : port_t;
  credit_wire : port_t;
  lane : queue_t;
  slot_wire : queue_t;
  pipe : east_t;
  east_wire : east_t;
  vrd_wire : verdict_t;
  vcredit_wire : verdict_t;

  -- engine
  grant_left : port_t;
  buffer : port_t;
  slot_count : queue_t;
  queue : queue_t;
  east_count : east_t;
  east_buffer : east_t;
  verdict_count : verdict_t;

procedure engine_reset();
begin
  phase := RESET;
  grant_left := 0;
  buffer := 0;
  slot_count := 0;
  queue := 0;
  east_count := 0;
  east_buffer := 0;
  verdict_count := 0;
  lane := 0;
  slot_wire := 0;
  pipe := 0;
  east_wire := 0;
  vrd_wire := 0;
  credit_wire := 0;
end;

procedure core_reset();
begin
  core_credits := 0;
  outstanding := 0;
  received := 0;
end;

function dispatching() : boolean;
begin
  return phase = RUN;
end;

function banks_owned() : boolean;
begin
  return phase = RUN | phase = DRAIN;
end;

startstate
begin
  resets_left := RESETS;
  bist_left := BIST_RUNS;
  cmd_wire := 0;
  vcredit_wire := 0;
  credit_wire := 0;
  engine_reset();
  core_reset();
end;

-- reset and BIST

rule "core reset"
  resets_left > 0 & phase != RESET
==>
begin
  resets_left := resets_left - 1;
  engine_reset();
  core_reset();
end;

-- The reset is held for 32 cycles, so whatever the core sent before it has
-- arrived and been ignored.
rule "reset ends"
  phase = RESET & cmd_wire = 0 & vcredit_wire = 0
==>
begin
  phase := CLEARING;
  grant_left := PORT_DEPTH;
  slot_count := QUEUE_DEPTH;
  east_count := EAST_DEPTH;
  verdict_count := VERDICT_CREDITS;
end;

rule "clearing ends"
  phase = CLEARING
==>
begin
  phase := RUN;
end;

rule "credit grant"
  grant_left > 0 & phase != RESET & phase != CLEARING
==>
begin
  grant_left := grant_left - 1;
  assert credit_wire < PORT_DEPTH "credit wire overflow";
  credit_wire := credit_wire + 1;
end;

rule "BIST start"
  bist_left > 0 & phase = RUN
==>
begin
  bist_left := bist_left - 1;
  phase := DRAIN;
end;

rule "BIST drained"
  phase = DRAIN & queue = 0 & pipe = 0 & (BUG = 3 | lane = 0)
==>
begin
  phase := BIST;
end;

rule "BIST and clearing end"
  phase = BIST
==>
begin
  phase := RUN;
  if BUG = 1 then
    grant_left := PORT_DEPTH;
  end;
end;

-- core

rule "core sends"
  core_credits > 0
==>
begin
  core_credits := core_credits - 1;
  outstanding := outstanding + 1;
  cmd_wire := cmd_wire + 1;
end;

rule "core takes a credit"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  assert core_credits < PORT_DEPTH "credit above the buffer depth";
  core_credits := core_credits + 1;
end;

rule "core takes a verdict"
  vrd_wire > 0
==>
begin
  vrd_wire := vrd_wire - 1;
  assert outstanding > 0 "verdict without a command";
  assert received < VERDICT_CREDITS "verdict without a verdict credit";
  outstanding := outstanding - 1;
  received := received + 1;
end;

rule "core consumes a verdict"
  received > 0
==>
begin
  received := received - 1;
  vcredit_wire := vcredit_wire + 1;
end;

-- west

rule "command enters the buffer"
  cmd_wire > 0
==>
begin
  cmd_wire := cmd_wire - 1;
  if phase != RESET then
    assert buffer < PORT_DEPTH "command without a credit";
    buffer := buffer + 1;
  end;
end;

rule "dispatch"
  dispatching() & buffer > 0 & slot_count > 0
==>
begin
  buffer := buffer - 1;
  slot_count := slot_count - 1;
  lane := lane + 1;
  credit_wire := credit_wire + 1;
end;

rule "slot returns"
  slot_wire > 0
==>
begin
  slot_wire := slot_wire - 1;
  assert slot_count < QUEUE_DEPTH "slot credit above the queue depth";
  slot_count := slot_count + 1;
end;

-- bank

rule "command enters the queue"
  lane > 0
==>
begin
  lane := lane - 1;
  assert banks_owned() "command reached a bank owned by BIST";
  assert queue < QUEUE_DEPTH "queue overflow";
  queue := queue + 1;
end;

rule "issue"
  banks_owned() & queue > 0 & east_count > 0
==>
begin
  queue := queue - 1;
  east_count := east_count - 1;
  pipe := pipe + 1;
  slot_wire := slot_wire + 1;
end;

rule "east credit returns"
  east_wire > 0
==>
begin
  east_wire := east_wire - 1;
  assert east_count < EAST_DEPTH "east credit above the east depth";
  east_count := east_count + 1;
end;

-- east

rule "verdict enters the east buffer"
  pipe > 0
==>
begin
  pipe := pipe - 1;
  assert east_buffer < EAST_DEPTH "east buffer overflow";
  east_buffer := east_buffer + 1;
end;

rule "verdict leaves"
  east_buffer > 0 & verdict_count > 0
==>
begin
  east_buffer := east_buffer - 1;
  verdict_count := verdict_count - 1;
  vrd_wire := vrd_wire + 1;
  east_wire := east_wire + 1;
end;

rule "verdict credit returns"
  vcredit_wire > 0
==>
begin
  vcredit_wire := vcredit_wire - 1;
  if phase != RESET & (BUG != 2 | phase != BIST) then
    assert verdict_count < VERDICT_CREDITS "verdict credit above the limit";
    verdict_count := verdict_count + 1;
  end;
end;

-- properties

invariant "command credits conserved"
  phase = RESET
  | core_credits + cmd_wire + buffer + credit_wire + grant_left = PORT_DEPTH;

invariant "queue slots conserved"
  phase = RESET | slot_count + lane + queue + slot_wire = QUEUE_DEPTH;

invariant "east credits conserved"
  phase = RESET | east_count + pipe + east_buffer + east_wire = EAST_DEPTH;

invariant "verdict credits conserved"
  phase = RESET | verdict_count + vrd_wire + received + vcredit_wire = VERDICT_CREDITS;

invariant "no command lost"
  phase = RESET
  | outstanding = cmd_wire + buffer + lane + queue + pipe + east_buffer + vrd_wire;

invariant "banks idle while BIST owns them"
  banks_owned() | (queue = 0 & pipe = 0);

liveness "every credit comes home"
  phase = RUN & grant_left = 0 & outstanding = 0 & received = 0
  & core_credits = PORT_DEPTH & slot_count = QUEUE_DEPTH
  & east_count = EAST_DEPTH & verdict_count = VERDICT_CREDITS;
