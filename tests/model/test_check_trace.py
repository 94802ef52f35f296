# Trace checker against good and bad testbench logs

import os
import subprocess
import sys

import pytest

import check_trace
import rlb_model as m
from helpers import packet, read, spilled, trace_lines, write

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model", "check_trace.py")
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases")


def scenario():
    entries = [write(10.0, m.REG_EXPECT, 0, tag=1), write(20.0, m.REG_TIMEOUT, 100, tag=2)]
    for index in range(24):
        if index == 9:
            continue
        entries.append(packet(index % 4, 200.0 + 25.0 * index, index, 128 + 64 * (index % 5)))
    entries += [packet(1, 1500.0, 9, 256), packet(3, 1600.0, 7000, 512), read(1700.0, 0x0080, tag=3)]
    return sorted(entries, key=lambda entry: entry[1])


@pytest.fixture(scope="module")
def good_lines():
    entries = scenario()
    result = m.run_model(entries)
    assert len(result.released) == 20 and len(result.spilled) == 5
    return trace_lines(entries, result, shift_ns=3.0)


def run_checker(tmp_path, lines, name="bench.log"):
    log = tmp_path / name
    log.write_text("\n".join(lines) + "\n")
    return check_trace.main([str(log)])


def rel_indices(lines):
    return [index for index, line in enumerate(lines) if line.startswith("TRACE REL")]


def test_good_trace_passes(tmp_path, good_lines):
    assert run_checker(tmp_path, good_lines) == 0


def test_good_trace_passes_as_a_process(tmp_path, good_lines):
    log = tmp_path / "bench.log"
    log.write_text("\n".join(good_lines) + "\n")
    done = subprocess.run([sys.executable, CHECKER, str(log)], capture_output=True, text=True)
    print(done.stdout)
    assert done.returncode == 0 and "PASS" in done.stdout


def test_swapped_release_order_fails(tmp_path, good_lines):
    lines = list(good_lines)
    first, second = rel_indices(lines)[4:6]
    lines[first], lines[second] = lines[second], lines[first]
    assert run_checker(tmp_path, lines) == 1


def test_corrupted_byte_fails(tmp_path, good_lines):
    lines = list(good_lines)
    index = rel_indices(lines)[7]
    fields = lines[index].split()
    data = bytearray.fromhex(fields[3])
    data[50] ^= 0x01
    fields[3] = data.hex()
    lines[index] = " ".join(fields)
    assert run_checker(tmp_path, lines) == 1


def test_duplicated_packet_fails(tmp_path, good_lines):
    lines = list(good_lines)
    index = rel_indices(lines)[3]
    lines.insert(index + 1, lines[index])
    assert run_checker(tmp_path, lines) == 1


def test_missing_packet_fails(tmp_path, good_lines):
    lines = list(good_lines)
    del lines[rel_indices(lines)[10]]
    assert run_checker(tmp_path, lines) == 1


def test_missing_spill_fails(tmp_path, good_lines):
    lines = [line for line in good_lines if not line.startswith("TRACE SPILL 3")]
    assert run_checker(tmp_path, lines) == 1


def test_wrong_spill_bits_fail(tmp_path, good_lines):
    lines = [line.replace("TRACE SPILL 1 1 0", "TRACE SPILL 1 0 0") for line in good_lines]
    assert run_checker(tmp_path, lines) == 1


def test_wrong_response_fails(tmp_path, good_lines):
    lines = list(good_lines)
    index = [i for i, line in enumerate(lines) if line.startswith("TRACE CFG response")][-1]
    fields = lines[index].split()
    data = bytearray.fromhex(fields[4])
    data[20] ^= 0x40
    fields[4] = data.hex()
    lines[index] = " ".join(fields)
    assert run_checker(tmp_path, lines) == 1


@pytest.mark.parametrize("line", [
    "TRACE REL 12.5",
    "TRACE IN 4 10.0 00",
    "TRACE SPILL 1 2 0 10.0 00",
    "TRACE REL 10.0 0g",
    "TRACE CFG speed 10",
    "TRACE DONE",
])
def test_unparsed_line_fails(tmp_path, good_lines, line):
    lines = list(good_lines)
    lines.insert(5, line)
    assert run_checker(tmp_path, lines) == 1


