-- Release head ordering rules

const
  PLANES: 2;
  WINDOW: 2;
  SHORT: 4;
  FULL: 16;
  LAST: 6;
  WIRE_DEPTH: 1;
  SLOTS: 2;
  LOSSES: 2;
  GAP: 3;
  BAD_PACKETS: 1;

  TIMEOUT_JUMP: true;
  DRAIN_LONG_JUMP: true;
  DRAIN_WRITE: true;
  DRAIN_QUEUED_JUMP: true;
  REPORTS_AHEAD_ONLY: true;
  CONFIG_WRITE: true;
  START_SET: false;
  CHECK_BEHIND: true;

type
  plane_t: 0..PLANES-1;
  psn_t: 0..LAST;
  e_t: 0..LAST+1;
  count_t: 0..SLOTS;
  wire_index_t: 0..WIRE_DEPTH-1;
  slot_t: 0..SLOTS-1;

  verdict_t: enum { ADMIT, MARK, SPILL, REPORT };
  fate_t: enum { UNSENT, WIRE, ARRIVING, QUEUED, DONE };
  drain_t: enum { OPEN, CLOSING };

  entry_t: record
    mark: boolean;
    psn: psn_t;
  end;

  partition_t: record
    busy: boolean;
    psn: psn_t;
    verdict: verdict_t;
    seen_valid: boolean;
  end;

var
  next_psn: 0..LAST+1;
  losses_left: 0..LOSSES;
  bad_left: 0..BAD_PACKETS;
  fate: array [psn_t] of fate_t;

  wire: array [plane_t] of array [wire_index_t] of psn_t;
  wire_count: array [plane_t] of 0..WIRE_DEPTH;

  part: array [plane_t] of partition_t;

  -- descriptor path and queue, in arrival order
  path: array [plane_t] of array [slot_t] of entry_t;
  path_count: array [plane_t] of count_t;
  queue: array [plane_t] of array [slot_t] of entry_t;
  queue_count: array [plane_t] of count_t;

  e_set: boolean;
  e: e_t;
  e_before: e_t;
  drain: drain_t;
  drain_write: boolean;
  drain_e: e_t;
  write_value: psn_t;
  config_done: boolean;
  report_held: boolean;
  report: psn_t;
  released_any: boolean;
  last_released: psn_t;

-- Distances

function full_distance(psn: psn_t; base: e_t): 0..FULL-1;
begin
  return (psn + FULL - base) % FULL;
end;

function short_distance(psn: psn_t; base: e_t): 0..SHORT-1;
begin
  return ((psn % SHORT) + SHORT - (base % SHORT)) % SHORT;
end;

function head_valid(): boolean;
begin
  return e_set & drain = OPEN;
end;

-- Check the short compare against the full PSN

procedure check_short(entry: entry_t);
var
  truth: -FULL..FULL;
  d: 0..SHORT-1;
begin
  truth := entry.psn - e;
  d := short_distance(entry.psn, e);
  if truth = 0 then
    assert d = 0 "short PSN misread: equal read as other";
  elsif truth > 0 & truth < WINDOW then
    assert d > 0 & d < WINDOW "short PSN misread: ahead read as other";
  elsif truth < 0 & truth >= -WINDOW then
    assert d >= WINDOW "short PSN misread: behind read as other";
  elsif truth < 0 then
    error "short PSN misread: descriptor more than a window behind E";
  else
    error "short PSN misread: descriptor beyond the window";
  end;
end;

procedure set_e(value: e_t);
begin
  if drain = OPEN & !isundefined(e) then
    e_before := e;
  else
    undefine e_before;
  end;
  e := value;
  report_held := false;
  undefine report;
end;

procedure pop(p: plane_t);
begin
  for i: slot_t do
    if i + 1 < queue_count[p] then
      queue[p][i] := queue[p][i + 1];
    else
      undefine queue[p][i];
    end;
  end;
  queue_count[p] := queue_count[p] - 1;
