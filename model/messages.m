-- Beamish-TPH ordering protocol, message level

const
  PORT_COUNT: 1;
  ENTRY_COUNT: 3;
  TARGET_COUNT: 2;
  LINE_COUNT: 2;
  REQUEST_CREDITS: 1;
  DATA_CREDITS: 1;
  RESET_LIMIT: 1;
  CROSSING_WRITES: false;
  HOME_HOLDS_DBID: false;
  HOME_HOLDS_COMP: false;
  HOME_HOLDS_CREDIT: false;
  HAZARD_FILTER: true;
  LINK_LOW_COVERS_DROP: true;
  RESPONSES_IGNORED_WHILE_DOWN: true;
  CREDITS_IGNORED_WHILE_DOWN: true;

type
  Port: scalarset (PORT_COUNT);
  Entry: 0..ENTRY_COUNT - 1;
  Target: scalarset (TARGET_COUNT);
  Line: scalarset (LINE_COUNT);
  Occupancy: 0..ENTRY_COUNT;
  Response: enum { DBID, Comp, CompDBID };

  Phase: enum { Free, Unchecked, Queued, Requested };

  TrackerEntry: record
    line: Line;
    target: Target;
    has_dbid: boolean;
    has_comp: boolean;
    data_sent: boolean;
  end;

  Unit: record
    phase: array [Entry] of Phase;
    entry: array [Entry] of TrackerEntry;
    oldest: Entry;
    occupancy: Occupancy;
    request_credits: array [Target] of 0..REQUEST_CREDITS;
    data_credits: 0..DATA_CREDITS;
    link_up: boolean;
  end;

  -- the fabric side of one transaction ID
  Stage: enum { Idle, Accepted };

  Transaction: record
    stage: Stage;
    line: Line;
    target: Target;
    dbid_sent: boolean;
    comp_sent: boolean;
    data_received: boolean;
    owns_line: boolean;
    credit_owed: boolean;
    in_flight: array [Response] of boolean;
  end;

  MeshStop: record
    link_seen: boolean;
    dropping: boolean;
    credit_returns: array [Target] of 0..REQUEST_CREDITS;
    data_credit_returns: 0..DATA_CREDITS;
    next_ack: Entry;
    transaction: array [Entry] of Transaction;
  end;

var
  unit: array [Port] of Unit;
  stop: array [Port] of MeshStop;
  resets_left: 0..RESET_LIMIT;

-- Helpers

function age(p: Port; e: Entry): Occupancy;
begin
  return (e + ENTRY_COUNT - unit[p].oldest) % ENTRY_COUNT;
end;

function live(p: Port; e: Entry): boolean;
begin
  return unit[p].phase[e] != Free;
end;

function checked(p: Port; e: Entry): boolean;
begin
  return unit[p].phase[e] = Queued | unit[p].phase[e] = Requested;
end;

function waiting_to_send(p: Port; e: Entry): boolean;
begin
  return unit[p].phase[e] = Requested
       & unit[p].entry[e].has_dbid
       & !unit[p].entry[e].data_sent;
end;

function holding(): boolean;
begin
  return HOME_HOLDS_DBID | HOME_HOLDS_COMP | HOME_HOLDS_CREDIT;
end;

function line_owned(l: Line): boolean;
begin
  return exists q: Port do exists t: Entry do
    stop[q].transaction[t].stage = Accepted
    & stop[q].transaction[t].line = l
    & stop[q].transaction[t].owns_line
  end end;
end;

function may_send(p: Port; e: Entry; held: boolean): boolean;
begin
  return !held | stop[p].transaction[e].owns_line;
end;

function credits_at_homes(p: Port; t: Target): Occupancy;
var n: Occupancy;
begin
  n := 0;
  for e: Entry do
    alias x: stop[p].transaction[e] do
      if x.stage != Idle then
        if x.target = t & x.credit_owed then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

procedure clear_transaction(p: Port; e: Entry);
begin
  undefine stop[p].transaction[e];
  stop[p].transaction[e].stage := Idle;
  for r: Response do
    stop[p].transaction[e].in_flight[r] := false;
  end;
end;

procedure reset_unit(p: Port);
begin
  undefine unit[p];
  for e: Entry do
    unit[p].phase[e] := Free;
  end;
  unit[p].oldest := 0;
  unit[p].occupancy := 0;
  for t: Target do
    unit[p].request_credits[t] := 0;
  end;
  unit[p].data_credits := 0;
  unit[p].link_up := false;
end;

procedure reset_stop(p: Port);
begin
  undefine stop[p];
  stop[p].link_seen := false;
  stop[p].dropping := false;
  for t: Target do
    stop[p].credit_returns[t] := 0;
  end;
  stop[p].data_credit_returns := 0;
  stop[p].next_ack := 0;
  for e: Entry do
    clear_transaction(p, e);
  end;
