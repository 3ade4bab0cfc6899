-- =============================================================
-- exchange.m    write exchanges between host, engine and remote
-- =============================================================

const
  CONTEXTS   : 2;
  GROUPS     : 1;
  WRITES     : 3;
  FRAMES     : 2;
  SLOTS      : 2;
  RESETS     : 0;
  FAILURES   : 1;
  BAD_FRAMES : 0;
  ABORTS     : 1;

type
  context_t : scalarset(CONTEXTS);
  group_t   : 0..GROUPS-1;
  write_t   : 0..WRITES-1;
  frame_t   : 0..FRAMES-1;
  number_t  : 0..WRITES;
  session_t : 0..RESETS+1;
  slot_t    : 0..SLOTS-1;
  fill_t    : 0..SLOTS;

  kind_t : enum {
    FCP_CMND, FCP_DATA,
    FCP_XFER_RDY, FCP_RSP,
    FCP_ABTS, FCP_BA_ACC,
    MSG_FRAME, MSG_COMMAND, MSG_DATA, MSG_CANCEL,
    MSG_GRANT, MSG_STATUS,
    MSG_ABTS, MSG_BA_ACC
  };

  code_t : enum {
    GOOD, CHECK_CONDITION, TASK_SET_FULL, SILENT,
    APPLIED, FAILED, CANCELLED, ABORTED
  };

  -- One frame or WAN message; fields a kind does not use stay undefined
  message_t : record
    kind    : kind_t;
    write   : write_t;
    ctx     : context_t;
    frame   : frame_t;
    group   : group_t;
    session : session_t;
    first   : boolean;
    number  : number_t;
    code    : code_t;
    bad     : boolean;
    known   : boolean;
  end;

  queue_t : record
    entry : array [slot_t] of message_t;
    fill  : fill_t;
  end;

  host_state_t : enum {
    HOST_IDLE, HOST_OPEN, HOST_GOOD, HOST_ERROR, HOST_PASSED, HOST_LOST,
    HOST_ABORTING, HOST_ABORTED
  };

  host_r : record
    state   : host_state_t;
    sent    : 0..FRAMES;
    allowed : boolean;
    ctx     : context_t;
    replied : boolean;
  end;

  context_state_t : enum { CTX_FREE, CTX_OPEN, CTX_CLOSED, CTX_RESPONDING };

  context_r : record
    state   : context_state_t;
    write   : write_t;
    group   : group_t;
    stamped : boolean;
    number  : number_t;
    sent    : boolean;
    expect  : boolean;
    result  : code_t;
    walk    : boolean;
    cancel  : boolean;
    aborted : boolean;
  end;

  mode_t : enum { SUSPENDED, ACTIVE, DRAINING };

  group_r : record
    next  : number_t;
    count : 0..WRITES;
    mode  : mode_t;
  end;

  remote_state_t : enum { REMOTE_NONE, REMOTE_PENDING, REMOTE_DONE };

  remote_r : record
    state    : remote_state_t;
    write    : write_t;
    group    : group_t;
    session  : session_t;
    frames   : 0..FRAMES;
    granted  : 0..FRAMES;
    numbered : boolean;
    number   : number_t;
  end;

var
  -- Host
  hosts          : array [write_t] of host_r;
  bad_left       : 0..BAD_FRAMES;
  aborts_left    : 0..ABORTS;

  -- Links: MAC both ways, staging ring, WAN both ways
  mac_rx         : queue_t;
  mac_tx         : queue_t;
  relay          : queue_t;
  ring           : queue_t;
  wan_tx         : queue_t;
  wan_rx         : queue_t;

  -- Engine
  contexts       : array [context_t] of context_r;
  groups         : array [group_t] of group_r;
  stop           : boolean;
  cut            : boolean;
  enable         : boolean;
  session        : session_t;
  last_session   : session_t;
  resets_left    : 0..RESETS;

  -- Remote
  remotes        : array [context_t] of remote_r;
  remote_session : session_t;
  expected       : array [group_t] of number_t;
  voided         : array [group_t] of array [number_t] of boolean;
  failures_left  : 0..FAILURES;

  -- Writes the remote has applied
  applied        : array [write_t] of boolean;

-- -------------------------------------------------------------
-- Queues
-- -------------------------------------------------------------

function message(kind : kind_t) : message_t;
var m : message_t;
begin
  undefine m;
  m.kind := kind;
  return m;
end;

function room(q : queue_t) : boolean;
begin
  return q.fill < SLOTS;
end;

