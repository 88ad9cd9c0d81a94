-- Beamish-TPH tracker pipeline, cycles 4 to 7 and retire, one rule a clock

const
  ENTRY_COUNT: 3;
  TARGET_COUNT: 2;
  LINE_COUNT: 3;
  REQUEST_CREDITS: 1;
  DATA_CREDITS: 2;
  CHECKED_BIT_IN_CYCLE_5: true;
  LAST_PICK_HELD_OUT: true;

type
  Entry: 0..ENTRY_COUNT - 1;
  Occupancy: 0..ENTRY_COUNT;
  Target: 0..TARGET_COUNT - 1;
  Line: scalarset (LINE_COUNT);

  -- 0 is an idle lane, 1 + 3 e + k carries response k for entry e
  Lane: 0..3 * ENTRY_COUNT;

  TrackerEntry: record
    signature: Line;
    target: Target;
    checked: boolean;
    issued: boolean;
    has_dbid: boolean;
    has_comp: boolean;
    data_sent: boolean;
  end;

  Queue: record
    slot: array [Entry] of Entry;
    count: Occupancy;
  end;

  Register: record
    valid: boolean;
    entry: Entry;
  end;

  Pipeline: record
    live: array [Entry] of boolean;
    tracker: array [Entry] of TrackerEntry;
    allocation_pointer: Entry;
    check_pointer: Entry;
    retire_pointer: Entry;
    free_count: Occupancy;
    free_pulse: boolean;
    stage6: Register;
    issue_queue: array [Target] of Queue;
    round_robin: Target;
    request_credits: array [Target] of 0..REQUEST_CREDITS;
    request: Register;
    data_credits: 0..DATA_CREDITS;
    data: Register;
    ack: Register;
  end;

  -- what the mesh has seen of one transaction ID
  Transaction: record
    open: boolean;
    line: Line;
    dbid_sent: boolean;
    comp_sent: boolean;
    data_received: boolean;
  end;

  Fabric: record
    transaction: array [Entry] of Transaction;
    request_credits_held: array [Target] of 0..REQUEST_CREDITS;
    data_credits_held: 0..DATA_CREDITS;
    next_ack: Entry;
  end;

var
  pipe: Pipeline;
  mesh: Fabric;

-- Helpers

function next_entry(e: Entry): Entry;
begin
  return (e + 1) % ENTRY_COUNT;
end;

function age(e: Entry; oldest: Entry): Occupancy;
begin
  return (e + ENTRY_COUNT - oldest) % ENTRY_COUNT;
end;

function lane_entry(x: Lane): Entry;
begin
  return (x - 1) / 3;
end;

function lane_dbid(x: Lane): boolean;
begin
  return (x - 1) % 3 != 1;
end;

function lane_comp(x: Lane): boolean;
begin
  return (x - 1) % 3 != 0;
end;

-- the fabric sends each response once, after it has seen the request
function lane_legal(x: Lane): boolean;
var e: Entry;
begin
  if x = 0 then
    return true;
  end;
  e := lane_entry(x);
  if !mesh.transaction[e].open then
    return false;
  end;
  return !(lane_dbid(x) & mesh.transaction[e].dbid_sent)
       & !(lane_comp(x) & mesh.transaction[e].comp_sent);
end;

function lanes_legal(lane0: Lane; lane1: Lane): boolean;
begin
  if lane0 = 0 then
    return lane1 = 0;
  end;
  if !lane_legal(lane0) | !lane_legal(lane1) then
    return false;
  end;
  if lane1 != 0 & lane_entry(lane0) = lane_entry(lane1) then
    return !(lane_dbid(lane0) & lane_dbid(lane1))
         & !(lane_comp(lane0) & lane_comp(lane1));
  end;
  return true;
end;

procedure push(var q: Queue; e: Entry);
begin
  assert q.count < ENTRY_COUNT "queue overflow";
  q.slot[q.count] := e;
  q.count := q.count + 1;
end;

procedure pop(var q: Queue);
begin
  for i: 1..ENTRY_COUNT - 1 do
    if i < q.count then
      q.slot[i - 1] := q.slot[i];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

-- Mesh checks at the east pins