end;

procedure allocate(p: Port; l: Line; t: Target);
var e: Entry;
begin
  e := (unit[p].oldest + unit[p].occupancy) % ENTRY_COUNT;
  assert unit[p].phase[e] = Free "allocation over a live entry";
  unit[p].phase[e] := Unchecked;
  unit[p].entry[e].line := l;
  unit[p].entry[e].target := t;
  unit[p].entry[e].has_dbid := false;
  unit[p].entry[e].has_comp := false;
  unit[p].entry[e].data_sent := false;
  unit[p].occupancy := unit[p].occupancy + 1;
end;

-- A response that the entry is not waiting for is an error here, because a
-- conforming mesh stop never sends one. The unit itself drops and counts it.
procedure take_response(p: Port; e: Entry; r: Response);
begin
  if !unit[p].link_up & RESPONSES_IGNORED_WHILE_DOWN then
    return;
  end;
  if unit[p].phase[e] != Requested then
    error "response for an entry that has no request outstanding";
  end;
  switch r
  case DBID:
    if unit[p].entry[e].has_dbid then
      error "second DBID";
    end;
    unit[p].entry[e].has_dbid := true;
  case Comp:
    if unit[p].entry[e].has_comp then
      error "second Comp";
    end;
    unit[p].entry[e].has_comp := true;
  case CompDBID:
    if unit[p].entry[e].has_dbid | unit[p].entry[e].has_comp then
      error "CompDBID after DBID or Comp";
    end;
    unit[p].entry[e].has_dbid := true;
    unit[p].entry[e].has_comp := true;
  end;
end;

-- Unit

