-- =============================================================================
-- capture.m  Capture buffer and store port arbitration, cycle by cycle
-- =============================================================================

-- One rule firing is one pipe_clk cycle k. The announcement and the capture
-- are those sampled at edge k, and the buffer is updated at edge k+1.

const
  DEPTH   : 2;       -- CAPTURE_DEPTH
  LIMIT   : 12;      -- captures allowed in any 16 consecutive cycles
  PACING  : 16;      -- cycles between accepted announcements
  WINDOW  : 16;
  BOUND   : 16;      -- cycles that a bridge access may wait
  CHECK_BOUND : true;

type
  Entry      : 1..DEPTH;
  Age        : 0..DEPTH-1;
  Fill       : 0..DEPTH;
  Since      : 1..PACING;
  EntryState : enum { EMPTY, WAITING, READING };

var
  -- capture buffer
  entry_state    : array [Entry] of EntryState;
  entry_age      : array [Entry] of Age;
  held           : Fill;

  -- expected read granted in the previous cycle
  read_entry     : Entry;
  read_age       : Age;

  -- scheduler pacing and the bridge
  since          : Since;
  bridge_pending : boolean;
  bridge_wait    : 0..BOUND+1;

  -- captures of the last WINDOW - 1 cycles
  history        : array [1..WINDOW-1] of boolean;

-- =============================================================================
-- Functions
-- =============================================================================
function window_count() : 0..WINDOW;
var count : 0..WINDOW;
begin
  count := 0;
  for i : 1..WINDOW-1 do
    if history[i] then
      count := count + 1;
    end;
  end;
  return count;
end;

function occupied() : Fill;
var count : Fill;
begin
  count := 0;
  for e : Entry do
    if entry_state[e] != EMPTY then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure grant(e : Entry);
begin
  entry_state[e] := READING;
  read_entry := e;
  read_age := entry_age[e];
end;

-- =============================================================================
-- Start
-- =============================================================================
startstate "reset"
begin
  for e : Entry do
    entry_state[e] := EMPTY;
    undefine entry_age[e];
  end;
  held := 0;
  undefine read_entry;
  undefine read_age;
  since := PACING;
  bridge_pending := false;
  bridge_wait := 0;
  for i : 1..WINDOW-1 do
    history[i] := false;
  end;
end;

-- =============================================================================
-- One cycle
-- =============================================================================
ruleset capture : boolean; announce : boolean; bridge_request : boolean do
rule "cycle"
  (!capture | window_count() < LIMIT)
  & (!announce | since = PACING)
  & (!bridge_request | !bridge_pending)
==>
var
  port_busy : boolean;
  oldest    : Entry;
  free      : Entry;
  found     : boolean;
begin
  -- compare of the read granted in the previous cycle
  if !isundefined(read_entry) then
    assert entry_state[read_entry] = READING "read data with no waiting capture";
    assert entry_age[read_entry] = read_age "compared with the read of another capture";
    assert read_age = 0 "compared out of capture order";
    entry_state[read_entry] := EMPTY;
    undefine entry_age[read_entry];
    held := held - 1;
    for e : Entry do
      if entry_state[e] != EMPTY then
        entry_age[e] := entry_age[e] - 1;
      end;
    end;
    undefine read_entry;
    undefine read_age;
  end;

  -- inject address registered at edge 2 after its announcement
  port_busy := since = 2;

  -- a retry wins over a new request, oldest first
  found := false;
  for e : Entry do
    if entry_state[e] = WAITING then
      if !found | entry_age[e] < entry_age[oldest] then
        oldest := e;
        found := true;
      end;
    end;
  end;
  if found & !port_busy then
    grant(oldest);
    port_busy := true;
  end;

  -- new capture into the lowest free entry
  if capture then
    found := false;
    for e : Entry do
      if !found & entry_state[e] = EMPTY then
        free := e;
        found := true;
      end;
    end;
    assert found "capture dropped";
    entry_state[free] := WAITING;
    entry_age[free] := held;
    held := held + 1;
    if !port_busy then
      grant(free);
      port_busy := true;
    end;
  end;

  -- bridge access in a cycle left free
  if bridge_request then
    bridge_pending := true;
  end;
  if bridge_pending & !port_busy then
    bridge_pending := false;
    bridge_wait := 0;
  elsif bridge_pending then
    if bridge_wait <= BOUND then bridge_wait := bridge_wait + 1; end;
  end;

  -- pacing
  if announce then
    since := 1;
  elsif since < PACING then
    since := since + 1;
  end;

  -- debug bus window
  if LIMIT < WINDOW then
    for i := WINDOW-1 to 2 by -1 do
      history[i] := history[i-1];
    end;
    history[1] := capture;
  end;
end;
end;

-- =============================================================================
-- Properties
-- =============================================================================
invariant "buffer count matches the entries"
  held = occupied();

invariant "bridge wait bound"
  !CHECK_BOUND | bridge_wait <= BOUND;

invariant "at most one read in flight"
  forall e : Entry do
    entry_state[e] = READING -> (!isundefined(read_entry) & read_entry = e)
  end;

-- The port serves 15 expected reads in 16 cycles, so with one cycle in 16
-- free of captures a refused read is caught up before the next injection.
invariant "two entries suffice while a window has a free cycle"
  LIMIT < WINDOW -> held <= 2;

liveness "the buffer drains and the bridge is served"
  held = 0 & !bridge_pending & isundefined(read_entry);