procedure push(var q : queue_t; m : message_t);
begin
  assert q.fill < SLOTS "queue overflow";
  q.entry[q.fill] := m;
  q.fill := q.fill + 1;
end;

procedure pop(var q : queue_t);
begin
  for i : slot_t do
    if i + 1 < q.fill then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.fill := q.fill - 1;
  undefine q.entry[q.fill];
end;

procedure flush(var q : queue_t);
begin
  undefine q.entry;
  q.fill := 0;
end;

-- -------------------------------------------------------------
-- Engine helpers
-- -------------------------------------------------------------

function group_of(w : write_t) : group_t;
begin
  return w % GROUPS;
end;

function held(c : context_t) : boolean;
begin
  return contexts[c].state != CTX_FREE;
end;

function held_by(c : context_t; w : write_t) : boolean;
begin
  if contexts[c].state = CTX_FREE then
    return false;
  end;
  return contexts[c].write = w;
end;

function free_context_exists() : boolean;
begin
  return exists c : context_t do contexts[c].state = CTX_FREE end;
end;

function cancel_waiting() : boolean;
begin
  return exists c : context_t do contexts[c].cancel end;
end;

function closed_none() : boolean;
begin
  return forall c : context_t do
    contexts[c].state != CTX_CLOSED & !contexts[c].walk
  end;
end;

function awaiting(g : group_t) : 0..CONTEXTS;
var n : 0..CONTEXTS;
begin
  n := 0;
  for c : context_t do
    if (contexts[c].state = CTX_OPEN | contexts[c].state = CTX_CLOSED)
       & contexts[c].stamped & contexts[c].group = g then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A frame passed unchanged, the host's ABTS among them
function passed(m : message_t) : boolean;
begin
  return m.kind = MSG_FRAME | m.kind = MSG_ABTS;
end;

-- The message in flight has ended and no command or data is left
function egress_stopped() : boolean;
begin
  return !cut & forall i : slot_t do
    i < ring.fill -> passed(ring.entry[i])
  end;
end;

-- A cancel not yet sent is withdrawn with the context
procedure release(c : context_t);
begin
  undefine contexts[c];
  contexts[c].state   := CTX_FREE;
  contexts[c].stamped := false;
  contexts[c].sent    := false;
  contexts[c].expect  := false;
  contexts[c].walk    := false;
  contexts[c].cancel  := false;
  contexts[c].aborted := false;
end;

procedure settle(g : group_t);
begin
  if stop & groups[g].mode = DRAINING & groups[g].count = 0 then
    groups[g].mode := SUSPENDED;
  end;
end;

procedure raise_failure();
begin
  if !stop then
    stop := true;
    cut  := ring.fill > 0;
    for c : context_t do
      contexts[c].walk := contexts[c].state = CTX_OPEN;
    end;
    for g : group_t do
      if groups[g].mode = ACTIVE then
        groups[g].mode := DRAINING;
      end;
      settle(g);
    end;
  end;
end;

-- Failure walk: answer CHECK CONDITION and close
procedure close_context(c : context_t);
var m : message_t;
begin
  -- The remote answers a host abort, so the host gets no response
  if !contexts[c].aborted then
    m := message(FCP_RSP);
    m.write := contexts[c].write;
    m.code  := CHECK_CONDITION;
    push(mac_tx, m);
  end;
  if contexts[c].sent then
    contexts[c].state  := CTX_CLOSED;
    contexts[c].cancel := true;
  else
    -- No status will come, so the walk returns the stamp itself
    if contexts[c].stamped then
      groups[contexts[c].group].count := groups[contexts[c].group].count - 1;
      settle(contexts[c].group);
    end;
    release(c);
  end;
end;

procedure stamp(c : context_t; frame : frame_t; bad : boolean);
var m : message_t;
    g : group_t;
begin
  g := contexts[c].group;
  contexts[c].stamped := true;
  contexts[c].number  := groups[g].next;
  groups[g].next  := groups[g].next + 1;
  groups[g].count := groups[g].count + 1;
  m := message(MSG_DATA);
  m.ctx     := c;
  m.write   := contexts[c].write;
  m.frame   := frame;
  m.group   := g;
  m.session := session;
  m.first   := true;
  m.number  := contexts[c].number;
  m.bad     := bad;
  push(ring, m);
end;

-- Software writes the remote's next expected numbers, then the modes
procedure resync_groups();
begin
  for g : group_t do
    assert groups[g].count = 0 "groups restart with writes outstanding";
    groups[g].next := expected[g];
    groups[g].mode := ACTIVE;
  end;
end;

-- -------------------------------------------------------------
-- Remote helpers
-- -------------------------------------------------------------

