-- =============================================================================
-- bridge.m  Bridge handshake between the domains, with resets
-- =============================================================================

-- Each synchronized wire is a level and the receiver's view of it. A view
-- update is the message: the receiver samples the new level and reacts in the
-- same step. Views are updated one at a time and at any moment, so a pulse
-- shorter than the synchronizer can be missed.

const
  ID_COUNT          : 4;

  -- true: the pipe side drops an access that it has not yet performed when it
  -- sees the request fall. false reproduces the stale access of a fabric reset.
  ABORT_ON_DROP     : true;

  -- true: the pipe side reports itself up only after its request synchronizer
  -- has seen the request low. false sends the bare synchronized reset.
  READY_AFTER_LOW   : true;

type
  Id        : 0..ID_COUNT-1;
  FabState  : enum { F_RESET, F_IDLE, F_REQUEST, F_RELEASE };
  PipeState : enum { P_RESET, P_WAIT_LOW, P_IDLE, P_BUSY, P_ACK };

var
  -- fabric side
  fab_state     : FabState;
  req           : boolean;
  payload       : Id;
  ack_seen      : boolean;
  pipe_up_seen  : boolean;
  next_id       : Id;

  -- pipe side
  pipe_state    : PipeState;
  req_seen      : boolean;
  access        : Id;
  ack           : boolean;
  ack_data      : Id;

  -- checker state
  live          : Id;
  performed     : boolean;
  completed     : boolean;
  resets_over   : boolean;

-- =============================================================================
-- Functions
-- =============================================================================
function pipe_up() : boolean;
begin
  if READY_AFTER_LOW then
    return pipe_state != P_RESET & pipe_state != P_WAIT_LOW;
  end;
  return pipe_state != P_RESET;
end;

-- The minimum reset length covers two synchronizer stages and one handshake
-- of four phases, so a reset is released only after the other side has seen
-- it and made every bounded reaction. An access waiting for its target is
-- not bounded, because a shadow load waits while lookups come every cycle.
function fab_reset_settled() : boolean;
begin
  return pipe_state = P_RESET | (!req_seen & pipe_state != P_ACK);
end;

function pipe_reset_settled() : boolean;
begin
  return !pipe_up_seen;
end;

procedure end_transfer();
begin
  undefine payload;
  undefine live;
  performed := false;
end;

-- =============================================================================
-- Start
-- =============================================================================
startstate "power up"
begin
  fab_state := F_RESET;
  req := false;
  undefine payload;
  ack_seen := true;
  pipe_up_seen := false;
  next_id := 0;

  pipe_state := P_RESET;
  req_seen := true;
  undefine access;
  ack := false;
  undefine ack_data;

  undefine live;
  performed := false;
  completed := false;
  resets_over := false;
end;

-- =============================================================================
-- Resets
-- =============================================================================
rule "fabric reset asserted"
  !resets_over & fab_state != F_RESET
==>
begin
  fab_state := F_RESET;
  req := false;
  ack_seen := true;
  pipe_up_seen := false;
  completed := false;
end;

rule "fabric reset released"
  fab_state = F_RESET & fab_reset_settled()
==>
begin
  fab_state := F_IDLE;
  end_transfer();
end;

rule "pipe reset asserted"
  !resets_over & pipe_state != P_RESET
==>
begin
  pipe_state := P_RESET;
  req_seen := true;
  undefine access;
  ack := false;
  undefine ack_data;
  completed := false;
end;

rule "pipe reset released"
  pipe_state = P_RESET & pipe_reset_settled()
==>
begin
  pipe_state := P_WAIT_LOW;
end;

rule "resets end"
  !resets_over & fab_state != F_RESET & pipe_state != P_RESET
==>
begin
  resets_over := true;
end;

-- =============================================================================
-- Fabric side
-- =============================================================================
rule "fabric starts an access"
  fab_state = F_IDLE & !ack_seen & pipe_up_seen
==>
begin
  payload := next_id;
  next_id := (next_id + 1) % ID_COUNT;
  req := true;
  fab_state := F_REQUEST;
  live := payload;
  performed := false;
  completed := false;
end;

rule "fabric samples acknowledge"
  fab_state != F_RESET & ack_seen != ack
==>
begin
  ack_seen := ack;
  switch fab_state
  case F_IDLE:
    assert !ack "acknowledge rose with no request";
  case F_REQUEST:
    assert ack "acknowledge fell during a request";
    assert performed "acknowledge for an access not performed";
    assert ack_data = payload "read data of another access";
    req := false;
    fab_state := F_RELEASE;
    end_transfer();
    completed := true;
  case F_RELEASE:
    assert !ack "acknowledge rose after the transfer ended";
    fab_state := F_IDLE;
  end;
end;

rule "fabric samples pipe status"
  fab_state != F_RESET & pipe_up_seen != pipe_up()
==>
begin
  pipe_up_seen := pipe_up();
  switch fab_state
  case F_IDLE:
  case F_REQUEST:
    -- ERROR response, and the request drops at once
    assert !pipe_up_seen "pipe came up during a request";
    req := false;
    fab_state := F_IDLE;
    end_transfer();
  case F_RELEASE:
    assert !pipe_up_seen "pipe came up while the request fell";
    fab_state := F_IDLE;
  end;
end;

-- =============================================================================
-- Pipe side
-- =============================================================================
rule "pipe samples request"
  pipe_state != P_RESET & req_seen != req
==>
begin
  req_seen := req;
  switch pipe_state
  case P_WAIT_LOW:
    assert !req "request rose before the pipe side was ready";
    pipe_state := P_IDLE;
  case P_IDLE:
    assert req "request fell while idle";
    assert !isundefined(payload) "payload sampled outside a transfer";
    access := payload;
    pipe_state := P_BUSY;
  case P_BUSY:
    assert !req "request rose again during an access";
    if ABORT_ON_DROP then
      undefine access;
      pipe_state := P_IDLE;
    end;
  case P_ACK:
    assert !req "request rose again during the acknowledge";
    ack := false;
    undefine ack_data;
    undefine access;
    pipe_state := P_IDLE;
  end;
end;

-- The target's free cycle can come at any time, or never.
rule "pipe performs the access"
  pipe_state = P_BUSY
==>
begin
  assert !isundefined(live) "access performed after its transfer ended";
  assert access = live "access performed is not the one requested";
  assert !performed "access performed twice";
  performed := true;
  ack := true;
  ack_data := access;
  pipe_state := P_ACK;
end;

rule "pipe drops acknowledge"
  pipe_state = P_ACK & !req_seen
==>
begin
  ack := false;
  undefine ack_data;
  undefine access;
  pipe_state := P_IDLE;
end;

-- =============================================================================
-- Properties
-- =============================================================================
invariant "one access in flight"
  (pipe_state = P_BUSY) -> (!isundefined(live) & !performed & access = live);

invariant "acknowledge only for a performed access"
  (ack & !isundefined(live)) -> performed;

liveness "an access completes after the resets end"
  resets_over & completed;