ruleset p: Port do

  ruleset l: Line; t: Target do
    rule "accept line"
      !CROSSING_WRITES & unit[p].occupancy < ENTRY_COUNT
    ==>
    begin
      allocate(p, l, t);
    end;
  end;

  -- hazard filter, in allocation order at the check pointer
  ruleset e: Entry do
    rule "hazard check passes"
      unit[p].phase[e] = Unchecked
      & !(exists o: Entry do
            live(p, o) & age(p, o) < age(p, e) & unit[p].phase[o] = Unchecked
          end)
      & !(HAZARD_FILTER & exists o: Entry do
            checked(p, o) & unit[p].entry[o].line = unit[p].entry[e].line
          end)
    ==>
    begin
      unit[p].phase[e] := Queued;
    end;
  end;

  -- each target queue is in posted order
  ruleset e: Entry do
    rule "send request"
      unit[p].phase[e] = Queued
      & unit[p].request_credits[unit[p].entry[e].target] > 0
      & !(exists o: Entry do
            unit[p].phase[o] = Queued & age(p, o) < age(p, e)
            & unit[p].entry[o].target = unit[p].entry[e].target
          end)
    ==>
    var t: Target;
    begin
      t := unit[p].entry[e].target;
      unit[p].request_credits[t] := unit[p].request_credits[t] - 1;
      unit[p].phase[e] := Requested;

      if stop[p].transaction[e].stage != Idle then
        error "request reuses a transaction ID still in flight";
      end;
      for o: Entry do
        if o != e & stop[p].transaction[o].stage != Idle
           & stop[p].transaction[o].line = unit[p].entry[e].line then
          error "younger write to a line requested before the older was acknowledged";
        end;
      end;
      stop[p].transaction[e].stage := Accepted;
      stop[p].transaction[e].line := unit[p].entry[e].line;
      stop[p].transaction[e].target := t;
      stop[p].transaction[e].dbid_sent := false;
      stop[p].transaction[e].comp_sent := false;
      stop[p].transaction[e].data_received := false;
      stop[p].transaction[e].owns_line := false;
      stop[p].transaction[e].credit_owed := HOME_HOLDS_CREDIT;
      if !HOME_HOLDS_CREDIT then
        assert stop[p].credit_returns[t] < REQUEST_CREDITS "request credit beyond the pool";
        stop[p].credit_returns[t] := stop[p].credit_returns[t] + 1;
      end;
    end;
  end;

  -- oldest first among the entries with a DBID
  ruleset e: Entry do
    rule "send data"
      waiting_to_send(p, e)
      & unit[p].data_credits > 0
      & !(exists o: Entry do
            waiting_to_send(p, o) & age(p, o) < age(p, e)
          end)
    ==>
    begin
      unit[p].data_credits := unit[p].data_credits - 1;
      unit[p].entry[e].data_sent := true;

      -- data check at the home
      alias x: stop[p].transaction[e] do
        if x.stage != Accepted | !x.dbid_sent | x.data_received then
          error "data for a transaction that did not ask for it";
        end;
        if x.line != unit[p].entry[e].line then
          error "data of another line";
        end;
        x.data_received := true;
      end;
      assert stop[p].data_credit_returns < DATA_CREDITS "data credit beyond the pool";
      stop[p].data_credit_returns := stop[p].data_credit_returns + 1;
    end;
  end;

  -- retire pointer, one acknowledgment at a time in posted order
  rule "send acknowledgment"
    unit[p].occupancy > 0
    & unit[p].phase[unit[p].oldest] = Requested
    & unit[p].entry[unit[p].oldest].has_comp
    & unit[p].entry[unit[p].oldest].data_sent
  ==>
  var e: Entry;
  begin
    e := unit[p].oldest;
    if e != stop[p].next_ack then
      error "acknowledgment out of allocation order";
    end;
    alias x: stop[p].transaction[e] do
      if x.stage != Accepted | !x.comp_sent | !x.data_received then
        error "acknowledgment for an incomplete transaction";
      end;
    end;
    -- A home that still holds the credit gives it back with the write's
    -- own acknowledgment, or the credit is lost.
    if stop[p].transaction[e].credit_owed then
      stop[p].credit_returns[stop[p].transaction[e].target] :=
        stop[p].credit_returns[stop[p].transaction[e].target] + 1;
    end;
    clear_transaction(p, e);
    stop[p].next_ack := (e + 1) % ENTRY_COUNT;

    unit[p].phase[e] := Free;
    undefine unit[p].entry[e];
    unit[p].oldest := (e + 1) % ENTRY_COUNT;
    unit[p].occupancy := unit[p].occupancy - 1;
  end;

  -- Responses and credits

  ruleset e: Entry; r: Response do
    rule "response on one lane"
      stop[p].transaction[e].in_flight[r]
    ==>
    begin
      stop[p].transaction[e].in_flight[r] := false;
      take_response(p, e, r);
    end;
  end;

  -- Two responses in one cycle are taken lane 0 first, so a pair for two
  -- entries reaches the same state as two single deliveries. Only the pair
  -- for one entry gets a rule of its own.
  ruleset e: Entry; r0: Response; r1: Response do
    rule "DBID and Comp on both lanes"
      r0 != r1
      & stop[p].transaction[e].in_flight[r0]
      & stop[p].transaction[e].in_flight[r1]
    ==>
    begin
      stop[p].transaction[e].in_flight[r0] := false;
      stop[p].transaction[e].in_flight[r1] := false;
      take_response(p, e, r0);
      take_response(p, e, r1);
    end;
  end;

  ruleset t: Target do
    rule "request credit returns"
      stop[p].credit_returns[t] > 0
    ==>
    begin
      stop[p].credit_returns[t] := stop[p].credit_returns[t] - 1;
      if unit[p].link_up | !CREDITS_IGNORED_WHILE_DOWN then
        if unit[p].request_credits[t] = REQUEST_CREDITS then
          error "request credit beyond the grant";
        end;
        unit[p].request_credits[t] := unit[p].request_credits[t] + 1;
      end;
    end;
  end;

  rule "data credit returns"
    stop[p].data_credit_returns > 0
  ==>
  begin
    stop[p].data_credit_returns := stop[p].data_credit_returns - 1;
    if unit[p].link_up | !CREDITS_IGNORED_WHILE_DOWN then
      if unit[p].data_credits = DATA_CREDITS then
        error "data credit beyond the grant";
      end;
      unit[p].data_credits := unit[p].data_credits + 1;
    end;
  end;

  -- Homes

  ruleset e: Entry do
    -- A holding home keeps a line for one write from its request until its
    -- acknowledgment, and serves the next write to it only then.
    rule "home gives line to write"
      holding()
      & stop[p].transaction[e].stage = Accepted
      & !stop[p].transaction[e].owns_line
      & !line_owned(stop[p].transaction[e].line)
    ==>
    begin
      stop[p].transaction[e].owns_line := true;
    end;

    rule "home returns held credit"
      stop[p].transaction[e].stage = Accepted
      & stop[p].transaction[e].credit_owed
      & may_send(p, e, HOME_HOLDS_CREDIT)
    ==>
    var t: Target;
    begin
      t := stop[p].transaction[e].target;
      stop[p].transaction[e].credit_owed := false;
      assert stop[p].credit_returns[t] < REQUEST_CREDITS "request credit beyond the pool";
      stop[p].credit_returns[t] := stop[p].credit_returns[t] + 1;
    end;

    rule "home sends DBID"
      stop[p].transaction[e].stage = Accepted
      & !stop[p].transaction[e].dbid_sent
      & may_send(p, e, HOME_HOLDS_DBID)
    ==>
    begin
      stop[p].transaction[e].dbid_sent := true;
      stop[p].transaction[e].in_flight[DBID] := true;
    end;

    rule "home sends Comp"
      stop[p].transaction[e].stage = Accepted
      & !stop[p].transaction[e].comp_sent
      & may_send(p, e, HOME_HOLDS_COMP)
    ==>
    begin
      stop[p].transaction[e].comp_sent := true;
      stop[p].transaction[e].in_flight[Comp] := true;
    end;

    rule "home sends CompDBID"
      stop[p].transaction[e].stage = Accepted
      & !stop[p].transaction[e].dbid_sent
      & !stop[p].transaction[e].comp_sent
      & may_send(p, e, HOME_HOLDS_DBID | HOME_HOLDS_COMP)
    ==>
    begin
      stop[p].transaction[e].dbid_sent := true;
      stop[p].transaction[e].comp_sent := true;
      stop[p].transaction[e].in_flight[CompDBID] := true;
    end;
  end;

  -- Core reset and mesh_link_up

  rule "core reset"
    resets_left > 0
  ==>
  begin
    reset_unit(p);
    resets_left := resets_left - 1;
  end;

  rule "mesh stop sees link down"
    !unit[p].link_up & stop[p].link_seen
  ==>
  begin
    stop[p].link_seen := false;
    stop[p].dropping := true;
    for t: Target do
      stop[p].credit_returns[t] := 0;
    end;
    stop[p].data_credit_returns := 0;
    stop[p].next_ack := 0;
  end;

  ruleset e: Entry do
    rule "mesh stop drops a transaction"
      stop[p].dropping & stop[p].transaction[e].stage != Idle
    ==>
    begin
      clear_transaction(p, e);
    end;
  end;

  rule "mesh stop has dropped the port"
    stop[p].dropping
    & forall e: Entry do stop[p].transaction[e].stage = Idle end
  ==>
  begin
    stop[p].dropping := false;
  end;

  -- mesh_link_up stays low for longer than the mesh stop takes to drop
  rule "link up"
    !unit[p].link_up & !stop[p].link_seen
    & (!stop[p].dropping | !LINK_LOW_COVERS_DROP)
  ==>
  begin
    unit[p].link_up := true;
  end;

  rule "mesh stop grants credits"
    unit[p].link_up & !stop[p].link_seen
  ==>
  begin
    stop[p].link_seen := true;
    for t: Target do
      stop[p].credit_returns[t] := REQUEST_CREDITS;
    end;
    stop[p].data_credit_returns := DATA_CREDITS;
  end;

