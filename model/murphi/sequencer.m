-- =============================================================
-- sequencer.m    stamp, status and failure pipeline by cycle
-- =============================================================

const
  CONTEXTS : 2;
  GROUPS   : 1;
  WRITES   : 4;
  FAILURES : 2;

type
  context_t : 0..CONTEXTS-1;
  pick_t    : 0..CONTEXTS;
  group_t   : 0..GROUPS-1;
  write_t   : 0..WRITES-1;
  number_t  : 0..WRITES;
  count_t   : 0..WRITES;

  mode_t          : enum { SUSPENDED, ACTIVE, DRAINING };
  context_state_t : enum { CTX_FREE, CTX_OPEN, CTX_CLOSED, CTX_RESPONDING };
  code_t          : enum { NO_ANSWER, APPLIED, FAILED, CANCELLED };
  result_t        : enum { RESULT_GOOD, RESULT_ERROR };
  remote_state_t  : enum { REMOTE_NONE, REMOTE_PENDING, REMOTE_DONE };
  program_t       : enum { PROGRAM_IDLE, PROGRAM_NEXT, PROGRAM_MODE };
  action_t        : enum { DO_NOTHING, DO_RESUME, DO_NEXT, DO_MODE };

  group_r : record
    next  : number_t;
    count : count_t;
    mode  : mode_t;
  end;

  context_r : record
    state   : context_state_t;
    write   : write_t;
    group   : group_t;
    stamped : boolean;
    number  : number_t;
    pending : boolean;
    sent    : boolean;
    cancel  : boolean;
  end;

  entry_r : record
    stamped : boolean;
    group   : group_t;
    number  : number_t;
  end;

  lookup_r : record
    valid  : boolean;
    write  : write_t;
    group  : group_t;
    active : boolean;
  end;

  stamp_r : record
    valid  : boolean;
    ok     : boolean;
    ctx    : context_t;
    write  : write_t;
    group  : group_t;
    number : number_t;
  end;

  beat_r : record
    valid  : boolean;
    ctx    : context_t;
    write  : write_t;
    code   : code_t;
    group  : group_t;
    number : number_t;
    entry  : entry_r;
  end;

  ack_r : record
    valid : boolean;
    group : group_t;
  end;

  result_r : record
    valid  : boolean;
    ctx    : context_t;
    write  : write_t;
    result : result_t;
  end;

  remote_r : record
    state    : remote_state_t;
    write    : write_t;
    group    : group_t;
    numbered : boolean;
    number   : number_t;
    answer   : code_t;
  end;

var
  -- Sequencer
  groups     : array [group_t] of group_r;
  lookup_1   : lookup_r;
  lookup_2   : lookup_r;
  stamp_q    : stamp_r;

  -- Status handler
  scoreboard : array [context_t] of entry_r;
  expect     : array [context_t] of boolean;
  port_q     : beat_r;
  decode_q   : beat_r;
  ack_q      : ack_r;
  result_q   : result_r;
  stop       : boolean;
  stop_age   : 0..3;

  -- Splitter
  contexts   : array [context_t] of context_r;
  walking    : boolean;
  walk_at    : pick_t;

  -- Egress: a command still in the ring for each context
  queued     : array [context_t] of boolean;

  -- Software
  program    : program_t;

  -- Remote
  remotes    : array [context_t] of remote_r;
  expected   : array [group_t] of number_t;
  writes     : 0..WRITES;
  failures   : 0..FAILURES;

-- -------------------------------------------------------------
-- Helpers
-- -------------------------------------------------------------

function group_of(w : write_t) : group_t;
begin
  return w % GROUPS;
end;

function idle_lookup() : lookup_r;
var l : lookup_r;
begin
  undefine l;
  l.valid := false;
  return l;
end;

function idle_stamp() : stamp_r;
var s : stamp_r;
begin
  undefine s;
  s.valid := false;
  return s;
end;

function idle_beat() : beat_r;
var b : beat_r;
begin
  undefine b;
  b.valid := false;
  return b;
end;

function idle_ack() : ack_r;
var a : ack_r;
begin
  undefine a;
  a.valid := false;
  return a;
end;

function idle_result() : result_r;
var r : result_r;
begin
  undefine r;
  r.valid := false;
  return r;