end;

procedure release(psn: psn_t);
begin
  assert fate[psn] = QUEUED "packet released twice";
  if released_any then
    assert psn > last_released "release out of PSN order";
  end;
  fate[psn] := DONE;
  released_any := true;
  last_released := psn;
end;

procedure pop_late(p: plane_t);
var
  entry: entry_t;
begin
  entry := queue[p][0];
  if !entry.mark then
    assert fate[entry.psn] = QUEUED "late descriptor popped twice";
    fate[entry.psn] := DONE;
  end;
  pop(p);
end;

-- Rule predicates on the queue heads

function head_class(p: plane_t): 0..2;
var
  d: 0..SHORT-1;
begin
  d := short_distance(queue[p][0].psn, e);
  if d = 0 then
    return 0;
  elsif d < WINDOW then
    return 1;
  else
    return 2;
  end;
end;

function behind_plane(): 0..PLANES;
begin
  for p: plane_t do
    if queue_count[p] > 0 then
      if head_class(p) = 2 then
        return p;
      end;
    end;
  end;
  return PLANES;
end;

function equal_plane(): 0..PLANES;
begin
  for p: plane_t do
    if queue_count[p] > 0 then
      if head_class(p) = 0 then
        return p;
      end;
    end;
  end;
  return PLANES;
end;

function every_plane_has_head(): boolean;
begin
  for p: plane_t do
    if queue_count[p] = 0 then
      return false;
    end;
  end;
  return true;
end;

function any_queued(): boolean;
begin
  for p: plane_t do
    if queue_count[p] > 0 then
      return true;
    end;
  end;
  return false;
end;

-- Nearest queue head, as the head computes it from the short PSN
function nearest_queued(): e_t;
var
  best: 0..SHORT;
  d: 0..SHORT-1;
begin
  best := SHORT;
  for p: plane_t do
    if queue_count[p] > 0 then
      d := short_distance(queue[p][0].psn, e);
      if d < best then
        best := d;
      end;
    end;
  end;
  return e + best;
end;

function rules_fit(): boolean;
begin
  return e_set & (behind_plane() < PLANES | equal_plane() < PLANES | every_plane_has_head());
end;

function drained(): boolean;
begin
  for p: plane_t do
    if part[p].seen_valid | path_count[p] > 0 then
      return false;
    end;
    if part[p].busy & (part[p].verdict = ADMIT | part[p].verdict = MARK) then
      return false;
    end;
  end;
  return true;
end;

procedure jump_queued();
var
  target: e_t;
  found: boolean;
begin
  target := nearest_queued();
  found := false;
  for p: plane_t do
    if queue_count[p] > 0 then
      if queue[p][0].psn = target then
        found := true;
      end;
    end;
  end;
  assert found "jump target is not a queued PSN";
  set_e(target);
end;

-- Head takes an ahead report

procedure take_report(psn: psn_t);
var
  d: 0..FULL-1;
begin
  if !e_set then
    e_set := true;
    set_e(psn);
  else
    d := full_distance(psn, e);
    if !REPORTS_AHEAD_ONLY | (d > 0 & d < FULL / 2) then
      if !report_held then
        report_held := true;
        report := psn;
      elsif d < full_distance(report, e) then
        report := psn;
      end;
    end;
  end;
end;

startstate
begin
  next_psn := 0;
  losses_left := LOSSES;
  bad_left := BAD_PACKETS;
  for n: psn_t do
    fate[n] := UNSENT;
  end;
  for p: plane_t do
    undefine wire[p];
    wire_count[p] := 0;
    part[p].busy := false;
    undefine part[p].psn;
    undefine part[p].verdict;
    part[p].seen_valid := START_SET;
    undefine path[p];
    path_count[p] := 0;
    undefine queue[p];
    queue_count[p] := 0;
  end;
  e_set := START_SET;
  if START_SET then
    e := 0;
  else
    undefine e;
  end;
  undefine e_before;
  drain := OPEN;
  drain_write := false;
  undefine write_value;
  undefine drain_e;
  config_done := !CONFIG_WRITE;
  report_held := false;
  undefine report;
  released_any := false;
  undefine last_released;