def test_missing_end_fails(tmp_path, good_lines):
    lines = [line for line in good_lines if not line.startswith("TRACE CFG end")]
    assert run_checker(tmp_path, lines) == 1


def test_empty_log_fails(tmp_path):
    assert run_checker(tmp_path, ["bench: nothing ran"]) == 1


def test_bad_trace_fails_as_a_process(tmp_path, good_lines):
    lines = list(good_lines)
    del lines[rel_indices(lines)[0]]
    log = tmp_path / "bench.log"
    log.write_text("\n".join(lines) + "\n")
    done = subprocess.run([sys.executable, CHECKER, str(log)], capture_output=True, text=True)
    print(done.stdout)
    assert done.returncode == 1 and "FAIL" in done.stdout


def test_bench_trace_case_passes():
    print("the start of a bench trace of +test=equal256")
    assert check_trace.main([os.path.join(CASES, "equal256_start.trace")]) == 0


def test_bench_trace_with_a_late_release_fails(capsys):
    print("the same trace with its sixth released packet sent three places later")
    assert check_trace.main([os.path.join(CASES, "equal256_start_late_release.trace")]) == 1
    assert "FAIL release 5: expected data PSN" in capsys.readouterr().out


@pytest.mark.parametrize("plane_cycles, shown, verdict", [
    (16, "taken", 0), (16, "dropped", 0), (40, "taken", 0), (40, "dropped", 1), (8, "taken", 1)])
def test_reset_end_race(tmp_path, plane_cycles, shown, verdict):
    print("a 32 B packet starts %d plane cycles after plane 1's reset rises, and the trace shows it %s"
          % (plane_cycles, shown))
    reset = [(m.ns_to_cycle(400.0), "reset", "plane1", m.ns_to_cycle(430.0))]
    late = packet(1, 430.0 + (plane_cycles + 1) * m.PLANE_PERIOD_NS, 0, 32)
    entries = [write(10.0, m.REG_EXPECT, 0), late, packet(2, 900.0, 1)]
    shown_entries = entries if shown == "taken" else [entry for entry in entries if entry is not late]
    lines = trace_lines(entries, m.run_model(shown_entries, stimulus=[] if shown == "taken" else reset))
    lines.insert(1, "TRACE CFG reset plane1 400.000 430.000")
    assert run_checker(tmp_path, lines) == verdict


def test_timeout_race_accepts_either_order(tmp_path):
    print("PSN 1 reaches the head a few cycles before the timeout in the design and after it in the model")
    base = [write(10.0, m.REG_EXPECT, 0), write(20.0, m.REG_TIMEOUT, 200)]
    base += [packet(0, 200.0, 0), packet(2, 230.0, 2)]
    accepted = 0
    for step in range(-40, 41):
        time_ns = 371.0 + step * m.CORE_PERIOD_NS
        entries = sorted(base + [packet(1, time_ns, 1)], key=lambda entry: entry[1])
        early = sorted(base + [packet(1, time_ns - 4 * m.CORE_PERIOD_NS, 1)], key=lambda entry: entry[1])
        nominal = m.run_model(entries)
        design = m.run_model(early)
        if [r.data for r in design.released] != [r.data for r in nominal.released]:
            assert run_checker(tmp_path, trace_lines(entries, design), "race%d.log" % step) == 0
            assert run_checker(tmp_path, trace_lines(entries, nominal), "nominal%d.log" % step) == 0
            accepted += 1
    assert accepted >= 1


