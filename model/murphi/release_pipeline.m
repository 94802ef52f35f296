-- Release head pipeline, cycle by cycle

const
  PLANES: 2;
  WINDOW: 2;
  SHORT: 4;
  FULL: 16;
  LAST: 4;
  GAP: 3;
  LOSSES: 1;
  BAD_PACKETS: 1;
  BROADCAST: 3;
  HOLD: 8;
  PREFETCH: 2;
  CAPACITY: 3;
  QUIET: 5;

  USE_PENDING: true;
  QUEUED_TARGETS: true;
  DRAIN_EVERY_JUMP: true;
  DRAIN_LONG_JUMP: true;
  VALID_WITH_E: true;
  PEND_OVERLAP: true;
  CHECK_LATE: true;

type
  plane_t: 0..PLANES-1;
  psn_t: 0..LAST;
  e_t: 0..LAST+1;
  stage_t: 0..BROADCAST-1;
  store_t: 0..CAPACITY-1;
  prefetch_t: 0..PREFETCH-1;

  verdict_t: enum { ADMIT, MARK, SPILL, REPORT };
  action_t: 0..4;
  fate_t: enum { UNSENT, ARRIVING, QUEUED, DONE };

  entry_t: record
    mark: boolean;
    psn: psn_t;
  end;

  slot_t: record
    valid: boolean;
    entry: entry_t;
  end;

  report_t: record
    valid: boolean;
    psn: psn_t;
  end;

  broadcast_t: record
    valid: boolean;
    e: e_t;
  end;

  plane_state_t: record
    wire: report_t;
    -- partition
    busy: boolean;
    psn: psn_t;
    verdict: verdict_t;
    desc: slot_t;
    pend: report_t;
    ahead: report_t;
    -- top input registers
    desc_in: slot_t;
    pend_in: report_t;
    ahead_in: report_t;
    -- descriptor queue
    store: array [store_t] of entry_t;
    store_count: 0..CAPACITY;
    read: slot_t;
    prefetch: array [prefetch_t] of entry_t;
    prefetch_count: 0..PREFETCH;
  end;

var
  plane: array [plane_t] of plane_state_t;
  next_psn: 0..LAST+1;
  losses_left: 0..LOSSES;
  bad_left: 0..BAD_PACKETS;
  fate: array [psn_t] of fate_t;

  e: e_t;
  e_jumped: boolean;
  head_valid: boolean;
  draining: boolean;
  drain_e: e_t;
  hold: 0..HOLD;
  quiet: 0..QUIET;
  report_held: boolean;
  report: psn_t;
  broadcast: array [stage_t] of broadcast_t;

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

function head_class(entry: entry_t): 0..2;
var
  d: 0..SHORT-1;
begin
  d := short_distance(entry.psn, e);
  if d = 0 then
    return 0;
  elsif d < WINDOW then
    return 1;
  else
    return 2;
  end;
end;

procedure check_short_psn(psn: psn_t);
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
    error "short PSN misread: descriptor more than a window behind E";
  else
    error "short PSN misread: descriptor beyond the window";
  end;
end;

procedure check_short(entry: entry_t);
begin
  check_short_psn(entry.psn);
end;

function outstanding(p: plane_t): 0..8;
var
  n: 0..8;
begin
  n := plane[p].store_count + plane[p].prefetch_count;
  if plane[p].desc.valid then n := n + 1; end;
  if plane[p].desc_in.valid then n := n + 1; end;
  if plane[p].read.valid then n := n + 1; end;
  if plane[p].busy & (plane[p].verdict = ADMIT | plane[p].verdict = MARK) then n := n + 1; end;
  return n;
end;

-- Nearest short distance among the prefetch heads and, with with_pending,
-- the desc_pend_psn inputs, or SHORT with none. A PSN in flight behind E is
-- left out.
function nearest(with_pending: boolean): 0..SHORT;
var
  best: 0..SHORT;
  d: 0..SHORT-1;
begin
  best := SHORT;
  for p: plane_t do
    if plane[p].prefetch_count > 0 then
      check_short(plane[p].prefetch[0]);
      d := short_distance(plane[p].prefetch[0].psn, e);
      if d < best then best := d; end;
    end;
    if with_pending & plane[p].pend_in.valid then
      check_short_psn(plane[p].pend_in.psn);
      d := short_distance(plane[p].pend_in.psn, e);
      if d < WINDOW & d < best then best := d; end;
    end;
  end;
  return best;
end;

-- Distance of the rule-4 target: SHORT with none, 0 to wait. With queued
-- targets only a prefetch head is a target, and a desc_pend_psn at E or
-- nearer than every prefetch head makes rule 4 wait for it.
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