procedure advance(g : group_t);
begin
  while expected[g] < WRITES & voided[g][expected[g]] do
    voided[g][expected[g]] := false;
    expected[g] := expected[g] + 1;
  end;
end;

function number_in_use(g : group_t; n : number_t) : boolean;
begin
  if n < expected[g] | voided[g][n] then
    return true;
  end;
  return exists c : context_t do
    remotes[c].state = REMOTE_PENDING & remotes[c].numbered
    & remotes[c].group = g & remotes[c].number = n
  end;
end;

procedure remote_status(c : context_t; code : code_t);
var m : message_t;
begin
  m := message(MSG_STATUS);
  m.ctx     := c;
  m.write   := remotes[c].write;
  m.group   := remotes[c].group;
  m.session := remotes[c].session;
  m.code    := code;
  if remotes[c].numbered then
    m.number := remotes[c].number;
  end;
  push(wan_rx, m);
  undefine remotes[c];
  remotes[c].state := REMOTE_DONE;
end;

-- Voided numbers above the next expected one are given back, so that
-- both ends restart from that number
procedure remote_resync();
begin
  for c : context_t do
    assert remotes[c].state != REMOTE_PENDING "resync while the remote holds a write";
  end;
  for g : group_t do
    for n : number_t do
      voided[g][n] := false;
    end;
  end;
end;

-- The remote must answer when it voids or cancels a pending write
function remote_answers(m : message_t) : boolean;
begin
  if m.kind = MSG_DATA then
    if remotes[m.ctx].state = REMOTE_PENDING then
      return m.bad;
    end;
  elsif m.kind = MSG_CANCEL then
    return remotes[m.ctx].state = REMOTE_PENDING;
  elsif m.kind = MSG_ABTS then
    return true;
  end;
  return false;
end;

-- The remote finds the write that an ABTS names by its exchange
function abts_held(m : message_t) : boolean;
var found : boolean;
begin
  found := false;
  for c : context_t do
    if remotes[c].state = REMOTE_PENDING & remotes[c].write = m.write then
      assert !m.known | m.ctx = c "ABTS names another context";
      found := true;
    end;
  end;
  return found;
end;

-- A held write needs room for its status and the BA_ACC behind it
function remote_room(m : message_t) : boolean;
begin
  if !remote_answers(m) then
    return true;
  end;
  if m.kind = MSG_ABTS & abts_held(m) then
    return wan_rx.fill + 2 <= SLOTS;
  end;
  return room(wan_rx);
end;

-- -------------------------------------------------------------
-- Start
-- -------------------------------------------------------------

startstate "engine configured, session 1"
begin
  undefine hosts;
  for w : write_t do
    hosts[w].state := HOST_IDLE;
  end;
  bad_left    := BAD_FRAMES;
  aborts_left := ABORTS;

  flush(mac_rx);
  flush(mac_tx);
  flush(relay);
  flush(ring);
  flush(wan_tx);
  flush(wan_rx);

  for c : context_t do
    release(c);
  end;
  for g : group_t do
    groups[g].next  := 0;
    groups[g].count := 0;
    groups[g].mode  := ACTIVE;
  end;
  stop         := false;
  cut          := false;
  enable       := true;
  session      := 1;
  last_session := 1;
  resets_left  := RESETS;

  remote_session := 1;
  undefine remotes;
  for c : context_t do
    remotes[c].state := REMOTE_NONE;
  end;
  for g : group_t do
    expected[g] := 0;
    for n : number_t do
      voided[g][n] := false;
    end;
  end;
  failures_left := FAILURES;

  for w : write_t do
    applied[w] := false;
  end;
end;

-- -------------------------------------------------------------
-- Host
-- -------------------------------------------------------------