@pytest.mark.parametrize("after_fall, lead, verdict", [(2, 0, 0), (2, 4, 0), (12, 14, 1)])
def test_response_race_with_a_rel_tready_fall(tmp_path, after_fall, lead, verdict):
    print("the model's first response is ready %d cycles after rel_tready falls, and the trace shows it %d cycles "
          "earlier" % (after_fall, lead))
    fall = m.ns_to_cycle(500.0)
    stimulus = [(fall, "rel_tready", 0), (fall + 600, "rel_tready", 1)]
    latency = m.Timing().ingress_cycles + m.Timing().config_cycles
    first_ns = m.cycle_to_ns(fall + after_fall - latency)
    later = [read(560.0 + 40.0 * k, m.REG_ID, tag=k + 1) for k in range(3)]
    entries = [read(first_ns, m.REG_ID, tag=0)] + later
    assert len(m.run_model(entries, stimulus=stimulus).responses) == 3
    design = m.run_model([read(first_ns - lead * m.CORE_PERIOD_NS, m.REG_ID, tag=0)] + later, stimulus=stimulus)
    lines = trace_lines(entries, design)
    lines[1:1] = ["TRACE CFG rel_tready %.3f 0" % m.cycle_to_ns(fall),
                  "TRACE CFG rel_tready %.3f 1" % m.cycle_to_ns(fall + 600)]
    assert run_checker(tmp_path, lines) == verdict


@pytest.mark.parametrize("observed, verdict", [
    ("hole", True), ("zero beat", True), ("changed byte", False), ("two holes apart", False), ("17 bytes", False)])
def test_spilled_tkeep_fault_with_holes(observed, verdict):
    print("the trace holds the kept bytes of a tkeep-faulted packet, and the spill port shows: %s" % observed)
    kept = m.build_packet(5, 200)
    shown = {
        "hole": kept[:70] + b"\xa5" + kept[70:],
        "zero beat": kept + bytes(16),
        "changed byte": kept[:70] + b"\xa5" + kept[70:90] + bytes([kept[90] ^ 1]) + kept[91:],
        "two holes apart": kept[:40] + b"\xa5" + kept[40:150] + b"\xa5" + kept[150:],
        "17 bytes": kept[:70] + bytes(17) + kept[70:],
    }[observed]
    assert check_trace.with_holes(kept, shown) == verdict


@pytest.mark.parametrize("apart, verdict", [(2, 0), (6, 0), (12, 1)])
def test_copies_of_one_psn_race(tmp_path, apart, verdict):
    print("two copies of PSN 1 end %d core cycles apart, and the trace releases the later one" % apart)
    base = [write(10.0, m.REG_EXPECT, 0), packet(0, 200.0, 0), packet(3, 600.0, 2)]
    first = (1, 400.0, m.build_packet(1, 512, seed=1))
    later = (2, 400.0 + apart * m.CORE_PERIOD_NS, m.build_packet(1, 512, seed=2))
    entries = sorted(base + [first, later], key=lambda entry: entry[1])
    nominal = m.run_model(entries)
    assert [record.packet.plane for record in nominal.released] == [0, 1, 3]
    swapped = (2, 400.0 - 2 * m.CORE_PERIOD_NS, later[2])
    design = m.run_model(sorted(base + [first, swapped], key=lambda entry: entry[1]))
    assert [record.packet.plane for record in design.released] == [0, 2, 3]
    assert run_checker(tmp_path, trace_lines(entries, design, shift_ns=20.0)) == verdict


@pytest.fixture(scope="module")
def stalled_late_read():
    base = [write(10.0, m.REG_EXPECT, 0), write(20.0, m.REG_SPILL_TIMEOUT, 100, tag=1), packet(0, 200.0, 0)]
    released = (1, 700.0, m.build_packet(1, 4096, seed=1))
    late = (2, 700.0 + 30 * m.CORE_PERIOD_NS, m.build_packet(1, 4096, seed=2))
    entries = sorted(base + [released, late, packet(3, 1500.0, 2)], key=lambda entry: entry[1])
    free = m.run_model(entries)
    first = m.ns_to_cycle(free.spilled[0].time_ns) - 127
    fall = first + 5
    stimulus = [(fall, "spill_tready", 0), (fall + 300, "spill_tready", 1)]
    result = m.run_model(entries, stimulus=stimulus)
    assert [(r.tid, r.late, r.error, r.stall_cut) for r in result.spilled] == [(4, 1, 1, True)]
    lines = trace_lines(entries, result)
    lines[1:1] = ["TRACE CFG spill_tready %.3f 0" % m.cycle_to_ns(fall),
                  "TRACE CFG spill_tready %.3f 1" % m.cycle_to_ns(fall + 300)]
    return lines, late[2], len(result.spilled[0].data) // m.CELL_BYTES