end;

-- A cancel not yet sent is withdrawn with the context
procedure free_context(var x : context_r);
begin
  undefine x;
  x.state   := CTX_FREE;
  x.stamped := false;
  x.pending := false;
  x.sent    := false;
  x.cancel  := false;
end;

-- Stamps of open or closed contexts, with one in flight either way
function owed(g : group_t) : count_t;
var n : count_t;
begin
  n := 0;
  for c : context_t do
    if (contexts[c].state = CTX_OPEN | contexts[c].state = CTX_CLOSED)
       & contexts[c].group = g
       & (contexts[c].stamped
          | (stamp_q.valid & stamp_q.ok & stamp_q.ctx = c)) then
      n := n + 1;
    end;
  end;
  if ack_q.valid & ack_q.group = g then
    n := n + 1;
  end;
  return n;
end;

function closed_none() : boolean;
begin
  return !walking & forall c : context_t do contexts[c].state != CTX_CLOSED end;
end;

-- First data frame of an open exchange reaches the splitter
function data_allowed(c : context_t) : boolean;
begin
  return contexts[c].state = CTX_OPEN & !contexts[c].stamped & !contexts[c].pending;
end;

-- The egress finishes a command up to the cycle after it sees stop
function command_may_leave(c : context_t) : boolean;
begin
  return queued[c] & stop_age < 3;
end;

function remote_answers(c : context_t) : boolean;
begin
  return remotes[c].state = REMOTE_PENDING & remotes[c].answer != NO_ANSWER;
end;

function action_allowed(a : action_t) : boolean;
begin
  switch a
  case DO_NOTHING: return true;
  case DO_RESUME:  return stop;
  case DO_NEXT:    return program = PROGRAM_NEXT;
  case DO_MODE:    return program = PROGRAM_MODE;
  end;
  return false;
end;

function number_in_use(g : group_t; n : number_t) : boolean;
begin
  if n < expected[g] then
    return true;
  end;
  return exists c : context_t do
    remotes[c].state = REMOTE_PENDING & remotes[c].numbered
    & remotes[c].group = g & remotes[c].number = n
  end;
end;

-- -------------------------------------------------------------
-- Start
-- -------------------------------------------------------------

startstate "groups active"
begin
  for g : group_t do
    groups[g].next  := 0;
    groups[g].count := 0;
    groups[g].mode  := ACTIVE;
    expected[g]     := 0;
  end;
  lookup_1 := idle_lookup();
  lookup_2 := idle_lookup();
  stamp_q  := idle_stamp();

  for c : context_t do
    undefine scoreboard[c];
    scoreboard[c].stamped := false;
    expect[c] := false;
    free_context(contexts[c]);
    queued[c] := false;
    undefine remotes[c];
    remotes[c].state := REMOTE_NONE;
  end;
  port_q   := idle_beat();
  decode_q := idle_beat();
  ack_q    := idle_ack();
  result_q := idle_result();
  stop     := false;
  stop_age := 0;
  walking  := false;
  walk_at  := 0;
  program  := PROGRAM_IDLE;
  writes   := 0;
  failures := FAILURES;
end;

-- -------------------------------------------------------------
-- One core_clk cycle
-- -------------------------------------------------------------

-- Every register below takes its next value from the values of the
-- cycle, which the copies at the top of the rule hold.
ruleset command : boolean;
        data    : pick_t;
        beat    : pick_t;
        sent    : pick_t;
        framer  : pick_t;
        action  : action_t do
rule "clock"
  (!command | writes < WRITES)
  & (data = CONTEXTS
     | (data_allowed(data) & !(result_q.valid & result_q.ctx = data)))
  & (beat = CONTEXTS | remote_answers(beat))
  & (sent = CONTEXTS | command_may_leave(sent))
  & (framer = CONTEXTS | contexts[framer].state = CTX_RESPONDING)
  & action_allowed(action)