procedure mesh_takes_request(now: Pipeline);
var e: Entry;
var t: Target;
begin
  e := now.request.entry;
  t := now.tracker[e].target;
  if mesh.transaction[e].open then
    error "request reuses a transaction ID still in flight";
  end;
  for o: Entry do
    if mesh.transaction[o].open & mesh.transaction[o].line = now.tracker[e].signature then
      error "younger write to a line requested before the older was acknowledged";
    end;
    if now.live[o] & age(o, now.retire_pointer) < age(e, now.retire_pointer)
       & now.tracker[o].target = t & !now.tracker[o].issued then
      error "request passed an older line of its target";
    end;
  end;
  mesh.transaction[e].open := true;
  mesh.transaction[e].line := now.tracker[e].signature;
  mesh.transaction[e].dbid_sent := false;
  mesh.transaction[e].comp_sent := false;
  mesh.transaction[e].data_received := false;
  mesh.request_credits_held[t] := mesh.request_credits_held[t] + 1;
end;

-- The data macros hold the line written at allocation, so the signature
-- stands for the payload.
procedure mesh_takes_data(now: Pipeline);
var e: Entry;
begin
  e := now.data.entry;
  alias x: mesh.transaction[e] do
    if !x.open | !x.dbid_sent then
      error "data for a transaction that has no DBID";
    end;
    if x.data_received then
      error "data sent twice";
    end;
    if !now.live[e] | x.line != now.tracker[e].signature then
      error "data of another line";
    end;
    x.data_received := true;
  end;
  mesh.data_credits_held := mesh.data_credits_held + 1;
end;

procedure mesh_takes_ack(now: Pipeline);
var e: Entry;
begin
  e := now.ack.entry;
  if e != mesh.next_ack then
    error "acknowledgment out of allocation order";
  end;
  alias x: mesh.transaction[e] do
    if !x.open | !x.comp_sent | !x.data_received then
      error "acknowledgment for an incomplete transaction";
    end;
    undefine x;
    x.open := false;
  end;
  mesh.next_ack := next_entry(e);
end;

procedure mesh_sends(x: Lane);
begin
  if x != 0 then
    if lane_dbid(x) then
      mesh.transaction[lane_entry(x)].dbid_sent := true;
    end;
    if lane_comp(x) then
      mesh.transaction[lane_entry(x)].comp_sent := true;
    end;
  end;
end;

-- The sent bit is set only at the edge after the pick, so the entry in the
-- data register must be held out of the next pick or its beat goes twice.
function waiting_to_send(now: Pipeline; e: Entry): boolean;
begin
  if !now.live[e] then
    return false;
  end;
  if LAST_PICK_HELD_OUT & now.data.valid then
    if now.data.entry = e then
      return false;
    end;
  end;
  return now.tracker[e].has_dbid & !now.tracker[e].data_sent;
end;

-- Response port

procedure take_lane(x: Lane);
var e: Entry;
begin
  if x != 0 then
    e := lane_entry(x);
    assert pipe.live[e] & pipe.tracker[e].issued "response for an entry that has no request";
    if lane_dbid(x) then
      assert !pipe.tracker[e].has_dbid "second DBID";
      pipe.tracker[e].has_dbid := true;
    end;
    if lane_comp(x) then
      assert !pipe.tracker[e].has_comp "second Comp";
      pipe.tracker[e].has_comp := true;
    end;
  end;
end;

-- One clock edge. Every decision reads the registers as they were before
-- the edge (now) and writes the new values into pipe.
procedure clock(arrive: boolean; line: Line; target: Target;
                lane0: Lane; lane1: Lane);