@pytest.mark.parametrize("shown, verdict", [("model", 0), ("2 cells", 0), ("4 cells more", 0),
                                            ("5 cells more", 1), ("whole", 1), ("no error bit", 1)])
def test_late_packet_cut_by_a_stall(tmp_path, stalled_late_read, shown, verdict):
    lines, data, cells = stalled_late_read
    print("a late 4096 B packet is cut by a stall beyond SPILL_TIMEOUT after %d cells in the model, "
          "and the trace shows: %s" % (cells, shown))
    index = [i for i, line in enumerate(lines) if line.startswith("TRACE SPILL 4")][0]
    fields = lines[index].split()
    kept = {"model": cells, "2 cells": 2, "4 cells more": cells + 4, "5 cells more": cells + 5,
            "whole": 128, "no error bit": cells}[shown]
    fields[4] = "0" if shown in ("whole", "no error bit") else "1"
    fields[6] = data[:kept * m.CELL_BYTES].hex()
    lines = list(lines)
    lines[index] = " ".join(fields)
    assert run_checker(tmp_path, lines) == verdict


class HoldWhenFree(m.NominalResolver):
    def late_hold(self, packet, nominal, since, held):
        return True


def buffer_spills(lines):
    return {m.Packet(0, 0, 0.0, bytes.fromhex(line.split()[6])).psn: index
            for index, line in enumerate(lines) if line.startswith("TRACE SPILL 4")}