ruleset w : write_t do

  -- Writes start in index order, which removes their permutations
  rule "host sends a command"
    hosts[w].state = HOST_IDLE & room(mac_rx)
    & forall v : write_t do v < w -> hosts[v].state != HOST_IDLE end
  ==>
  var m : message_t;
  begin
    m := message(FCP_CMND);
    m.write := w;
    push(mac_rx, m);
    hosts[w].state   := HOST_OPEN;
    hosts[w].sent    := 0;
    hosts[w].allowed := false;
    hosts[w].replied := false;
  end;

  -- RX_ID is known once a transfer-ready has arrived, FFFFh before
  rule "host aborts the exchange"
    hosts[w].state = HOST_OPEN & aborts_left > 0 & room(mac_rx)
  ==>
  var m : message_t;
  begin
    m := message(FCP_ABTS);
    m.write := w;
    m.known := hosts[w].allowed | hosts[w].sent > 0;
    if m.known then
      m.ctx := hosts[w].ctx;
    end;
    m.bad := false;
    push(mac_rx, m);
    hosts[w].state := HOST_ABORTING;
    aborts_left    := aborts_left - 1;
  end;

  ruleset bad : boolean do
    -- A frame that the host sends after its ABTS tests the engine only
    rule "host sends a data frame"
      (hosts[w].state = HOST_OPEN | hosts[w].state = HOST_ABORTING)
      & hosts[w].allowed & room(mac_rx)
      & (!bad | bad_left > 0)
    ==>
    var m : message_t;
    begin
      m := message(FCP_DATA);
      m.write := w;
      m.frame := hosts[w].sent;
      m.ctx   := hosts[w].ctx;
      m.bad   := bad;
      push(mac_rx, m);
      hosts[w].sent    := hosts[w].sent + 1;
      hosts[w].allowed := false;
      if bad then
        bad_left := bad_left - 1;
      end;
    end;
  end;

end;

-- Local and relayed frames merge in either order. After its ABTS the
-- host discards the exchange's other frames (recovery qualifier), but
-- takes at most one response for it.
ruleset local : boolean do
  rule "host takes a frame from the engine"
    (local & mac_tx.fill > 0) | (!local & relay.fill > 0)
  ==>
  var m : message_t;
  begin
    if local then
      m := mac_tx.entry[0];
      pop(mac_tx);
    else
      m := relay.entry[0];
      pop(relay);
    end;
    alias h : hosts[m.write] do
      switch m.kind
      case FCP_XFER_RDY:
        if h.state = HOST_OPEN then
          if h.allowed | h.sent != m.frame then
            error "transfer-ready that the exchange does not expect";
          end;
          h.allowed := true;
          h.ctx     := m.ctx;
        elsif h.state != HOST_ABORTING & h.state != HOST_ABORTED then
          error "transfer-ready that the exchange does not expect";
        end;
      case FCP_RSP:
        if h.state = HOST_OPEN | h.state = HOST_ABORTING | h.state = HOST_ABORTED then
          if h.replied then
            error "second response for an exchange";
          end;
          if m.code = GOOD then
            assert applied[m.write] "GOOD response for a write the remote has not applied";
          end;
        else
          error "response that the exchange does not expect";
        end;
        if h.state = HOST_OPEN then
          if m.code = GOOD then
            h.state := HOST_GOOD;
          else
            h.state := HOST_ERROR;
          end;
          undefine h.sent;
          undefine h.allowed;
          undefine h.ctx;
          undefine h.replied;
        else
          h.replied := true;
        end;
      case FCP_BA_ACC:
        if h.state = HOST_ABORTING then
          h.state := HOST_ABORTED;
          undefine h.sent;
          undefine h.allowed;
          undefine h.ctx;
        elsif h.state != HOST_LOST & h.state != HOST_PASSED then
          error "BLS answer that the exchange does not expect";
        end;
      else
        error "host receives a WAN message";
      end;
    end;
  end;
end;

-- -------------------------------------------------------------
-- Splitter: commands
-- -------------------------------------------------------------

rule "splitter passes a command, engine disabled"
  mac_rx.fill > 0 & mac_rx.entry[0].kind = FCP_CMND & !enable & room(ring)
==>
var m : message_t;
begin
  hosts[mac_rx.entry[0].write].state := HOST_PASSED;
  undefine hosts[mac_rx.entry[0].write].sent;
  undefine hosts[mac_rx.entry[0].write].allowed;
  undefine hosts[mac_rx.entry[0].write].replied;
  pop(mac_rx);
  m := message(MSG_FRAME);
  m.bad := false;
  push(ring, m);
end;

rule "splitter refuses a command, group not active"
  mac_rx.fill > 0 & mac_rx.entry[0].kind = FCP_CMND & enable & room(mac_tx)
  & (stop | groups[group_of(mac_rx.entry[0].write)].mode != ACTIVE)
==>
var m : message_t;
begin
  m := message(FCP_RSP);
  m.write := mac_rx.entry[0].write;
  m.code  := CHECK_CONDITION;
  pop(mac_rx);
  push(mac_tx, m);
end;

rule "splitter refuses a command, no context"
  mac_rx.fill > 0 & mac_rx.entry[0].kind = FCP_CMND & enable & room(mac_tx)
  & !stop & groups[group_of(mac_rx.entry[0].write)].mode = ACTIVE
  & !free_context_exists()