==>
var old_groups     : array [group_t] of group_r;
    old_contexts   : array [context_t] of context_r;
    old_scoreboard : array [context_t] of entry_r;
    old_expect     : array [context_t] of boolean;
    old_lookup_1   : lookup_r;
    old_lookup_2   : lookup_r;
    old_stamp      : stamp_r;
    old_port       : beat_r;
    old_decode     : beat_r;
    old_ack        : ack_r;
    old_result     : result_r;
    old_stop       : boolean;
    old_walking    : boolean;
    old_walk_at    : pick_t;
    old_closed     : boolean;
    old_stop_age   : 0..3;
    increment      : array [group_t] of 0..1;
    touched        : array [context_t] of boolean;
    g              : group_t;
    c              : context_t;
    f              : pick_t;
    allocated      : pick_t;
begin
  allocated      := CONTEXTS;
  old_groups     := groups;
  old_contexts   := contexts;
  old_scoreboard := scoreboard;
  old_expect     := expect;
  old_lookup_1   := lookup_1;
  old_lookup_2   := lookup_2;
  old_stamp      := stamp_q;
  old_port       := port_q;
  old_decode     := decode_q;
  old_ack        := ack_q;
  old_result     := result_q;
  old_stop       := stop;
  old_walking    := walking;
  old_walk_at    := walk_at;
  old_closed     := closed_none();
  old_stop_age   := stop_age;
  for x : group_t do
    increment[x] := 0;
  end;
  for x : context_t do
    touched[x] := false;
  end;

  -- Volume lookup, two cycles
  if command then
    lookup_1.valid := true;
    lookup_1.write := writes;
    lookup_1.group := group_of(writes);
    writes := writes + 1;
  else
    lookup_1 := idle_lookup();
  end;
  if old_lookup_1.valid then
    lookup_2 := old_lookup_1;
    lookup_2.active := old_groups[old_lookup_1.group].mode = ACTIVE & !old_stop;
  else
    lookup_2 := idle_lookup();
  end;

  -- Splitter takes a context on an active lookup
  if old_lookup_2.valid & old_lookup_2.active then
    f := CONTEXTS;
    for x : context_t do
      if f = CONTEXTS & old_contexts[x].state = CTX_FREE then
        f := x;
      end;
    end;
    if f != CONTEXTS then
      c := f;
      contexts[c].state   := CTX_OPEN;
      contexts[c].write   := old_lookup_2.write;
      contexts[c].group   := old_lookup_2.group;
      contexts[c].stamped := false;
      contexts[c].pending := false;
      contexts[c].sent    := false;
      queued[c] := true;
      touched[c] := true;
      allocated := c;
    end;
  end;

  -- Stamp request and group state update
  if data != CONTEXTS then
    c := data;
    g := old_contexts[c].group;
    contexts[c].pending := true;
    stamp_q.valid := true;
    stamp_q.ctx   := c;
    stamp_q.write := old_contexts[c].write;
    stamp_q.group := g;
    stamp_q.ok    := old_groups[g].mode = ACTIVE & !old_stop;
    if stamp_q.ok then
      stamp_q.number  := old_groups[g].next;
      groups[g].next  := old_groups[g].next + 1;
      increment[g]    := 1;
    else
      undefine stamp_q.number;
    end;
  else
    stamp_q := idle_stamp();
  end;

  -- Egress reports a command sent
  if sent != CONTEXTS then
    c := sent;
    if old_contexts[c].state = CTX_FREE then
      error "command leaves for a context that was freed";
    end;
    if remotes[c].state = REMOTE_PENDING then
      error "command for a context whose write the remote still holds";
    end;
    queued[c] := false;
    contexts[c].sent := true;
    expect[c] := true;
    undefine remotes[c];
    remotes[c].state    := REMOTE_PENDING;
    remotes[c].write    := old_contexts[c].write;
    remotes[c].group    := old_contexts[c].group;
    remotes[c].numbered := false;
    remotes[c].answer   := NO_ANSWER;
  end;

  -- Status beat into the wan_rx port register
  if beat != CONTEXTS then
    c := beat;
    port_q.valid  := true;
    port_q.ctx    := c;
    port_q.write  := remotes[c].write;
    port_q.code   := remotes[c].answer;
    port_q.group  := remotes[c].group;
    if remotes[c].numbered then
      port_q.number := remotes[c].number;
    else
      undefine port_q.number;
    end;
    undefine port_q.entry;
    undefine remotes[c];
    remotes[c].state := REMOTE_DONE;
  else
    port_q := idle_beat();
  end;

  -- Port register: scoreboard read
  if old_port.valid then
    decode_q := old_port;
    decode_q.entry := old_scoreboard[old_port.ctx];
  else
    decode_q := idle_beat();
  end;

  -- Decode: expect check, match, result
  if old_decode.valid then
    c := old_decode.ctx;
    if !old_expect[c] then
      error "status for a context that expects none";
    end;
    expect[c] := false;
    result_q.valid := true;
    result_q.ctx   := c;
    result_q.write := old_decode.write;
    result_q.result := RESULT_ERROR;
    if old_decode.code = APPLIED then
      if old_decode.entry.stamped & old_decode.entry.group = old_decode.group
         & old_decode.entry.number = old_decode.number then
        result_q.result := RESULT_GOOD;
      else
        error "applied status does not match the scoreboard";
      end;
    end;
  else
    result_q := idle_result();
  end;

  -- Outstanding count: stamps less acknowledgements
  for x : group_t do
    if old_ack.valid & old_ack.group = x then
      if old_groups[x].count + increment[x] = 0 then
        error "outstanding count below zero";
      end;
      groups[x].count := old_groups[x].count + increment[x] - 1;
    else
      groups[x].count := old_groups[x].count + increment[x];
    end;
  end;

  -- Result at the splitter, which returns the stamp of the write
  ack_q := idle_ack();
  if old_result.valid then
    c := old_result.ctx;
    if old_contexts[c].state != CTX_FREE then
      if old_contexts[c].stamped | (old_stamp.valid & old_stamp.ok & old_stamp.ctx = c) then
        ack_q.valid := true;
        ack_q.group := old_contexts[c].group;
      end;
    end;
    if touched[c] then
      error "context changed twice in one cycle";
    end;
    touched[c] := true;
    switch old_contexts[c].state
    case CTX_OPEN:
      if old_contexts[c].write != old_result.write then
        error "result reaches another exchange";
      end;
      contexts[c].state := CTX_RESPONDING;
    case CTX_CLOSED:
      if old_contexts[c].write != old_result.write then
        error "result reaches another exchange";
      end;
      free_context(contexts[c]);
    else
      error "result for a context that is not waiting for one";
    end;
  end;

  -- Stamp result at the splitter and the scoreboard. A refused stamp
  -- only drops its frame and leaves the context to the failure walk.
  if old_stamp.valid then
    c := old_stamp.ctx;
    if old_contexts[c].state = CTX_FREE then
      error "stamp result for a free context";
    end;
    if old_contexts[c].write != old_stamp.write then
      error "stamp result reaches another exchange";
    end;
    contexts[c].pending := false;
    if old_stamp.ok then
      contexts[c].stamped := true;
      contexts[c].number  := old_stamp.number;
      scoreboard[c].stamped := true;
      scoreboard[c].group   := old_stamp.group;
      scoreboard[c].number  := old_stamp.number;
    elsif !old_stop then
      error "stamp refused while the engine runs";
    end;
  end;

  -- Framer reads the context, then frees it
  if framer != CONTEXTS then
    c := framer;
    if touched[c] then
      error "context changed twice in one cycle";
    end;
    touched[c] := true;
    free_context(contexts[c]);
  end;

  -- Failure walk, one context a cycle, once the egress has stopped and no
  -- command-sent pulse can follow. It waits in a cycle with a status
  -- result, so that one stamp at most is returned a cycle, and on a
  -- context with a stamp in flight.
  if old_walking & old_stop_age = 3 & !old_result.valid
     & !old_contexts[old_walk_at].pending & data != old_walk_at then
    c := old_walk_at;
    if old_contexts[c].state = CTX_OPEN then
      if touched[c] then
        error "context changed twice in one cycle";
      end;
      touched[c] := true;
      if old_contexts[c].sent then
        contexts[c].state  := CTX_CLOSED;
        contexts[c].cancel := true;
      else
        if old_contexts[c].stamped then
          ack_q.valid := true;
          ack_q.group := old_contexts[c].group;
        end;
        free_context(contexts[c]);
      end;
    end;
    if old_walk_at + 1 = CONTEXTS then
      walking := false;
      walk_at := 0;
    else
      walk_at := old_walk_at + 1;
    end;
  end;

  -- Group modes: the failure takes the mode over software
  for x : group_t do
    if old_stop then
      if old_groups[x].mode = ACTIVE then
        groups[x].mode := DRAINING;
      elsif old_groups[x].mode = DRAINING & old_groups[x].count = 0 then
        groups[x].mode := SUSPENDED;
      end;
    end;
  end;

  -- Software writes
  switch action
  case DO_NOTHING:
  case DO_RESUME:
    if old_closed then
      stop := false;
      program := PROGRAM_NEXT;
    end;
  case DO_NEXT:
    for x : group_t do
      if old_groups[x].mode != ACTIVE then
        groups[x].next := expected[x];
      end;
    end;
    if forall x : group_t do old_groups[x].mode != ACTIVE end then
      program := PROGRAM_MODE;
    end;
  case DO_MODE:
    if !old_stop then
      for x : group_t do
        groups[x].mode := ACTIVE;
      end;
      program := PROGRAM_IDLE;
    end;
  end;

  -- Stop register: a failure beat wins over the resume write
  if old_port.valid & old_port.code = FAILED then
    stop := true;
  end;
  if !stop then
    stop_age := 0;
  elsif stop_age < 3 then
    stop_age := stop_age + 1;
  end;

  if stop & !old_stop then
    walking := true;
    walk_at := 0;
  end;

  -- A command queued at the stop never starts
  if stop & allocated != CONTEXTS then
    queued[allocated] := false;
  end;

  -- The egress discards the commands left in the ring
  if stop_age = 3 then
    for x : context_t do
      queued[x] := false;
    end;
  end;