end;

-- Sender sprays the next PSN onto a plane

ruleset p: plane_t do
  rule "send"
    next_psn <= LAST & wire_count[p] < WIRE_DEPTH
  ==>
  begin
    wire[p][wire_count[p]] := next_psn;
    wire_count[p] := wire_count[p] + 1;
    fate[next_psn] := WIRE;
    next_psn := next_psn + 1;
  end;
end;

rule "lose one packet"
  next_psn <= LAST & losses_left > 0
==>
begin
  fate[next_psn] := DONE;
  next_psn := next_psn + 1;
  losses_left := losses_left - 1;
end;

rule "lose a burst"
  next_psn + GAP <= LAST + 1 & losses_left > 0
==>
begin
  for n: psn_t do
    if n >= next_psn & n < next_psn + GAP then
      fate[n] := DONE;
    end;
  end;
  next_psn := next_psn + GAP;
  losses_left := losses_left - 1;
end;

-- Partition sees head_valid change with any delay

ruleset p: plane_t do
  rule "broadcast head_valid"
    part[p].seen_valid != head_valid()
  ==>
  begin
    part[p].seen_valid := head_valid();
  end;
end;

-- Partition admits at the first cell

-- A stale copy of E lags by one change of E.

ruleset p: plane_t; room: boolean; stale: boolean do
  rule "first cell"
    !part[p].busy & wire_count[p] > 0 & (!stale | !isundefined(e_before))
  ==>
  var
    psn: psn_t;
    d: 0..FULL-1;
    seen_e: e_t;
  begin
    psn := wire[p][0];
    for i: wire_index_t do
      if i + 1 < wire_count[p] then
        wire[p][i] := wire[p][i + 1];
      else
        undefine wire[p][i];
      end;
    end;
    wire_count[p] := wire_count[p] - 1;
    fate[psn] := ARRIVING;

    part[p].busy := true;
    part[p].psn := psn;
    if !part[p].seen_valid then
      part[p].verdict := REPORT;
    else
      if stale then
        seen_e := e_before;
      else
        seen_e := e;
      end;
      d := full_distance(psn, seen_e);
      if d >= FULL / 2 then
        part[p].verdict := SPILL;
      elsif d >= WINDOW then
        part[p].verdict := REPORT;
      elsif queue_count[p] + path_count[p] >= SLOTS then
        part[p].verdict := SPILL;
      elsif room then
        part[p].verdict := ADMIT;
      else
        part[p].verdict := MARK;
      end;
    end;
  end;
end;

-- Partition ends the packet and writes its descriptor, mark or report

ruleset p: plane_t; good: boolean do
  rule "last cell"
    part[p].busy & (good | bad_left > 0)
  ==>
  var
    psn: psn_t;
  begin
    psn := part[p].psn;
    if !good then
      bad_left := bad_left - 1;
      fate[psn] := DONE;
    else
      switch part[p].verdict
      case ADMIT, MARK:
        assert path_count[p] + queue_count[p] < SLOTS "descriptor written without a free slot";
        path[p][path_count[p]].mark := part[p].verdict = MARK;
        path[p][path_count[p]].psn := psn;
        path_count[p] := path_count[p] + 1;
        if part[p].verdict = ADMIT then
          fate[psn] := QUEUED;
        else
          fate[psn] := DONE;
        end;
      case REPORT:
        take_report(psn);
        fate[psn] := DONE;
      case SPILL:
        fate[psn] := DONE;
      end;
    end;
    part[p].busy := false;
    undefine part[p].psn;
    undefine part[p].verdict;
  end;