==>
var m : message_t;
begin
  m := message(FCP_RSP);
  m.write := mac_rx.entry[0].write;
  m.code  := TASK_SET_FULL;
  pop(mac_rx);
  push(mac_tx, m);
end;

ruleset c : context_t do
  rule "splitter takes a context"
    mac_rx.fill > 0 & mac_rx.entry[0].kind = FCP_CMND & enable
    & !stop & groups[group_of(mac_rx.entry[0].write)].mode = ACTIVE
    & contexts[c].state = CTX_FREE & room(ring) & room(mac_tx)
  ==>
  var m : message_t;
      w : write_t;
  begin
    w := mac_rx.entry[0].write;
    pop(mac_rx);

    contexts[c].state   := CTX_OPEN;
    contexts[c].write   := w;
    contexts[c].group   := group_of(w);
    contexts[c].stamped := false;
    contexts[c].sent    := false;
    contexts[c].expect  := false;

    m := message(MSG_COMMAND);
    m.ctx     := c;
    m.write   := w;
    m.group   := group_of(w);
    m.session := session;
    m.bad     := false;
    push(ring, m);

    -- First transfer-ready is answered locally
    m := message(FCP_XFER_RDY);
    m.write := w;
    m.ctx   := c;
    m.frame := 0;
    push(mac_tx, m);
  end;
end;

-- -------------------------------------------------------------
-- Splitter: data frames
-- -------------------------------------------------------------

function data_head() : boolean;
begin
  return mac_rx.fill > 0 & mac_rx.entry[0].kind = FCP_DATA;
end;

function data_ours() : boolean;
begin
  return enable & contexts[mac_rx.entry[0].ctx].state = CTX_OPEN
         & contexts[mac_rx.entry[0].ctx].write = mac_rx.entry[0].write
         & !contexts[mac_rx.entry[0].ctx].aborted;
end;

function data_dropped() : boolean;
begin
  return enable & held_by(mac_rx.entry[0].ctx, mac_rx.entry[0].write)
         & (contexts[mac_rx.entry[0].ctx].state != CTX_OPEN
            | contexts[mac_rx.entry[0].ctx].aborted);
end;

rule "splitter stamps a first data frame"
  data_head() & data_ours() & !contexts[mac_rx.entry[0].ctx].stamped
  & !stop & groups[contexts[mac_rx.entry[0].ctx].group].mode = ACTIVE
  & room(ring)
==>
var m : message_t;
begin
  m := mac_rx.entry[0];
  pop(mac_rx);
  stamp(m.ctx, m.frame, m.bad);
end;

-- The frame is dropped and the failure walk answers the context
rule "splitter refuses a stamp"
  data_head() & data_ours() & !contexts[mac_rx.entry[0].ctx].stamped
  & (stop | groups[contexts[mac_rx.entry[0].ctx].group].mode != ACTIVE)
==>
begin
  assert stop & contexts[mac_rx.entry[0].ctx].walk
    "stamp refused on a context that the failure walk will not visit";
  pop(mac_rx);
end;

rule "splitter forwards a later data frame"
  data_head() & data_ours() & contexts[mac_rx.entry[0].ctx].stamped
  & room(ring)
==>
var m : message_t;
    d : message_t;
begin
  d := mac_rx.entry[0];
  pop(mac_rx);
  m := message(MSG_DATA);
  m.ctx     := d.ctx;
  m.write   := d.write;
  m.frame   := d.frame;
  m.group   := contexts[d.ctx].group;
  m.session := session;
  m.first   := false;
  m.bad     := d.bad;
  push(ring, m);
end;

rule "splitter drops data of a closed exchange"
  data_head() & data_dropped()
==>
begin
  pop(mac_rx);
end;

rule "splitter passes data that is not ours"
  data_head() & !data_ours() & !data_dropped() & room(ring)
==>
var m : message_t;
begin
  pop(mac_rx);
  m := message(MSG_FRAME);
  m.bad := false;
  push(ring, m);
end;

-- -------------------------------------------------------------
-- Splitter: host abort
-- -------------------------------------------------------------

-- Every ABTS passes east unchanged. One whose RX_ID names an open
-- context of its exchange marks the context aborted.
rule "splitter passes an ABTS"
  mac_rx.fill > 0 & mac_rx.entry[0].kind = FCP_ABTS & room(ring)
==>
var m : message_t;
begin
  m := mac_rx.entry[0];
  pop(mac_rx);
  if enable & m.known then
    if contexts[m.ctx].state = CTX_OPEN & contexts[m.ctx].write = m.write then
      contexts[m.ctx].aborted := true;
    end;
  end;
  m.kind := MSG_ABTS;
  push(ring, m);