-- A queue whose memory holds descriptors while its prefetch is empty hides
-- its head, so rule 4 waits for the read.
function queue_hidden(): boolean;
begin
  for p: plane_t do
    if plane[p].prefetch_count = 0 & (plane[p].store_count > 0 | plane[p].read.valid) then
      return true;
    end;
  end;
  return false;
end;

function drained(): boolean;
begin
  return hold >= HOLD & !queue_hidden();
end;

procedure release(entry: entry_t);
begin
  if !entry.mark then
    assert fate[entry.psn] = QUEUED "descriptor popped twice";
    if released_any then
      assert entry.psn > last_released "release out of PSN order";
    end;
    fate[entry.psn] := DONE;
    released_any := true;
    last_released := entry.psn;
  end;
end;

procedure drop_late(entry: entry_t);
begin
  if !entry.mark then
    assert fate[entry.psn] = QUEUED "descriptor popped twice";
    fate[entry.psn] := DONE;
  end;
end;

procedure take_report(psn: psn_t; base: e_t);
var
  d: 0..FULL-1;
begin
  d := full_distance(psn, base);
  if d > 0 & d < FULL / 2 then
    if !report_held then
      report_held := true;
      report := psn;
    elsif d < full_distance(report, base) then
      report := psn;
    end;
  end;
end;

startstate
begin
  for p: plane_t do
    plane[p].wire.valid := false;
    undefine plane[p].wire.psn;
    plane[p].busy := false;
    undefine plane[p].psn;
    undefine plane[p].verdict;
    plane[p].desc.valid := false;
    undefine plane[p].desc.entry;
    plane[p].pend.valid := false;
    undefine plane[p].pend.psn;
    plane[p].ahead.valid := false;
    undefine plane[p].ahead.psn;
    plane[p].desc_in.valid := false;
    undefine plane[p].desc_in.entry;
    plane[p].pend_in.valid := false;
    undefine plane[p].pend_in.psn;
    plane[p].ahead_in.valid := false;
    undefine plane[p].ahead_in.psn;
    undefine plane[p].store;
    plane[p].store_count := 0;
    plane[p].read.valid := false;
    undefine plane[p].read.entry;
    undefine plane[p].prefetch;
    plane[p].prefetch_count := 0;
  end;
  next_psn := 0;
  losses_left := LOSSES;
  bad_left := BAD_PACKETS;
  for n: psn_t do fate[n] := UNSENT; end;
  e := 0;
  e_jumped := false;
  head_valid := true;
  draining := false;
  undefine drain_e;
  hold := 0;
  quiet := QUIET;
  report_held := false;
  undefine report;
  for s: stage_t do
    broadcast[s].valid := true;
    broadcast[s].e := 0;
  end;
  released_any := false;
  undefine last_released;
end;

-- Sender sprays the next PSN onto a plane, which holds it for any time

ruleset p: plane_t do
  rule "send"
    next_psn <= LAST & !plane[p].wire.valid
  ==>
  begin
    plane[p].wire.valid := true;
    plane[p].wire.psn := next_psn;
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
    if n >= next_psn & n < next_psn + GAP then fate[n] := DONE; end;
  end;
  next_psn := next_psn + GAP;
  losses_left := losses_left - 1;
end;

-- One core cycle. Each plane idles, starts the packet on its wire (with or
-- without reservation room) or ends its packet, good (3) or failing its
-- checks (4).

