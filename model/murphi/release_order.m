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
  USE_PENDING: true;
  QUEUED_TARGETS: true;
  DRAIN_EVERY_JUMP: true;
  PATH_VISIBLE: true;
  DRAIN_LONG_JUMP: true;
  DRAIN_WRITE: true;
  REPORTS_AHEAD_ONLY: true;
  CONFIG_WRITE: true;
  START_SET: false;
  CHECK_LATE: true;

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

  -- What the head knows of a packet in flight. PASSED means that E jumped
  -- past the packet before the head could see it.
  view_t: enum { UNSEEN, SEEN, PASSED };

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
  view: array [psn_t] of view_t;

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
  e_jumped: boolean;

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

procedure check_short(psn: psn_t);
var
  truth: -FULL..FULL;
  d: 0..SHORT-1;
begin
  truth := psn - e;
  d := short_distance(psn, e);
  if truth = 0 then
    assert d = 0 "short PSN misread: equal read as other";
  elsif truth > 0 & truth < WINDOW then
    assert d > 0 & d < WINDOW "short PSN misread: ahead read as other";
  elsif truth < 0 & truth >= -WINDOW then
    assert d >= WINDOW "short PSN misread: behind read as other";
  elsif truth < 0 then
    error "short PSN misread: PSN more than a window behind E";
  else
    error "short PSN misread: PSN beyond the window";
  end;
end;

-- Packets in flight between admission and the queue

function pending(p: plane_t): boolean;
begin
  return part[p].busy & (part[p].verdict = ADMIT | part[p].verdict = MARK);
end;

function in_flight(n: psn_t): boolean;
begin
  for p: plane_t do
    if pending(p) & part[p].psn = n then
      return true;
    end;
    for i: slot_t do
      if i < path_count[p] then
        if path[p][i].psn = n then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function all_seen(): boolean;
begin
  for n: psn_t do
    if view[n] = UNSEEN & in_flight(n) then
      return false;
    end;
  end;
  return true;
end;

-- Move E, and record every packet that the jump passes

procedure set_e(value: e_t);
begin
  if CHECK_LATE & e_set & !isundefined(e) then
    for n: psn_t do
      if n >= e & n < value & fate[n] != DONE then
        if view[n] = SEEN & (fate[n] = QUEUED | fate[n] = ARRIVING) then
          for p: plane_t do
            if part[p].busy & part[p].psn = n then
              assert part[p].verdict != ADMIT "E passed an admitted packet that the head had seen";
            end;
          end;
          assert fate[n] != QUEUED "E passed an admitted packet that the head had seen";
        elsif view[n] = UNSEEN then
          view[n] := PASSED;
        end;
      end;
    end;
  end;
  if drain = OPEN & !isundefined(e) then
    e_before := e;
  else
    undefine e_before;
  end;
  e := value;
  e_jumped := false;
  report_held := false;
  undefine report;
end;

procedure pop(p: plane_t);
begin
  view[queue[p][0].psn] := UNSEEN;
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

function rules_fit(): boolean;
begin
  return e_set & (behind_plane() < PLANES | equal_plane() < PLANES | every_plane_has_head());
end;

-- Nearest short distance among the queue heads and the packets in flight
-- that the head has seen, or SHORT with none. A PSN in flight behind E is
-- left out, because its packet is already late.
function nearest(with_pending: boolean): 0..SHORT;
var
  best: 0..SHORT;
  d: 0..SHORT-1;
begin
  best := SHORT;
  for p: plane_t do
    if queue_count[p] > 0 then
      check_short(queue[p][0].psn);
      d := short_distance(queue[p][0].psn, e);
      if d < best then
        best := d;
      end;
    end;
    if with_pending & pending(p) then
      if view[part[p].psn] != UNSEEN then
        check_short(part[p].psn);
        d := short_distance(part[p].psn, e);
        if d < WINDOW & d < best then
          best := d;
        end;
      end;
    end;
    if with_pending & PATH_VISIBLE then
      for i: slot_t do
        if i < path_count[p] then
          if view[path[p][i].psn] != UNSEEN then
            check_short(path[p][i].psn);
            d := short_distance(path[p][i].psn, e);
            if d < WINDOW & d < best then
              best := d;
            end;
          end;
        end;
      end;
    end;
  end;
  return best;
end;

-- Distance of the rule-4 target: SHORT with none, 0 to wait. With queued
-- targets only a queue head is a target, and a packet in flight at E or
-- nearer than every queue head makes rule 4 wait for it.
function timeout_target(): 0..SHORT;
var
  all: 0..SHORT;
  queued: 0..SHORT;
begin
  all := nearest(USE_PENDING);
  if !QUEUED_TARGETS then
    return all;
  end;
  queued := nearest(false);
  if all < queued then
    return 0;
  end;
  return queued;