end;

-- Descriptor reaches its queue

ruleset p: plane_t do
  rule "enqueue"
    path_count[p] > 0
  ==>
  begin
    assert e_set "descriptor with E unset";
    assert queue_count[p] < SLOTS "descriptor queue overflow";
    queue[p][queue_count[p]] := path[p][0];
    queue_count[p] := queue_count[p] + 1;
    for i: slot_t do
      if i + 1 < path_count[p] then
        path[p][i] := path[p][i + 1];
      else
        undefine path[p][i];
      end;
    end;
    path_count[p] := path_count[p] - 1;
  end;
end;

-- Rule 1: a head behind E is late

rule "rule 1 late"
  e_set & behind_plane() < PLANES
==>
var
  p: plane_t;
begin
  p := behind_plane();
  check_short(queue[p][0]);
  pop_late(p);
end;

-- Rule 2: a head equal to E is released or passed

rule "rule 2 release"
  e_set & behind_plane() = PLANES & equal_plane() < PLANES
==>
var
  p: plane_t;
  entry: entry_t;
begin
  p := equal_plane();
  entry := queue[p][0];
  check_short(entry);
  if !entry.mark then
    release(entry.psn);
  end;
  pop(p);
  set_e(e + 1);
end;

-- Rule 3: every plane holds a head ahead of E

rule "rule 3 jump"
  e_set & behind_plane() = PLANES & equal_plane() = PLANES & every_plane_has_head()
==>
begin
  for p: plane_t do
    check_short(queue[p][0]);
  end;
  jump_queued();
end;

-- Rule 4: E has waited for the timeout

rule "rule 4 timeout"
  TIMEOUT_JUMP & e_set & drain = OPEN & !rules_fit() & (any_queued() | report_held)
==>
begin
  for p: plane_t do
    if queue_count[p] > 0 then
      check_short(queue[p][0]);
    end;
  end;
  if any_queued() & !DRAIN_QUEUED_JUMP then
    jump_queued();
  elsif !any_queued() & !DRAIN_LONG_JUMP then
    set_e(report);
  else
    drain := CLOSING;
    drain_write := false;
    drain_e := e;
  end;
end;

-- Configuration write of E

ruleset value: psn_t do
  rule "configuration write"
    e_set & drain = OPEN & !config_done
  ==>
  begin
    config_done := true;
    if DRAIN_WRITE then
      drain := CLOSING;
      drain_write := true;
      write_value := value;
    else
      for p: plane_t do
        while queue_count[p] > 0 do
          pop_late(p);
        end;
      end;
      set_e(value);
      released_any := false;
      undefine last_released;
    end;
  end;
end;

-- Drain ends once no admitted packet is without its descriptor

rule "drain done"
  drain = CLOSING & drained() & !(rules_fit() & !drain_write)
==>
begin
  if drain_write then
    for p: plane_t do
      while queue_count[p] > 0 do
        pop_late(p);
      end;
    end;
    set_e(write_value);
    undefine write_value;
    drain_write := false;
    released_any := false;
    undefine last_released;
  elsif e != drain_e then
    -- E moved during the drain, so the timeout no longer holds
  elsif any_queued() then
    for p: plane_t do
      if queue_count[p] > 0 then
        check_short(queue[p][0]);
      end;
    end;
    jump_queued();
  elsif report_held then
    set_e(report);
  end;
  undefine drain_e;
  drain := OPEN;
end;

-- Properties

invariant "admitted descriptors are never behind E"
  CHECK_BEHIND & e_set -> forall p: plane_t do
    forall i: slot_t do
      i < queue_count[p] -> (queue[p][i].mark | queue[p][i].psn >= e | drain_write)
    end
  end;

liveness "every packet leaves and every queue empties"
  (forall n: psn_t do fate[n] = DONE end)
  & (forall p: plane_t do queue_count[p] = 0 & path_count[p] = 0 end);