end;

-- -------------------------------------------------------------
-- Egress
-- -------------------------------------------------------------

ruleset c : context_t do
  rule "egress sends a cancel"
    contexts[c].cancel & !cut & room(wan_tx)
  ==>
  var m : message_t;
  begin
    m := message(MSG_CANCEL);
    m.ctx     := c;
    m.session := session;
    m.bad     := false;
    push(wan_tx, m);
    contexts[c].cancel := false;
  end;
end;

rule "egress sends the ring head"
  ring.fill > 0 & !cut & !cancel_waiting() & room(wan_tx)
  & (!stop | passed(ring.entry[0]))
==>
var m : message_t;
begin
  m := ring.entry[0];
  pop(ring);
  if m.kind = MSG_COMMAND then
    assert contexts[m.ctx].state = CTX_OPEN & contexts[m.ctx].write = m.write
      "command leaves for a context that another exchange holds";
    contexts[m.ctx].sent   := true;
    contexts[m.ctx].expect := true;
  end;
  push(wan_tx, m);
end;

rule "egress discards the ring head after a failure"
  ring.fill > 0 & !cut & stop & !passed(ring.entry[0])
==>
begin
  pop(ring);
end;

-- The ring head may have been on the wire when stop rose
rule "egress aborts the message in flight"
  cut & room(wan_tx)
==>
var m : message_t;
begin
  m := ring.entry[0];
  pop(ring);
  m.bad := true;
  push(wan_tx, m);
  cut := false;
end;

rule "egress had no message in flight"
  cut
==>
begin
  cut := false;
end;

-- -------------------------------------------------------------
-- Remote
-- -------------------------------------------------------------

rule "remote takes a message"
  wan_tx.fill > 0 & remote_room(wan_tx.entry[0])
==>
var m : message_t;
    b : message_t;
begin
  m := wan_tx.entry[0];
  pop(wan_tx);
  if !passed(m) & m.session != remote_session then
    m.kind := MSG_FRAME;
  end;
  switch m.kind
  case MSG_FRAME:

  -- Void a held write as for an aborted DATA message, answer ABORTED,
  -- then answer the host's ABTS
  case MSG_ABTS:
    for c : context_t do
      if remotes[c].state = REMOTE_PENDING & remotes[c].write = m.write then
        if remotes[c].numbered then
          voided[remotes[c].group][remotes[c].number] := true;
          advance(remotes[c].group);
        end;
        remote_status(c, ABORTED);
      end;
    end;
    b := message(MSG_BA_ACC);
    b.write := m.write;
    push(wan_rx, b);

  case MSG_COMMAND:
    if !m.bad then
      if remotes[m.ctx].state = REMOTE_PENDING then
        error "command for a context whose write the remote still holds";
      end;
      undefine remotes[m.ctx];
      remotes[m.ctx].state    := REMOTE_PENDING;
      remotes[m.ctx].write    := m.write;
      remotes[m.ctx].group    := m.group;
      remotes[m.ctx].session  := m.session;
      remotes[m.ctx].frames   := 0;
      remotes[m.ctx].granted  := 1;
      remotes[m.ctx].numbered := false;
    end;

  case MSG_DATA:
    alias r : remotes[m.ctx] do
      switch r.state
      case REMOTE_NONE:
        error "data for a context with no command";
      case REMOTE_DONE:
        -- Data still in flight when the remote answered
      case REMOTE_PENDING:
        if r.write != m.write | r.session != m.session then
          error "data reaches another write";
        end;
        if m.first then
          if r.numbered | m.frame != 0 then
            error "second first-frame for a write";
          end;
          if number_in_use(m.group, m.number) then
            error "sequence number used twice";
          end;
          r.numbered := true;
          r.number   := m.number;
        end;
        if !r.numbered | m.frame != r.frames | r.frames >= r.granted then
          error "data frame out of order or not granted";
        end;
        if m.bad then
          -- Void the write; its number counts as applied with no data
          voided[r.group][r.number] := true;
          advance(r.group);
          remote_status(m.ctx, CANCELLED);
        else
          r.frames := r.frames + 1;
        end;
      end;
    end;

  case MSG_CANCEL:
    switch remotes[m.ctx].state
    case REMOTE_NONE:
      error "cancel for a context with no command";
    case REMOTE_DONE:
    case REMOTE_PENDING:
      remote_status(m.ctx, CANCELLED);
    end;

  else
    error "remote receives a host frame";
  end;
end;

