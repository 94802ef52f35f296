#!/usr/bin/env python3
# Amur-RLB trace check against the reference model

import argparse
import itertools
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rlb_model as model  # noqa: E402

CELL_BYTES = model.CELL_BYTES

# At a stall cut the design holds at most 4 late cells that the port has not taken: the buffer source's 2 places,
# which also count its reads in flight through the bank and the crossbar lane register, the skid register and the
# spill output register.
STALL_CUT_CELLS = 4
MAX_FLIPS = 4

RACES = {
    "first": "first cell of packet %d at a plane cut",
    "last": "last cell of packet %d at a plane cut",
    "unseen": "rule 4 at E = %d after a first cell that the head did not see yet",
    "early": "rule 4 at E = %d before a first cell that it did not wait for",
}

# A plane cut passes the cells that had left the packer, and the clock phases move a beat's way there by a cycle, which
# moves the last cell before the closing transfer by one.
PLANE_CUT_CELLS = 1


class TraceError(Exception):
    pass


class Trace:
    def __init__(self):
        self.inputs = []
        self.releases = []
        self.spills = []
        self.responses = []
        self.stimulus = []
        self.end_ns = None


def parse_hex(text, number):
    if len(text) % 2 or not text:
        raise TraceError("line %d: odd or empty hex field" % number)
    try:
        return bytes.fromhex(text)
    except ValueError:
        raise TraceError("line %d: bad hex field" % number) from None


def parse_time(text, number):
    try:
        value = float(text)
    except ValueError:
        raise TraceError("line %d: bad time %r" % (number, text)) from None
    if value < 0:
        raise TraceError("line %d: negative time" % number)
    return value


def parse_bit(text, number):
    if text not in ("0", "1"):
        raise TraceError("line %d: bad bit %r" % (number, text))
    return int(text)


def parse_line(trace, fields, number):
    kind = fields[1] if len(fields) > 1 else ""
    if kind == "IN":
        if len(fields) not in (5, 6) or fields[2] not in ("0", "1", "2", "3"):
            raise TraceError("line %d: TRACE IN needs <plane> <time_ns> <hex> [tkeep|gap]" % number)
        fault = fields[5] if len(fields) == 6 else ""
        if fault not in ("", "tkeep", "gap"):
            raise TraceError("line %d: unknown fault %r" % (number, fault))
        trace.inputs.append((int(fields[2]), parse_time(fields[3], number), parse_hex(fields[4], number), fault))
    elif kind == "REL":
        if len(fields) != 4:
            raise TraceError("line %d: TRACE REL needs <time_ns> <hex>" % number)
        trace.releases.append((parse_time(fields[2], number), parse_hex(fields[3], number)))
    elif kind == "SPILL":
        if len(fields) != 7 or fields[2] not in ("0", "1", "2", "3", "4"):
            raise TraceError("line %d: TRACE SPILL needs <tid> <late> <error> <time_ns> <hex>" % number)
        trace.spills.append((int(fields[2]), parse_bit(fields[3], number), parse_bit(fields[4], number),
                             parse_time(fields[5], number), parse_hex(fields[6], number)))
    elif kind == "CFG":
        parse_cfg(trace, fields[2:], number)
    else:
        raise TraceError("line %d: unknown trace kind %r" % (number, kind))


def parse_cfg(trace, fields, number):
    key = fields[0] if fields else ""
    if key == "response" and len(fields) == 3:
        data = parse_hex(fields[2], number)
        if len(data) != 32:
            raise TraceError("line %d: a response has 32 bytes" % number)
        trace.responses.append((parse_time(fields[1], number), data))
    elif key in ("rel_tready", "spill_tready") and len(fields) == 3:
        cycle = model.ns_to_cycle(parse_time(fields[1], number))
        trace.stimulus.append((cycle, key, parse_bit(fields[2], number)))
    elif key == "reset" and len(fields) == 4 and fields[1] in ("core", "plane0", "plane1", "plane2", "plane3"):
        start = parse_time(fields[2], number)
        end = parse_time(fields[3], number)
        if end < start:
            raise TraceError("line %d: reset ends before it starts" % number)
        trace.stimulus.append((model.ns_to_cycle(start), "reset", fields[1], model.ns_to_cycle(end)))
    elif key == "end" and len(fields) == 2:
        if trace.end_ns is not None:
            raise TraceError("line %d: second end line" % number)
        trace.end_ns = parse_time(fields[1], number)
    else:
        raise TraceError("line %d: bad TRACE CFG line" % number)