ruleset a0: action_t; a1: action_t; timeout: boolean do
  rule "cycle"
    (a0 = 0 | (a0 = 3 & plane[0].busy) | (a0 = 4 & plane[0].busy & bad_left > 0)
     | (a0 < 3 & !plane[0].busy & plane[0].wire.valid))
    & (a1 = 0 | (a1 = 3 & plane[1].busy) | (a1 = 4 & plane[1].busy & bad_left > 0 & a0 != 4)
       | (a1 < 3 & !plane[1].busy & plane[1].wire.valid))
  ==>
  var
    action: array [plane_t] of action_t;
    pop: array [plane_t] of boolean;
    old_e: e_t;
    old_valid: boolean;
    fit: boolean;
    all_ahead: boolean;
    new_e: e_t;
    jumped: boolean;
    start_drain: boolean;
    acted: boolean;
    best: 0..SHORT;
    seen: broadcast_t;
    d: 0..FULL-1;
    landing: slot_t;
    write: boolean;
    psn: psn_t;
    room: boolean;
  begin
    action[0] := a0;
    action[1] := a1;
    old_e := e;
    old_valid := head_valid;
    new_e := e;
    jumped := false;
    start_drain := false;
    acted := false;
    for p: plane_t do pop[p] := false; end;

    -- Head: take reports from the input registers
    for p: plane_t do
      if plane[p].ahead_in.valid then
        take_report(plane[p].ahead_in.psn, e);
      end;
    end;

    -- Head: rules 1 and 2 on the prefetch heads, lowest plane first
    fit := false;
    for p: plane_t do
      if !fit & plane[p].prefetch_count > 0 then
        if head_class(plane[p].prefetch[0]) = 2 then
          check_short(plane[p].prefetch[0]);
          drop_late(plane[p].prefetch[0]);
          pop[p] := true;
          fit := true;
        end;
      end;
    end;
    for p: plane_t do
      if !fit & plane[p].prefetch_count > 0 then
        if head_class(plane[p].prefetch[0]) = 0 then
          check_short(plane[p].prefetch[0]);
          release(plane[p].prefetch[0]);
          pop[p] := true;
          new_e := e + 1;
          fit := true;
        end;
      end;
    end;

    -- Head: rule 3
    if !fit then
      all_ahead := true;
      for p: plane_t do
        if plane[p].prefetch_count = 0 then all_ahead := false; end;
      end;
      if all_ahead then
        new_e := e + nearest(false);
        fit := true;
      end;
    end;

    -- Head: drain in progress
    if !fit & draining & drained() then
      if e = drain_e then
        best := timeout_target();
        if best < SHORT then
          new_e := e + best;
          jumped := best > 0;
        elsif report_held then
          new_e := report;
        end;
      end;
      draining := false;
      fit := true;
      acted := true;
    end;

    -- Head: rule 4, which waits while a pending PSN equals E
    if !fit & !draining & timeout & quiet = QUIET & !queue_hidden() then
      best := timeout_target();
      if best < SHORT & best > 0 & !DRAIN_EVERY_JUMP then
        new_e := e + best;
        jumped := true;
        acted := true;
      elsif (best < SHORT & best > 0) | (best = SHORT & report_held & DRAIN_LONG_JUMP) then
        start_drain := true;
        acted := true;
      elsif best = SHORT & report_held then
        new_e := report;
        acted := true;
      end;
    end;

    -- Queue: pop, land the memory read, bypass or write, issue the next read
    for p: plane_t do
      if pop[p] then
        for i: prefetch_t do
          if i + 1 < plane[p].prefetch_count then
            plane[p].prefetch[i] := plane[p].prefetch[i + 1];
          else
            undefine plane[p].prefetch[i];
          end;
        end;
        plane[p].prefetch_count := plane[p].prefetch_count - 1;
      end;

      landing := plane[p].read;
      if landing.valid then
        assert plane[p].prefetch_count < PREFETCH "prefetch overflow";
        plane[p].prefetch[plane[p].prefetch_count] := landing.entry;
        plane[p].prefetch_count := plane[p].prefetch_count + 1;
      end;
      plane[p].read.valid := false;
      undefine plane[p].read.entry;

      write := false;
      if plane[p].desc_in.valid then
        if plane[p].store_count = 0 & plane[p].prefetch_count < PREFETCH then
          plane[p].prefetch[plane[p].prefetch_count] := plane[p].desc_in.entry;
          plane[p].prefetch_count := plane[p].prefetch_count + 1;
        else
          assert plane[p].store_count < CAPACITY "descriptor queue overflow";
          plane[p].store[plane[p].store_count] := plane[p].desc_in.entry;
          plane[p].store_count := plane[p].store_count + 1;
          write := true;
        end;
      end;

      -- The queue memory has one port, so a write holds off the read.
      if !write & plane[p].store_count > 0 & plane[p].prefetch_count < PREFETCH then
        plane[p].read.valid := true;
        plane[p].read.entry := plane[p].store[0];
        for i: store_t do
          if i + 1 < plane[p].store_count then
            plane[p].store[i] := plane[p].store[i + 1];
          else
            undefine plane[p].store[i];
          end;
        end;
        plane[p].store_count := plane[p].store_count - 1;
      end;
    end;

    -- Top input registers
    for p: plane_t do
      plane[p].desc_in := plane[p].desc;
      plane[p].pend_in := plane[p].pend;
      plane[p].ahead_in := plane[p].ahead;
    end;

    -- Partitions: admission at the first cell on the broadcast copy of E
    seen := broadcast[BROADCAST - 1];
    if !VALID_WITH_E then
      seen.valid := broadcast[BROADCAST - 2].valid;
    end;
    for p: plane_t do
      plane[p].desc.valid := false;
      undefine plane[p].desc.entry;
      plane[p].ahead.valid := false;
      undefine plane[p].ahead.psn;
      if action[p] = 1 | action[p] = 2 then
        room := outstanding(p) < CAPACITY;
        psn := plane[p].wire.psn;
        plane[p].wire.valid := false;
        undefine plane[p].wire.psn;
        fate[psn] := ARRIVING;
        plane[p].busy := true;
        plane[p].psn := psn;
        if !seen.valid then
          plane[p].verdict := REPORT;
        else
          d := full_distance(psn, seen.e);
          if d >= FULL / 2 then
            plane[p].verdict := SPILL;
          elsif d >= WINDOW then
            plane[p].verdict := REPORT;
          elsif !room then
            plane[p].verdict := SPILL;
          elsif action[p] = 1 then
            plane[p].verdict := ADMIT;
          else
            plane[p].verdict := MARK;
          end;
        end;
      elsif action[p] = 4 then
        psn := plane[p].psn;
        assert !(e_jumped & e = psn) "E jumped to a packet that then failed its checks";
        bad_left := bad_left - 1;
        fate[psn] := DONE;
        plane[p].busy := false;
        undefine plane[p].psn;
        undefine plane[p].verdict;
      elsif action[p] = 3 then
        psn := plane[p].psn;
        switch plane[p].verdict
        case ADMIT, MARK:
          plane[p].desc.valid := true;
          plane[p].desc.entry.mark := plane[p].verdict = MARK;
          plane[p].desc.entry.psn := psn;
          if plane[p].verdict = ADMIT then
            fate[psn] := QUEUED;
          else
            fate[psn] := DONE;
          end;
        case REPORT:
          plane[p].ahead.valid := true;
          plane[p].ahead.psn := psn;
          fate[psn] := DONE;
        case SPILL:
          fate[psn] := DONE;
        end;
        plane[p].busy := false;
        undefine plane[p].psn;
        undefine plane[p].verdict;
      end;
      -- desc_pend stays high while the descriptor is in desc_*, as the
      -- partition's pending queue still counts it there
      if PEND_OVERLAP & plane[p].desc.valid then
        plane[p].pend.valid := true;
        plane[p].pend.psn := plane[p].desc.entry.psn;
      elsif plane[p].busy & (plane[p].verdict = ADMIT | plane[p].verdict = MARK) then
        plane[p].pend.valid := true;
        plane[p].pend.psn := plane[p].psn;
      else
        plane[p].pend.valid := false;
        undefine plane[p].pend.psn;
      end;
    end;

    -- Broadcast stages
    for i: 1..BROADCAST-1 do
      broadcast[BROADCAST - i] := broadcast[BROADCAST - i - 1];
    end;
    broadcast[0].valid := old_valid;
    broadcast[0].e := old_e;

    -- Head registers
    if new_e != e then
      report_held := false;
      undefine report;
    end;
    if new_e != e | acted then
      quiet := 0;
    elsif quiet < QUIET then
      quiet := quiet + 1;
    end;
    if new_e != e then
      e_jumped := jumped;
    end;
    e := new_e;
    if start_drain then
      draining := true;
      drain_e := e;
      hold := 0;
    end;
    if draining then
      head_valid := false;
      if !old_valid & hold < HOLD then hold := hold + 1; end;
    else
      head_valid := true;
      undefine drain_e;
      hold := 0;
    end;
  end;
end;

-- Properties

invariant "admitted descriptors are never behind E"
  CHECK_LATE -> forall p: plane_t do
    forall i: prefetch_t do
      i < plane[p].prefetch_count -> (plane[p].prefetch[i].mark | plane[p].prefetch[i].psn >= e)
    end
  end;

invariant "prefetch holds the oldest descriptors in order"
  forall p: plane_t do
    (plane[p].prefetch_count = 2 -> plane[p].prefetch[0].psn < plane[p].prefetch[1].psn)
    & (plane[p].prefetch_count > 0 & plane[p].read.valid -> plane[p].prefetch[plane[p].prefetch_count - 1].psn < plane[p].read.entry.psn)
    & (plane[p].prefetch_count > 0 & plane[p].store_count > 0 -> plane[p].prefetch[plane[p].prefetch_count - 1].psn < plane[p].store[0].psn)
  end;

liveness "every packet leaves and every queue empties"
  (forall n: psn_t do fate[n] = DONE end)
  & (forall p: plane_t do outstanding(p) = 0 end);