ruleset c : context_t do

  rule "remote grants the next burst"
    remotes[c].state = REMOTE_PENDING & remotes[c].frames = remotes[c].granted
    & remotes[c].granted < FRAMES & room(wan_rx)
  ==>
  var m : message_t;
  begin
    m := message(MSG_GRANT);
    m.ctx     := c;
    m.write   := remotes[c].write;
    m.session := remotes[c].session;
    m.frame   := remotes[c].granted;
    push(wan_rx, m);
    remotes[c].granted := remotes[c].granted + 1;
  end;

  rule "remote applies a write in order"
    remotes[c].state = REMOTE_PENDING & remotes[c].frames = FRAMES
    & remotes[c].number = expected[remotes[c].group] & room(wan_rx)
  ==>
  var g : group_t;
  begin
    g := remotes[c].group;
    applied[remotes[c].write] := true;
    expected[g] := expected[g] + 1;
    advance(g);
    remote_status(c, APPLIED);
  end;

  rule "remote fails a write"
    remotes[c].state = REMOTE_PENDING & failures_left > 0 & room(wan_rx)
  ==>
  begin
    failures_left := failures_left - 1;
    remote_status(c, FAILED);
  end;

end;

-- -------------------------------------------------------------
-- Status handler and framer
-- -------------------------------------------------------------

rule "status handler relays a frame"
  wan_rx.fill > 0 & wan_rx.entry[0].kind = MSG_BA_ACC & room(relay)
==>
var m : message_t;
begin
  m := message(FCP_BA_ACC);
  m.write := wan_rx.entry[0].write;
  pop(wan_rx);
  push(relay, m);
end;

rule "status handler drops a stray grant"
  wan_rx.fill > 0 & wan_rx.entry[0].kind = MSG_GRANT
  & (wan_rx.entry[0].session != session
     | contexts[wan_rx.entry[0].ctx].state != CTX_OPEN
     | contexts[wan_rx.entry[0].ctx].aborted)
==>
begin
  if wan_rx.entry[0].session = session
     & contexts[wan_rx.entry[0].ctx].state != CTX_CLOSED
     & contexts[wan_rx.entry[0].ctx].state != CTX_OPEN then
    error "grant of the current session for a context that is neither open nor closed";
  end;
  pop(wan_rx);
end;

rule "status handler turns a grant into a transfer-ready"
  wan_rx.fill > 0 & wan_rx.entry[0].kind = MSG_GRANT
  & wan_rx.entry[0].session = session
  & contexts[wan_rx.entry[0].ctx].state = CTX_OPEN
  & !contexts[wan_rx.entry[0].ctx].aborted & room(mac_tx)
==>
var m : message_t;
    g : message_t;
begin
  g := wan_rx.entry[0];
  pop(wan_rx);
  if contexts[g.ctx].write != g.write then
    error "grant reaches another exchange";
  end;
  m := message(FCP_XFER_RDY);
  m.write := g.write;
  m.ctx   := g.ctx;
  m.frame := g.frame;
  push(mac_tx, m);
end;

rule "status handler takes a status"
  wan_rx.fill > 0 & wan_rx.entry[0].kind = MSG_STATUS
==>
var s : message_t;
begin
  s := wan_rx.entry[0];
  pop(wan_rx);
  if s.session = session then
    alias x : contexts[s.ctx] do
      if !x.expect then
        error "status of the current session for a context that expects none";
      end;
      if x.write != s.write then
        error "status reaches another exchange";
      end;
      if s.code = APPLIED then
        if !x.stamped then
          error "applied status for a write that was never stamped";
        end;
        if x.number != s.number then
          error "applied status with another sequence number";
        end;
      end;
      x.expect := false;
      if x.stamped then
        groups[x.group].count := groups[x.group].count - 1;
        settle(x.group);
      end;
      if s.code = FAILED then
        raise_failure();
      end;
      switch x.state
      case CTX_OPEN:
        x.state := CTX_RESPONDING;
        if x.aborted | s.code = ABORTED then
          x.result := SILENT;
        elsif s.code = APPLIED then
          x.result := GOOD;
        else
          x.result := CHECK_CONDITION;
        end;
        x.walk := false;
      case CTX_CLOSED:
        release(s.ctx);
      else
        error "status for a context that is not waiting for one";
      end;
    end;
  end;
end;