def parse_trace(lines):
    trace = Trace()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if "TRACE" not in fields:
            continue
        fields = fields[fields.index("TRACE"):]
        if trace.end_ns is not None:
            raise TraceError("line %d: trace line after the end line" % number)
        parse_line(trace, fields, number)
    if trace.end_ns is None:
        raise TraceError("no TRACE CFG end line, so the log is incomplete")
    if not trace.inputs:
        raise TraceError("no TRACE IN lines")

    # Keep each plane in time order without overlapping packets
    last = {}
    for plane, time_ns, data, _ in trace.inputs:
        beats = max(1, -(-len(data) // model.BEAT_BYTES))
        first_ns = time_ns - (beats - 1) * model.PLANE_PERIOD_NS
        if first_ns < last.get(plane, -1e30) + model.PLANE_PERIOD_NS - 0.01:
            raise TraceError("plane %d packet at %.3f ns overlaps the one before" % (plane, time_ns))
        last[plane] = time_ns
    return trace


class ObservedResolver(model.NominalResolver):
    def __init__(self, trace, cut_flips=()):
        self.cut_flips = set(cut_flips)
        self.open_races = []
        self.released = Counter(data for _, data in trace.releases)
        self.answered = {(data[:20], data[24:28]) for _, data in trace.responses}
        self.response_cycles = {}
        for time_ns, data in trace.responses:
            self.response_cycles.setdefault((data[:20], data[24:28]), model.ns_to_cycle(time_ns))
        self.resv_reads = []
        for time_ns, data in trace.responses:
            if data[16] == 0 and int.from_bytes(data[18:20], "little") == model.REG_RESV_NOW:
                self.resv_reads.append((model.ns_to_cycle(time_ns), int.from_bytes(data[20:24], "little") & 0x7F7F7F7F))
        self.buffer_ends = {}
        self.buffer_cuts = []
        for tid, _, error, time_ns, data in trace.spills:
            if tid == model.BUFFER_SOURCE:
                self.buffer_ends.setdefault(data, model.ns_to_cycle(time_ns))
                if error:
                    self.buffer_cuts.append((data, model.ns_to_cycle(time_ns)))
        self.whole = {}
        self.prefixes = []
        for tid, late, error, _, data in trace.spills:
            self.whole.setdefault(data, (tid, late, error))
            if error:
                self.prefixes.append((data, tid, late))

    def fate(self, packet):
        if self.released.get(packet.data):
            return ("released",)
        if packet.data in self.whole:
            return ("spill",) + self.whole[packet.data]
        for data, tid, late in self.prefixes:
            if packet.data.startswith(data) and tid in (packet.plane, model.BUFFER_SOURCE):
                return ("spill", tid, late, 1)
        return ("absent",)

    def admission(self, packet, outcomes):
        fate = self.fate(packet)
        options = [dict(outcome) for outcome in outcomes]
        for index, option in enumerate(options):
            if fate[0] == "released" and option["decision"] == "admit":
                return outcomes[index]
            if fate[0] == "spill" and fate[1] == model.BUFFER_SOURCE and option["decision"] == "admit":
                return outcomes[index]
            if fate[0] == "spill" and fate[1] == packet.plane and option["decision"] == "spill" \
                    and int(option["late"]) == fate[2]:
                return outcomes[index]
        if fate[0] == "absent":
            for wanted in ("drop", "admit"):
                for index, option in enumerate(options):
                    if option["decision"] == wanted:
                        return outcomes[index]
        return outcomes[0]

    def dropped_at_reset_end(self, packet, nominal):
        if packet.kind == "config":
            return (packet.data[:20], packet.data[24:28]) not in self.answered
        if packet.kind == "data":
            return self.fate(packet)[0] == "absent"
        return nominal

    # Take a first cell at a plane cut as passed if any of its packet left, else as the flips say
    def passed_plane_cut(self, packet, nominal):
        if self.left(packet):
            return True
        return self.flipped(("first", packet.index), nominal)

    # Take a last cell at a plane cut as passed if its packet left whole, as cut if it left cut, else as the flips say
    def ended_before_plane_cut(self, packet, nominal):
        fate = self.fate(packet)
        if fate[0] == "released":
            return True
        if fate[0] == "spill" and (fate[1] == model.BUFFER_SOURCE or not fate[3]):
            return True
        if fate[0] == "spill" and (packet.good or packet.written_bytes not in self.whole):
            return False
        return self.flipped(("last", packet.index), nominal)

    def flipped(self, race, nominal):
        if race not in self.open_races:
            self.open_races.append(race)
        return nominal != (race in self.cut_flips)

    def left(self, packet):
        if self.released.get(packet.data) or packet.data in self.whole:
            return True
        return any(data and tid == packet.plane and packet.data.startswith(data) for data, tid, _ in self.prefixes)

    def early_arrivals(self, candidates):
        chosen = [d for d in candidates if not d.mark and self.fate(d.packet)[0] == "released"]
        if not chosen:
            return []
        latest = max(d.arrive for d in chosen)
        return [d for d in candidates if d in chosen or (d.mark and d.arrive <= latest)]

    # Take a first cell just before rule 4 as not yet seen by the head only as the flips say
    def unseen_starts(self, expected, packets):
        return self.flipped(("unseen", expected), False)

    # Take a first cell just after rule 4 as already arriving if its packet was released, unless the flips say not
    def early_starts(self, expected, packets):
        released = [packet for packet in packets if self.fate(packet)[0] == "released"]
        if released and self.flipped(("early", expected), True):
            return released
        return []

    def response_before_stall(self, data, fall):
        return self.response_cycles.get((data[:20], data[24:28]), fall) < fall

    # Take the split of a contested raise that the next read of RESV_NOW shows
    def raise_first(self, time, options):
        for cycle, value in self.resv_reads:
            if cycle < time:
                continue
            for option in options:
                if sum(pages << (8 * p) for p, pages in enumerate(option[1])) == value:
                    return option
            break
        return options[0]

    def buffer_end(self, packet):
        if packet.data in self.buffer_ends:
            return self.buffer_ends[packet.data]
        for data, cycle in self.buffer_cuts:
            if packet.data.startswith(data):
                return cycle
        return None

    # Hold a late packet that the trace spills from the buffer, and free one only while four held packets may still
    # be read, which those whose last transfer left before the pop are not
    def late_hold(self, packet, nominal, since, held):
        if self.buffer_end(packet) is not None:
            return True
        reading = [other for other in held if self.buffer_end(other) is None or self.buffer_end(other) >= since]
        return len(reading) < model.LATE_QUEUE_PACKETS

    def equal_copy(self, candidates):
        for descriptor in candidates:
            if not descriptor.mark and self.released.get(descriptor.packet.data):
                return descriptor
        return candidates[0]


def describe(data):
    if len(data) < 16:
        return "%d bytes" % len(data)
    packet = model.Packet(0, 0, 0.0, data)
    return "%s PSN %d, %d bytes" % (packet.kind, packet.psn, len(data))


# The trace leaves out the input bytes whose tkeep bit is 0, while the spill port carries every byte position of a
# packet's beats, so a spilled packet with a tkeep fault shows up to one beat of bytes more, all in one place.
def with_holes(kept, observed):
    extra = len(observed) - len(kept)
    if not 0 <= extra <= model.BEAT_BYTES:
        return False
    prefix = 0
    while prefix < len(kept) and kept[prefix] == observed[prefix]:
        prefix += 1
    suffix = 0
    while suffix < len(kept) and kept[-1 - suffix] == observed[-1 - suffix]:
        suffix += 1
    return prefix + suffix >= len(kept)


def compare_sequence(name, expected, observed, due_cycle, match, failures):
    for index, item in enumerate(observed):
        if index >= len(expected):
            failures.append("%s %d: unexpected %s" % (name, index, describe(item[1])))
            return
        if not match(expected[index], item):
            failures.append("%s %d: expected %s, observed %s" % (name, index, describe(expected[index].data),
                                                                  describe(item[1])))
            return
    for record in expected[len(observed):]:
        if model.ns_to_cycle(record.time_ns) <= due_cycle:
            failures.append("%s %d: missing %s" % (name, len(observed), describe(record.data)))
            return


def compare(trace, timing, cut_flips):
    packets = model.model_packets(trace.inputs)
    resolver = ObservedResolver(trace, cut_flips)
    result = model.RlbModel(packets, timing, resolver, trace.stimulus).run()
    result.open_races = resolver.open_races

    failures = ["model invariant at cycle %d: %s" % violation for violation in result.violations[:5]]
    due = model.ns_to_cycle(trace.end_ns) - 4 * timing.margin_cycles
    arrival = {packet.data: packet.time_ns for packet in packets}

    # Compare the release stream
    compare_sequence("release", result.released, [(t, d) for t, d in trace.releases], due,
                     lambda record, item: record.data == item[1], failures)
    for time_ns, data in trace.releases:
        if data in arrival and time_ns < arrival[data]:
            failures.append("release of %s before its arrival" % describe(data))
            break

    # Compare each spill source in order
    expected = defaultdict(list)
    observed = defaultdict(list)
    for record in result.spilled:
        expected[record.tid].append(record)
    for tid, late, error, time_ns, data in trace.spills:
        observed[tid].append((time_ns, data, late, error))

    def spill_match(record, item):
        _, data, late, error = item
        if late != record.late:
            return False
        if record.packet.fault == "tkeep" and error:
            kept = record.packet.data
            if with_holes(kept, data):
                return True
            return record.contested and len(data) % CELL_BYTES == 0 and \
                any(with_holes(kept[:len(data) - extra], data) for extra in range(model.BEAT_BYTES + 1))
        # The read's progress when spill_tready fell sets where a late packet is cut, and release reads delay it
        if record.stall_cut and error:
            cells = len(data) // CELL_BYTES
            return len(data) % CELL_BYTES == 0 and record.packet.data.startswith(data) and \
                cells <= len(record.data) // CELL_BYTES + STALL_CUT_CELLS
        if record.packet.index in result.plane_cut_packets and error and record.tid != model.BUFFER_SOURCE:
            written = record.packet.written_bytes
            cells = -(-len(data) // CELL_BYTES)
            return written.startswith(data) and (len(data) % CELL_BYTES == 0 or data == written) and \
                abs(cells - len(record.data) // CELL_BYTES) <= PLANE_CUT_CELLS
        if record.contested and data == record.packet.written_bytes and error == int(not record.packet.good):
            return True
        if record.contested and error:
            return record.packet.data.startswith(data) and (len(data) % CELL_BYTES == 0 or data == record.data)
        return error == record.error and data == record.data

    for tid in range(model.PLANES + 1):
        compare_sequence("spill tid %d" % tid, expected[tid], observed[tid], due, spill_match, failures)

    # Note the contested packets that the model cut and the design did not, or the other way round
    # A plane cut counts in ERROR and not in SPILL_CUT.
    cut_changes = []
    for tid in range(model.PLANES + 1):
        for record, item in zip(expected[tid], observed[tid]):
            if not spill_match(record, item):
                break
            if record.packet.index in result.plane_cut_packets:
                continue
            time_ns, data, _, error = item
            model_cut = record.packet.index in result.cut_packets
            design_cut = bool(error) and len(data) < len(record.packet.written_bytes)
            if model_cut != design_cut:
                cut_changes.append((time_ns, int(design_cut) - int(model_cut)))

    # Compare configuration responses
    responses = [(t, d) for t, d in trace.responses]
    for index, (time_ns, data) in enumerate(responses):
        if index >= len(result.responses):
            failures.append("response %d: unexpected" % index)
            break
        record = result.responses[index]
        if data[:20] != record.data[:20] or data[24:] != record.data[24:]:
            failures.append("response %d: expected %s, observed %s" % (index, record.data.hex(), data.hex()))
            break
        value = int.from_bytes(data[20:24], "little")
        accepted = record.accepted_values
        if accepted and accepted[0] == "timed":
            allowed = result.timed_values(accepted[1], accepted[2])
        else:
            allowed = set(accepted) or {int.from_bytes(record.data[20:24], "little")}
        if accepted and accepted[0] == "timed" and accepted[1] == model.REG_GLOBAL_COUNTERS + 12:
            change = sum(step for cut_ns, step in cut_changes if cut_ns <= time_ns)
            allowed = {(value_allowed + change) & 0xFFFF for value_allowed in allowed}
        if value not in allowed:
            failures.append("response %d: register value 0x%08x outside %s" % (index, value, sorted(allowed)[:8]))
            break
        if time_ns < record.request_time_ns:
            failures.append("response %d: leaves before its request" % index)
            break
    for record in result.responses[len(responses):]:
        if model.ns_to_cycle(record.time_ns) <= due:
            failures.append("response %d: missing" % len(responses))
            break

    return failures, result


def check(trace, timing=None, verbose=True):
    def say(text):
        if verbose:
            print("check_trace: " + text, flush=True)

    timing = timing or model.Timing()
    say("%d inputs, %d releases, %d spills, %d responses" % (len(trace.inputs), len(trace.releases),
                                                              len(trace.spills), len(trace.responses)))
    failures, result = compare(trace, timing, ())

    # Try the other outcome of the races that the ports do not show, a few at a time
    races = result.open_races
    if failures and races:
        for count in range(1, min(len(races), MAX_FLIPS) + 1):
            for flips in itertools.combinations(races, count):
                trial, trial_result = compare(trace, timing, flips)
                if not trial:
                    say("races taken the other way: %s" % ", ".join(RACES[race[0]] % race[1] for race in flips))
                    failures, result = trial, trial_result
                    break
            if not failures:
                break
    say("model released %d, spilled %d, answered %d" % (len(result.released), len(result.spilled),
                                                        len(result.responses)))

    for failure in failures:
        say("FAIL " + failure)
    say("PASS" if not failures else "FAIL, %d disagreements" % len(failures))
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare a testbench trace with the reference model.")
    parser.add_argument("log", help="testbench log with TRACE lines")
    parser.add_argument("--margin", type=int, default=model.Timing().margin_cycles,
                        help="core cycles of timing freedom around each decision")
    parser.add_argument("--ingress", type=int, default=model.Timing().ingress_cycles,
                        help="core cycles from a beat at the plane input to its cell at admission")
    arguments = parser.parse_args(argv)
    try:
        with open(arguments.log, encoding="utf-8", errors="strict") as handle:
            trace = parse_trace(handle)
    except (OSError, UnicodeDecodeError, TraceError) as error:
        print("check_trace: FAIL %s" % error, flush=True)
        return 1
    timing = model.Timing(ingress_cycles=arguments.ingress, margin_cycles=arguments.margin)
    return 1 if check(trace, timing) else 0


if __name__ == "__main__":
    sys.exit(main())