var now: Pipeline;
var e: Entry;
var q: Target;
var found: boolean;
var bypass: boolean;
var hold: boolean;
begin
  now := pipe;

  -- east pins seen by the mesh
  if now.ack.valid then
    mesh_takes_ack(now);
  end;
  if now.request.valid then
    mesh_takes_request(now);
  end;
  if now.data.valid then
    mesh_takes_data(now);
    pipe.tracker[now.data.entry].data_sent := true;
  end;

  -- data send, oldest first from the retire pointer
  pipe.data.valid := false;
  undefine pipe.data.entry;
  if now.data_credits > 0 then
    found := false;
    for i: 0..ENTRY_COUNT - 1 do
      e := (now.retire_pointer + i) % ENTRY_COUNT;
      if !found & waiting_to_send(now, e) then
        found := true;
        pipe.data.valid := true;
        pipe.data.entry := e;
        pipe.data_credits := pipe.data_credits - 1;
      end;
    end;
  end;

  -- responses, lane 0 first
  mesh_sends(lane0);
  mesh_sends(lane1);
  take_lane(lane0);
  take_lane(lane1);

  -- retire
  e := now.retire_pointer;
  pipe.ack.valid := false;
  undefine pipe.ack.entry;
  pipe.free_pulse := false;
  if now.live[e] then
    if now.tracker[e].has_comp & now.tracker[e].data_sent then
      pipe.ack.valid := true;
      pipe.ack.entry := e;
      pipe.live[e] := false;
      undefine pipe.tracker[e];
      pipe.retire_pointer := next_entry(e);
      pipe.free_pulse := true;
    end;
  end;

  -- free-entry count at the west
  if now.free_pulse then
    pipe.free_count := pipe.free_count + 1;
  end;

  -- cycle 4: allocation
  if arrive then
    e := now.allocation_pointer;
    assert now.free_count > 0 "line accepted with no free entry counted";
    assert !now.live[e] "allocation over a live entry";
    pipe.free_count := pipe.free_count - 1;
    pipe.live[e] := true;
    pipe.tracker[e].signature := line;
    pipe.tracker[e].target := target;
    pipe.tracker[e].checked := false;
    pipe.tracker[e].issued := false;
    pipe.tracker[e].has_dbid := false;
    pipe.tracker[e].has_comp := false;
    pipe.tracker[e].data_sent := false;
    pipe.allocation_pointer := next_entry(e);
  end;

  -- cycle 5: hazard filter at the check pointer
  -- When every entry is live and checked, the check pointer has wrapped onto
  -- the oldest entry, so a line waits at the pointer only if it is live and
  -- not yet checked.
  e := now.check_pointer;
  pipe.stage6.valid := false;
  undefine pipe.stage6.entry;
  if now.live[e] & !now.tracker[e].checked then
    hold := exists o: Entry do
      o != e & now.live[o] & now.tracker[o].checked
      & now.tracker[o].signature = now.tracker[e].signature
    end;
    if !hold then
      if CHECKED_BIT_IN_CYCLE_5 then
        pipe.tracker[e].checked := true;
      end;
      pipe.stage6.valid := true;
      pipe.stage6.entry := e;
      pipe.check_pointer := next_entry(e);
    end;
  end;

  -- cycle 6: a queue head with a credit, in round-robin order, goes first
  pipe.request.valid := false;
  undefine pipe.request.entry;
  bypass := false;
  if now.stage6.valid then
    e := now.stage6.entry;
    q := now.tracker[e].target;
    if !CHECKED_BIT_IN_CYCLE_5 then
      pipe.tracker[e].checked := true;
    end;
    bypass := now.issue_queue[q].count = 0 & now.request_credits[q] > 0;
  end;
  found := false;
  for i: 0..TARGET_COUNT - 1 do
    q := (now.round_robin + i) % TARGET_COUNT;
    if !found & now.issue_queue[q].count > 0 & now.request_credits[q] > 0 then
      found := true;
      e := now.issue_queue[q].slot[0];
      pop(pipe.issue_queue[q]);
      pipe.request.valid := true;
      pipe.request.entry := e;
      pipe.tracker[e].issued := true;
      pipe.request_credits[q] := pipe.request_credits[q] - 1;
      pipe.round_robin := (q + 1) % TARGET_COUNT;
    end;
  end;

  -- The line from cycle 5 bypasses an empty queue that has a credit. A bypass
  -- leaves the round-robin pointer where the last queue pick put it.
  if now.stage6.valid then
    e := now.stage6.entry;
    q := now.tracker[e].target;
    if !found & bypass then
      pipe.request.valid := true;
      pipe.request.entry := e;
      pipe.tracker[e].issued := true;
      pipe.request_credits[q] := pipe.request_credits[q] - 1;
    else
      push(pipe.issue_queue[q], e);
    end;
  end;
end;

-- Clock rules