ruleset c : context_t do

  -- A silent entry sends nothing, but still frees the context in
  -- framer order
  rule "framer sends the response"
    contexts[c].state = CTX_RESPONDING
    & (contexts[c].result = SILENT | room(mac_tx))
  ==>
  var m : message_t;
  begin
    if contexts[c].result != SILENT then
      m := message(FCP_RSP);
      m.write := contexts[c].write;
      m.code  := contexts[c].result;
      push(mac_tx, m);
    end;
    release(c);
  end;

  rule "failure walk visits a context"
    contexts[c].walk
    & (contexts[c].state != CTX_OPEN | contexts[c].aborted | room(mac_tx))
  ==>
  begin
    contexts[c].walk := false;
    if contexts[c].state = CTX_OPEN then
      close_context(c);
    end;
  end;

end;

-- -------------------------------------------------------------
-- Software and resets
-- -------------------------------------------------------------

rule "software resumes"
  stop & closed_none() & egress_stopped()
==>
begin
  stop := false;
  remote_resync();
  resync_groups();
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for w : write_t do
    if hosts[w].state = HOST_OPEN | hosts[w].state = HOST_ABORTING then
      hosts[w].state := HOST_LOST;
      undefine hosts[w].sent;
      undefine hosts[w].allowed;
      undefine hosts[w].ctx;
      undefine hosts[w].replied;
    end;
  end;
  flush(mac_rx);
  flush(mac_tx);
  flush(relay);
  flush(ring);
  for c : context_t do
    release(c);
  end;
  for g : group_t do
    groups[g].next  := 0;
    groups[g].count := 0;
    groups[g].mode  := SUSPENDED;
  end;
  stop    := false;
  cut     := false;
  enable  := false;
  session := 0;
end;

-- The remote voids every write of an older session that it has not
-- applied, and only then are its last applied numbers read
rule "software configures after a reset"
  !enable
==>
begin
  last_session   := last_session + 1;
  session        := last_session;
  remote_session := session;
  undefine remotes;
  for c : context_t do
    remotes[c].state := REMOTE_NONE;
  end;
  remote_resync();
  resync_groups();
  enable := true;
end;

-- Only the clean end state may have no successor
rule "all writes finished"
  forall w : write_t do
    hosts[w].state != HOST_IDLE & hosts[w].state != HOST_OPEN
    & hosts[w].state != HOST_ABORTING
  end
  & mac_rx.fill = 0 & mac_tx.fill = 0 & relay.fill = 0 & ring.fill = 0
  & wan_tx.fill = 0 & wan_rx.fill = 0
  & forall c : context_t do
      contexts[c].state = CTX_FREE & !contexts[c].cancel
      & remotes[c].state != REMOTE_PENDING
    end
  & !stop & enable
==>
begin
end;

-- -------------------------------------------------------------
-- Properties
-- -------------------------------------------------------------

invariant "outstanding count equals stamped writes awaiting a status"
  forall g : group_t do groups[g].count = awaiting(g) end;

invariant "no group active while stopped"
  stop -> forall g : group_t do groups[g].mode != ACTIVE end;

invariant "a context is held by one exchange"
  forall c : context_t do forall d : context_t do
    (c != d & held(c) & held(d)) -> contexts[c].write != contexts[d].write
  end end;

invariant "an open context belongs to a live exchange"
  forall c : context_t do
    contexts[c].state = CTX_OPEN ->
      (hosts[contexts[c].write].state = HOST_OPEN
       | hosts[contexts[c].write].state = HOST_ABORTING
       | hosts[contexts[c].write].state = HOST_ABORTED)
  end;

invariant "a free context is owed nothing"
  enable -> forall c : context_t do
    contexts[c].state = CTX_FREE ->
      !(remotes[c].state = REMOTE_PENDING & remotes[c].session = session)
      & !(exists i : slot_t do
            i < wan_rx.fill & wan_rx.entry[i].kind != MSG_BA_ACC
            & wan_rx.entry[i].ctx = c & wan_rx.entry[i].session = session
          end)
  end;

invariant "a quiet engine has every stamped number counted"
  (enable & !stop & mac_rx.fill = 0 & ring.fill = 0 & wan_tx.fill = 0
   & wan_rx.fill = 0
   & forall c : context_t do
       contexts[c].state = CTX_FREE & remotes[c].state != REMOTE_PENDING
     end)
  -> forall g : group_t do expected[g] = groups[g].next end;

invariant "the remote holds no number that the engine will stamp again"
  (enable & !stop) -> forall g : group_t do
    expected[g] <= groups[g].next
    & (forall n : number_t do voided[g][n] -> n < groups[g].next end)
    & (forall c : context_t do
         (remotes[c].state = REMOTE_PENDING & remotes[c].numbered
          & remotes[c].group = g) -> remotes[c].number < groups[g].next
       end)
  end;