end;

function drained(): boolean;
begin
  for p: plane_t do
    if part[p].seen_valid | path_count[p] > 0 | pending(p) then
      return false;
    end;
  end;
  return true;
end;

function partitions_closed(): boolean;
begin
  for p: plane_t do
    if part[p].seen_valid then
      return false;
    end;
  end;
  return true;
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
    view[n] := UNSEEN;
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
  e_jumped := false;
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

-- Head sees desc_pend_psn of a packet in flight. With a drain before every
-- jump the head always waits for it, so it counts as seen from the start.

ruleset p: plane_t do
  rule "report desc_pend"
    pending(p) & view[part[p].psn] = UNSEEN
  ==>
  begin
    view[part[p].psn] := SEEN;
  end;
end;

-- Partitions catch up with E and every desc_pend reaches the head. The
-- timeout is at least 64 cycles and both lags are a few, so this always
-- comes before rule 4, which waits for e_before to be undefined.

rule "catch up"
  !isundefined(e_before)
==>
begin
  for p: plane_t do
    if pending(p) & view[part[p].psn] = UNSEEN then
      view[part[p].psn] := SEEN;
    end;
  end;
  undefine e_before;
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
      if DRAIN_EVERY_JUMP & pending(p) & view[psn] = UNSEEN then
        view[psn] := SEEN;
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
      assert !(e_jumped & e = psn) "E jumped to a packet that then failed its checks";
      bad_left := bad_left - 1;
      fate[psn] := DONE;
      view[psn] := UNSEEN;
    else
      switch part[p].verdict
      case ADMIT, MARK:
        assert path_count[p] + queue_count[p] < SLOTS "descriptor written without a free slot";
        if view[psn] = UNSEEN then
          view[psn] := SEEN;
        end;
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
        view[psn] := UNSEEN;
      case SPILL:
        fate[psn] := DONE;
        view[psn] := UNSEEN;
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
    if view[path[p][0].psn] = UNSEEN then
      view[path[p][0].psn] := SEEN;
    end;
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
  check_short(queue[p][0].psn);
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
  check_short(entry.psn);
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
  set_e(e + nearest(false));
end;

-- Rule 4: E has waited for the timeout. A target distance of 0 is a
-- packet still arriving that E goes on waiting for.

rule "rule 4 timeout"
  TIMEOUT_JUMP & e_set & drain = OPEN & isundefined(e_before) & !rules_fit()
  & ((timeout_target() > 0 & timeout_target() < SHORT) | (timeout_target() = SHORT & report_held))
==>
var
  d: 0..SHORT;
begin
  d := timeout_target();
  if d < SHORT & !DRAIN_EVERY_JUMP then
    set_e(e + d);
    e_jumped := true;
  elsif d < SHORT | DRAIN_LONG_JUMP then
    drain := CLOSING;
    drain_write := false;
    drain_e := e;
  else
    set_e(report);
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
      e_set := false;
      set_e(value);
      e_set := true;
      released_any := false;
      undefine last_released;
    end;
  end;
end;

-- Drain of a jump: once every partition has closed admission and every
-- packet admitted before has reached the head, choose again

rule "jump after drain"
  drain = CLOSING & !drain_write & partitions_closed() & all_seen() & !rules_fit()
==>
var
  d: 0..SHORT;
begin
  if e = drain_e then
    d := timeout_target();
    if d < SHORT then
      if d > 0 then
        set_e(e + d);
        e_jumped := true;
      end;
    elsif report_held then
      set_e(report);
    end;
  end;
  undefine drain_e;
  drain := OPEN;
end;

-- Write of E: once no admitted packet is without its descriptor

rule "write done"
  drain = CLOSING & drain_write & drained()
==>
begin
  for p: plane_t do
    while queue_count[p] > 0 do
      pop_late(p);
    end;
  end;
  e_set := false;
  set_e(write_value);
  e_set := true;
  undefine write_value;

  -- Forget the packets that E passed, because E may have moved back
  for n: psn_t do
    if view[n] = PASSED then
      view[n] := UNSEEN;
    end;
  end;
  drain_write := false;
  released_any := false;
  undefine last_released;
  undefine drain_e;
  drain := OPEN;
end;

-- Properties

invariant "admitted descriptors are behind E only if E passed them unseen"
  CHECK_LATE & e_set -> forall p: plane_t do
    forall i: slot_t do
      i < queue_count[p] -> (queue[p][i].mark | queue[p][i].psn >= e | view[queue[p][i].psn] = PASSED)
    end
  end;

liveness "every packet leaves and every queue empties"
  (forall n: psn_t do fate[n] = DONE end)
  & (forall p: plane_t do queue_count[p] = 0 & path_count[p] = 0 end);