# Twelve PSNs on planes 0 and 1, each with a copy on plane 2, wait behind PSN 0, so the copies pop as late between
# the releases
def late_copies():
    entries = [write(10.0, m.REG_EXPECT, 0)]
    ends = [100.0, 100.0, 100.0]
    for k in range(12):
        length = 200 + (k * 397) % 800
        gap_ns = (-(-length // m.BEAT_BYTES) + 2) * m.PLANE_PERIOD_NS
        for plane, seed in ((k % 2, 1), (2, 2)):
            ends[plane] += gap_ns
            entries.append((plane, ends[plane], m.build_packet(1 + k, length, seed=seed)))
    entries.append(packet(3, max(ends) + 200.0, 0, 64))
    return sorted(entries, key=lambda entry: entry[1])


@pytest.fixture(scope="module")
def late_copy_runs():
    entries = late_copies()
    nominal = m.run_model(entries)
    every = m.run_model(entries, resolver=HoldWhenFree())
    assert [(r.tid, r.packet.psn) for r in nominal.spilled] == [(4, 1), (4, 2), (4, 3), (4, 4)]
    assert [r.packet.psn for r in every.spilled] == list(range(1, 13))
    return entries, nominal, every


@pytest.mark.parametrize("shown, verdict", [
    ("model", 0), ("every copy", 0), ("every copy but 7", 0), ("model without 3", 1)])
def test_late_copies_held_or_freed(tmp_path, late_copy_runs, shown, verdict):
    entries, nominal, every = late_copy_runs
    print("late copies pop while the originals are released, the model spills 1 to 4 and frees the rest, and the "
          "trace shows: %s" % shown)
    lines = trace_lines(entries, nominal if shown.startswith("model") else every)
    if shown == "every copy but 7":
        del lines[buffer_spills(lines)[7]]
    elif shown == "model without 3":
        del lines[buffer_spills(lines)[3]]
    assert run_checker(tmp_path, lines) == verdict


@pytest.mark.parametrize("shown, verdict", [("model", 0), ("fifth spilled", 1)])
def test_late_packets_popped_in_a_long_stall(tmp_path, shown, verdict):
    print("six late 1024 B packets pop in a stall of spill_tready that lasts past the drop, which cuts the first "
          "and frees the others, and the trace shows: %s" % shown)
    entries = [write(10.0, m.REG_EXPECT, 0)] + [packet(1, 150.0 + 100.0 * k, 5 + k, 1024) for k in range(6)]
    entries += [write(800.0, m.REG_EXPECT, 100), packet(0, 1500.0, 100), packet(0, 3600.0, 101)]
    entries.sort(key=lambda entry: entry[1])
    result = m.run_model(entries, stimulus=[(250, "spill_tready", 0), (4000, "spill_tready", 1)])
    assert [(r.tid, r.packet.psn, r.error) for r in result.spilled] == [(4, 5, 1)]
    lines = trace_lines(entries, result)
    lines[1:1] = ["TRACE CFG spill_tready %.3f 0" % m.cycle_to_ns(250),
                  "TRACE CFG spill_tready %.3f 1" % m.cycle_to_ns(4000)]
    if shown == "fifth spilled":
        index = buffer_spills(lines)[5]
        fifth = [data for _, _, data in entries if m.Packet(1, 0, 0.0, data).psn == 9][0]
        time_ns = float(lines[index].split()[5]) + 100.0
        lines.insert(index + 1, "TRACE SPILL 4 1 0 %.3f %s" % (time_ns, fifth.hex()))
    assert run_checker(tmp_path, lines) == verdict


class RaiseFirst(m.NominalResolver):
    def __init__(self, index):
        self.index = index

    def raise_first(self, time, options):
        return options[self.index]


def contested_raise():
    entries = [write(10.0, m.REG_EXPECT, 0), write(20.0, m.REG_TIMEOUT, 0xFFFF, tag=1)]
    entries += [packet(0, 100.0 + 330.0 * k + 255 * m.PLANE_PERIOD_NS, 1 + k, 4096) for k in range(2)]
    entries += [write(1200.0, m.REG_RESV_FIXED, 0x14141404, tag=2), write(1220.0, m.REG_CTRL, 0x1F, tag=3),
                read(1800.0, m.REG_RESV_NOW, tag=4)]
    return sorted(entries, key=lambda entry: entry[1])


@pytest.mark.parametrize("first, shown, verdict", [
    (0, (20, 19, 16), 0), (1, (16, 20, 19), 0), (2, (19, 16, 20), 0), (0, (20, 16, 19), 1), (0, (18, 18, 18), 1)])
def test_contested_raise_order(tmp_path, first, shown, verdict):
    print("plane 0 keeps 9 pages after a cut to 4, planes 1 to 3 want 20 each out of 57, and RESV_NOW shows %s"
          % (shown,))
    entries = contested_raise()
    result = m.run_model(entries, resolver=RaiseFirst(first))
    lines = trace_lines(entries, result)
    index = [i for i, line in enumerate(lines) if line.startswith("TRACE CFG response")][-1]
    fields = lines[index].split()
    data = bytearray.fromhex(fields[4])
    assert int.from_bytes(data[18:20], "little") == m.REG_RESV_NOW
    data[20:24] = bytes([4]) + bytes(shown)
    fields[4] = data.hex()
    lines[index] = " ".join(fields)
    assert run_checker(tmp_path, lines) == verdict


@pytest.mark.parametrize("offset, shown, verdict", [
    (0, "passed", 0), (0, "dropped", 0), (1, "passed", 0), (2, "passed", 0), (-1, "dropped", 0), (3, "passed", 1),
    (-2, "dropped", 1), (-3, "dropped", 1)])
def test_plane_cut_race_at_the_first_cell(tmp_path, offset, shown, verdict):
    print("a 512 B packet's first cell steps %d cycles after the last one before plane 2's reset, and the trace "
          "shows it %s" % (offset, shown))
    end_ns = 800.0
    # The first cell steps a cycle before the second, whose last beat is beat 3 of 32, would reach admission. The
    # reset takes the second cell from the packer, so the first must step a cycle before the reset's first edge.
    first_cell = m.ns_to_cycle(end_ns - 28 * m.PLANE_PERIOD_NS) + m.Timing().ingress_cycles - m.LOOK_AHEAD_CYCLES
    reset = first_cell - offset + m.LOOK_AHEAD_CYCLES
    entries = [write(10.0, m.REG_EXPECT, 0), packet(2, end_ns, 0, 512),
               read(1200.0, m.REG_PLANE_COUNTERS + 32, tag=1), read(1240.0, m.REG_PLANE_COUNTERS + 44, tag=2)]
    moved = reset + (5 if shown == "passed" else -5)
    design = m.run_model(entries, stimulus=[(moved, "reset", "plane2", moved + 30)])
    lines = trace_lines(entries, design)
    lines.insert(1, "TRACE CFG reset plane2 %.3f %.3f" % (m.cycle_to_ns(reset), m.cycle_to_ns(reset + 30)))
    assert run_checker(tmp_path, lines) == verdict


@pytest.mark.parametrize("offset, shown, verdict", [
    (0, "passed", 0), (0, "cut", 0), (2, "passed", 0), (-1, "cut", 0), (3, "passed", 1), (-2, "cut", 1)])
def test_plane_cut_race_at_the_last_cell(tmp_path, offset, shown, verdict):
    print("a 512 B packet's last cell reaches admission %d cycles after plane 2's cut, and the trace shows it %s"
          % (offset, shown))
    end_ns = 800.0
    last_cell = m.ns_to_cycle(end_ns) + m.Timing().ingress_cycles
    reset = last_cell - offset - m.ADMIT_CUT_CYCLES
    entries = [write(10.0, m.REG_EXPECT, 0), packet(2, end_ns, 0, 512),
               read(1200.0, m.REG_PLANE_COUNTERS + 44, tag=1), read(1240.0, m.REG_GLOBAL_COUNTERS, tag=2)]
    moved = reset + (5 if shown == "passed" else -5)
    design = m.run_model(entries, stimulus=[(moved, "reset", "plane2", moved + 30)])
    assert len(design.released) == (1 if shown == "passed" else 0)
    lines = trace_lines(entries, design)
    lines.insert(1, "TRACE CFG reset plane2 %.3f %.3f" % (m.cycle_to_ns(reset), m.cycle_to_ns(reset + 30)))
    assert run_checker(tmp_path, lines) == verdict


# A 512 B packet ahead of the window is being spilled on plane 2 when that plane's reset cuts it
@pytest.fixture(scope="module")
def plane_cut_spill():
    reset = m.ns_to_cycle(480.0)
    entries = [write(10.0, m.REG_EXPECT, 0), packet(2, 500.0, 5000, 512),
               read(1200.0, m.REG_PLANE_COUNTERS + 44, tag=1), read(1240.0, m.REG_GLOBAL_COUNTERS + 12, tag=2)]
    result = m.run_model(entries, stimulus=[(reset, "reset", "plane2", reset + 30)])
    lines = trace_lines(entries, result)
    lines.insert(1, "TRACE CFG reset plane2 %.3f %.3f" % (m.cycle_to_ns(reset), m.cycle_to_ns(reset + 30)))
    return entries[1][2], lines


@pytest.mark.parametrize("shown, verdict", [
    ("model", 0), ("1 cell more", 0), ("1 cell fewer", 0), ("2 cells more", 1), ("closing cell with bytes", 1),
    ("no error bit", 1), ("SPILL_CUT 1", 1)])
def test_spilled_packet_cut_by_a_plane_reset(tmp_path, plane_cut_spill, shown, verdict):
    print("plane 2's spilled packet is cut by its reset, and the trace shows %s" % shown)
    data, lines = plane_cut_spill
    lines = list(lines)
    index = [i for i, line in enumerate(lines) if line.startswith("TRACE SPILL 2")][0]
    fields = lines[index].split()
    sent = bytes.fromhex(fields[6])
    assert fields[4] == "1" and 2 * m.CELL_BYTES <= len(sent) < len(data) and data.startswith(sent)
    if shown == "1 cell more":
        sent = data[:len(sent) + m.CELL_BYTES]
    elif shown == "1 cell fewer":
        sent = data[:len(sent) - m.CELL_BYTES]
    elif shown == "2 cells more":
        sent = data[:len(sent) + 2 * m.CELL_BYTES]
    elif shown == "closing cell with bytes":
        sent = sent + data[:m.CELL_BYTES]
    elif shown == "no error bit":
        fields[4] = "0"
    fields[6] = sent.hex()
    lines[index] = " ".join(fields)
    if shown == "SPILL_CUT 1":
        index = [i for i, line in enumerate(lines) if line.startswith("TRACE CFG response")][-1]
        fields = lines[index].split()
        response = bytearray.fromhex(fields[4])
        assert int.from_bytes(response[18:20], "little") == m.REG_GLOBAL_COUNTERS + 12
        response[20] = 1
        fields[4] = response.hex()
        lines[index] = " ".join(fields)
    assert run_checker(tmp_path, lines) == verdict


# E = 100 is lost, PSN 101 waits in plane 1's queue, and PSN 100 arrives on plane 0 around the timeout
def timeout_race(offset, drained, monkeypatch):
    entries = [write(10.0, m.REG_EXPECT, 100), write(20.0, m.REG_TIMEOUT, 300), packet(1, 200.0, 101)]
    jumped = [time for time, value in m.run_model(entries).e_log if value == 101][0]
    timeout = jumped - m.Timing().drain_cycles - m.Timing().jump_cycles

    # Place PSN 100's first cell, which waits for beat 3, and PSN 102's only cell inside the drain
    first_cell = timeout + offset
    beat = m.cycle_to_ns(first_cell - m.Timing().ingress_cycles + m.LOOK_AHEAD_CYCLES)
    entries += [packet(0, beat + 28 * m.PLANE_PERIOD_NS, 100, 512)]
    entries += [packet(2, m.cycle_to_ns(timeout + 14 - m.Timing().ingress_cycles), 102, 32)]
    entries = sorted(entries, key=lambda entry: entry[1])

    # Let the design's run drain or wait, whatever the offset
    class Design(m.NominalResolver):
        def unseen_starts(self, expected, packets):
            return drained

        def early_starts(self, expected, packets):
            return [] if drained else packets

    monkeypatch.setattr(m, "PEND_REPORT_CYCLES", 20)
    design = m.run_model(entries, resolver=Design())
    monkeypatch.undo()
    assert [record.packet.psn for record in design.released][:2] == [100, 101]
    assert (102 in [record.packet.psn for record in design.spilled]) == drained
    return trace_lines(entries, design)


@pytest.mark.parametrize("offset, shown, verdict", [
    (-2, "drained", 0), (-2, "waited", 0), (-4, "drained", 0), (-5, "drained", 1), (-6, "waited", 0),
    (2, "drained", 0), (2, "waited", 0)])
def test_timeout_race_with_a_first_cell(tmp_path, monkeypatch, offset, shown, verdict):
    print("PSN 100's first cell comes %d cycles after rule 4 fires on E = 100, and the trace shows that the head %s"
          % (offset, shown))
    lines = timeout_race(offset, shown == "drained", monkeypatch)
    assert run_checker(tmp_path, lines) == verdict


# Plane 1 spills PSN 5001 and then PSN 5003, while plane 0 spills PSN 5000 alongside it or stays idle
def spill_room_race(contested, gap_ns):
    following = packet(1, 400.0 + gap_ns + 16 * m.PLANE_PERIOD_NS, 5003, 256)
    entries = [write(10.0, m.REG_EXPECT, 0), packet(1, 400.0, 5001, 1024), following]
    if contested:
        entries += [packet(0, 402.0, 5000, 1024)]
    entries = sorted(entries, key=lambda entry: entry[1])
    result = m.run_model(entries)
    assert [psn for _, _, _, psn in spilled(result) if psn == 5003] == [5003]
    assert (result.packets[1].index in result.contested_packets) == contested
    return trace_lines(entries, result), following[2]


@pytest.mark.parametrize("contested, gap_ns, shown, verdict", [
    (True, 0.0, "spilled", 0), (True, 0.0, "dropped", 0), (False, 0.0, "dropped", 1), (True, 30.0, "dropped", 1)])
def test_spill_room_race_behind_a_contested_packet(tmp_path, contested, gap_ns, shown, verdict):
    print("PSN 5003 starts %.0f ns after PSN 5001 on plane 1, which %s the port, and the trace shows it %s"
          % (gap_ns, "shared" if contested else "had to itself", shown))
    lines, data = spill_room_race(contested, gap_ns)
    if shown == "dropped":
        lines = [line for line in lines if not (line.startswith("TRACE SPILL") and line.endswith(data.hex()))]
    assert run_checker(tmp_path, lines) == verdict