end;

-- Crossing writes start with both lines of each port accepted and the
-- link up. Port 0 holds the first line and then the second, port 1 the
-- second and then the first. Scalarset values can only be picked by a loop.
startstate
var i: 0..LINE_COUNT;
var first, second: Line;
var low, high: Target;
var n: 0..PORT_COUNT;
begin
  for p: Port do
    reset_unit(p);
    reset_stop(p);
  end;
  resets_left := RESET_LIMIT;

  if CROSSING_WRITES then
    i := 0;
    for l: Line do
      if i = 0 then first := l; else second := l; end;
      i := i + 1;
    end;
    i := 0;
    for t: Target do
      if i = 0 then low := t; else high := t; end;
      i := i + 1;
    end;
    n := 0;
    for p: Port do
      unit[p].link_up := true;
      stop[p].link_seen := true;
      for t: Target do
        unit[p].request_credits[t] := REQUEST_CREDITS;
      end;
      unit[p].data_credits := DATA_CREDITS;
      allocate(p, (n = 0) ? first : second, low);
      allocate(p, (n = 0) ? second : first, high);
      n := n + 1;
    end;
  end;
end;

-- Ownership

invariant "fabric transactions match the tracker"
  forall p: Port do forall e: Entry do
    (unit[p].link_up & stop[p].link_seen & stop[p].transaction[e].stage != Idle)
    -> (unit[p].phase[e] = Requested
        & stop[p].transaction[e].line = unit[p].entry[e].line)
  end end;

invariant "request credits are conserved"
  forall p: Port do forall t: Target do
    (unit[p].link_up & stop[p].link_seen)
    -> unit[p].request_credits[t] + stop[p].credit_returns[t]
       + credits_at_homes(p, t) = REQUEST_CREDITS
  end end;

invariant "data credits are conserved"
  forall p: Port do
    (unit[p].link_up & stop[p].link_seen)
    -> unit[p].data_credits + stop[p].data_credit_returns = DATA_CREDITS
  end;

-- Order

invariant "one write per line in flight from a port"
  forall p: Port do forall a: Entry do forall b: Entry do
    (a != b & stop[p].transaction[a].stage != Idle
     & stop[p].transaction[b].stage != Idle)
    -> stop[p].transaction[a].line != stop[p].transaction[b].line
  end end end;

-- Progress

liveness "every accepted line is acknowledged"
  forall p: Port do
    unit[p].occupancy = 0 & unit[p].link_up & stop[p].link_seen
  end;