end;
end;

-- -------------------------------------------------------------
-- Remote and WAN, between cycles
-- -------------------------------------------------------------

ruleset c : context_t do

  rule "first data reaches the remote"
    !stop & contexts[c].stamped & contexts[c].sent
    & remotes[c].state = REMOTE_PENDING & !remotes[c].numbered
  ==>
  begin
    if remotes[c].write != contexts[c].write then
      error "data reaches another write";
    end;
    if number_in_use(remotes[c].group, contexts[c].number) then
      error "sequence number used twice";
    end;
    remotes[c].numbered := true;
    remotes[c].number   := contexts[c].number;
  end;

  rule "remote applies a write in order"
    remotes[c].state = REMOTE_PENDING & remotes[c].answer = NO_ANSWER
    & remotes[c].numbered & remotes[c].number = expected[remotes[c].group]
  ==>
  begin
    expected[remotes[c].group] := expected[remotes[c].group] + 1;
    remotes[c].answer := APPLIED;
  end;

  rule "remote fails a write"
    remotes[c].state = REMOTE_PENDING & remotes[c].answer = NO_ANSWER
    & failures > 0
  ==>
  begin
    failures := failures - 1;
    remotes[c].answer := FAILED;
  end;

  rule "cancel reaches the remote"
    contexts[c].cancel
  ==>
  begin
    contexts[c].cancel := false;
    if remotes[c].state = REMOTE_PENDING & remotes[c].answer = NO_ANSWER then
      remotes[c].answer := CANCELLED;
    end;
  end;

end;

-- -------------------------------------------------------------
-- Properties
-- -------------------------------------------------------------

invariant "outstanding count equals the stamps not yet returned"
  forall g : group_t do groups[g].count = owed(g) end;

invariant "no group active two cycles after stop"
  stop_age >= 2 -> forall g : group_t do groups[g].mode != ACTIVE end;

invariant "live writes of a group hold different numbers"
  forall c : context_t do forall d : context_t do
    (c != d & contexts[c].stamped & contexts[d].stamped
     & contexts[c].state != CTX_RESPONDING & contexts[d].state != CTX_RESPONDING
     & contexts[c].group = contexts[d].group)
    -> contexts[c].number != contexts[d].number
  end end;

liveness "the engine can always return to service"
  !stop & program = PROGRAM_IDLE
  & forall g : group_t do groups[g].mode = ACTIVE & groups[g].count = 0 end
  & forall c : context_t do contexts[c].state = CTX_FREE & !contexts[c].cancel end
  & !stamp_q.valid & !port_q.valid & !decode_q.valid & !ack_q.valid & !result_q.valid;