ruleset line: Line; target: Target; lane0: Lane; lane1: Lane do
  rule "clock with a new line"
    pipe.free_count > 0 & lanes_legal(lane0, lane1)
  ==>
  begin
    clock(true, line, target, lane0, lane1);
  end;
end;

ruleset lane0: Lane; lane1: Lane do
  rule "clock"
    lanes_legal(lane0, lane1)
  ==>
  var line: Line;
  begin
    undefine line;
    clock(false, line, 0, lane0, lane1);
  end;
end;

-- Credit returns are counted between edges rather than at the next one,
-- which only lets the mesh return a credit a cycle sooner.
ruleset t: Target do
  rule "request credit returns"
    mesh.request_credits_held[t] > 0
  ==>
  begin
    mesh.request_credits_held[t] := mesh.request_credits_held[t] - 1;
    pipe.request_credits[t] := pipe.request_credits[t] + 1;
  end;
end;

rule "data credit returns"
  mesh.data_credits_held > 0
==>
begin
  mesh.data_credits_held := mesh.data_credits_held - 1;
  pipe.data_credits := pipe.data_credits + 1;
end;

startstate
begin
  undefine pipe;
  undefine mesh;
  for e: Entry do
    pipe.live[e] := false;
    mesh.transaction[e].open := false;
  end;
  pipe.allocation_pointer := 0;
  pipe.check_pointer := 0;
  pipe.retire_pointer := 0;
  pipe.free_count := ENTRY_COUNT;
  pipe.free_pulse := false;
  pipe.stage6.valid := false;
  for t: Target do
    pipe.issue_queue[t].count := 0;
    pipe.request_credits[t] := REQUEST_CREDITS;
    mesh.request_credits_held[t] := 0;
  end;
  pipe.round_robin := 0;
  pipe.request.valid := false;
  pipe.data_credits := DATA_CREDITS;
  pipe.data.valid := false;
  pipe.ack.valid := false;
  mesh.data_credits_held := 0;
  mesh.next_ack := 0;
end;

-- Ownership

function free_entries(): Occupancy;
var n: Occupancy;
begin
  n := 0;
  for e: Entry do
    if !pipe.live[e] then
      n := n + 1;
    end;
  end;
  return n;
end;

function places(e: Entry): 0..ENTRY_COUNT + 1;
var n: 0..ENTRY_COUNT + 1;
begin
  n := 0;
  if pipe.stage6.valid then
    if pipe.stage6.entry = e then
      n := n + 1;
    end;
  end;
  for q: Target do
    for i: Entry do
      if i < pipe.issue_queue[q].count then
        if pipe.issue_queue[q].slot[i] = e then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "free count matches the free entries"
  pipe.free_count + (pipe.free_pulse ? 1 : 0) = free_entries();

invariant "queued lines are checked, not issued and of their queue's target"
  forall q: Target do forall i: Entry do
    i < pipe.issue_queue[q].count
    -> (pipe.live[pipe.issue_queue[q].slot[i]]
        & pipe.tracker[pipe.issue_queue[q].slot[i]].checked
        & !pipe.tracker[pipe.issue_queue[q].slot[i]].issued
        & pipe.tracker[pipe.issue_queue[q].slot[i]].target = q)
  end end;

invariant "a checked line waits in one place until issued"
  forall e: Entry do
    (pipe.live[e] & pipe.tracker[e].checked & !pipe.tracker[e].issued)
    -> places(e) = 1
  end;

invariant "the data register holds a line with a DBID and no data sent"
  pipe.data.valid
  -> (pipe.live[pipe.data.entry]
      & pipe.tracker[pipe.data.entry].has_dbid
      & !pipe.tracker[pipe.data.entry].data_sent);

invariant "request credits are conserved"
  forall t: Target do
    pipe.request_credits[t] + mesh.request_credits_held[t]
    + (pipe.request.valid ? (pipe.tracker[pipe.request.entry].target = t ? 1 : 0) : 0)
    = REQUEST_CREDITS
  end;

invariant "data credits are conserved"
  pipe.data_credits + mesh.data_credits_held + (pipe.data.valid ? 1 : 0) = DATA_CREDITS;

-- Progress

liveness "every accepted line is acknowledged"
  forall e: Entry do !pipe.live[e] end
  & !pipe.ack.valid;
