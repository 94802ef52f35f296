# Bad packets, reservations, spill and resets in the reference model

import zlib

import pytest

import rlb_model as m
from helpers import fates, packet, released_psns, run, spilled, sprayed, write


def expect_zero():
    return [write(10.0, m.REG_EXPECT, 0)]


def corrupt(data, index=40):
    data = bytearray(data)
    data[index] ^= 0x5A
    return bytes(data)


def bad_cases():
    good = m.build_packet(1, 256)
    short_header = m.append_crc(m.build_header(0, 18, 1) + bytes(2))[:18]
    return {
        "crc": (corrupt(good), ""),
        "runt": (short_header, ""),
        "oversize": (m.build_packet(1, 4100), ""),
        "length": (m.append_crc(m.build_header(0, 300, 1) + bytes(236)), ""),
        "tkeep": (good, "tkeep"),
        "gap": (good[:128], "gap"),
        "type": (m.append_crc(m.build_header(5, 256, 1) + bytes(236)), ""),
        "config_length": (m.append_crc(m.build_header(2, 64, 1) + bytes(44)), ""),
    }


@pytest.mark.parametrize("reason", sorted(bad_cases()))
def test_bad_packet_never_released(reason):
    data, fault = bad_cases()[reason]
    print("sending a bad packet (%s) in place of PSN 1" % reason)
    entries = expect_zero() + [packet(0, 200.0, 0), (1, 600.0, data, fault), packet(2, 900.0, 2)]
    result = run(entries)
    assert 1 not in [record.packet.psn for record in result.released if record.packet.plane == 1]
    assert result.counters["ERROR1"] == 1
    assert all(record.error == 1 for record in result.spilled if record.packet.plane == 1)
    assert result.packets[2].fate.startswith("error")


@pytest.mark.parametrize("header_length", [18, 4100])
def test_bad_header_takes_no_decision(header_length):
    print("a data packet of 256 B with header length %d is discarded at its first cell" % header_length)
    data = m.append_crc(m.build_header(0, header_length, 1) + bytes(236))
    entries = expect_zero() + [packet(0, 200.0, 0), (1, 600.0, data, "")]
    result = run(entries)
    assert result.counters["ERROR1"] == 1
    assert result.counters["ADMIT1"] + result.counters["SPILL1"] + result.counters["DROP1"] == 0
    assert not [record for record in result.spilled if record.packet.plane == 1]


def test_bad_packet_never_sets_e():
    entries = [(1, 200.0, corrupt(m.build_packet(700, 256)), ""), packet(2, 400.0, 900)]
    result = run(entries)
    assert [value for _, value in result.e_log] == [900]


def test_admitted_bad_packet_is_rewound():
    print("a bad 4096 B packet is admitted and rewound, then the next packet reuses its cells")
    bad = corrupt(m.build_packet(1, 4096), 3000)
    entries = expect_zero() + [packet(0, 200.0, 0), (0, 800.0, bad, ""), packet(0, 900.0, 1, 1024)]
    result = run(entries)
    assert released_psns(result) == [0, 1]
    assert result.released[1].data == entries[3][2]
    assert result.packets[3].start_cell == result.packets[2].start_cell
    assert result.counters["ADMIT0"] == 3
    assert result.counters["ERROR0"] == 1


def test_rewound_packet_pages_stay_held():
    print("plane 1 keeps the six pages of a rewound 4096 B packet, so a 64 B packet behind a cut to 4 pages spills")
    bad = corrupt(m.build_packet(1, 4096), 3000)
    entries = expect_zero() + [(1, 200.0 + 255 * m.PLANE_PERIOD_NS, bad, "")]
    entries += [write(700.0, m.REG_RESV_FIXED, 0x10100410, tag=1), write(710.0, m.REG_CTRL, 0x1F, tag=2)]
    entries += [packet(1, 900.0, 2, 64), packet(2, 1000.0, 0)]
    result = run(entries)
    assert result.counters["ADMIT1"] == 1
    assert result.counters["SPILL1"] == 1
    assert spilled(result) == [(1, 0, 0, 2)]
    assert released_psns(result) == [0]


def test_spilled_bad_packet_ends_with_error():
    bad = corrupt(m.build_packet(900, 512), 300)
    entries = expect_zero() + [packet(0, 200.0, 0), (1, 400.0, bad, "")]
    result = run(entries)
    assert spilled(result) == [(1, 0, 1, 900)]
    assert result.spilled[0].data == bad


def test_bad_packet_leaves_no_spill_mark():
    print("a corrupted in-window packet without room gets no spill mark")
    bad = corrupt(m.build_packet(1, 4096), 2000)
    entries = expect_zero() + [write(20.0, m.REG_RESV_FIXED, 0x14141402), write(30.0, m.REG_CTRL, 0x1F)]
    entries += [packet(1, 400.0, 0), (0, 800.0, bad, ""), packet(2, 420.0, 2), packet(3, 440.0, 3)]
    result = run(entries)
    assert result.counters["MARKS_PASSED"] == 0
    assert released_psns(result) == [0, 2, 3]


def test_reservation_cut_meets_admitted_4096_packet():
    print("plane 0's reservation is cut to 2 pages while it writes a 4096 B packet")
    entries = expect_zero()
    entries += [packet(0, 300.0 + 255 * m.PLANE_PERIOD_NS, 0, 4096)]
    entries += [write(400.0, m.REG_RESV_FIXED, 0x1E0E0E02, tag=1), write(410.0, m.REG_CTRL, 0x1F, tag=2)]
    entries += [packet(1 + k % 3, 700.0 + 120.0 * k, 1 + k, 4096) for k in range(6)]
    result = run(entries)
    assert result.violations == []
    assert released_psns(result) == list(range(7))
    assert result.released[0].data == entries[1][2]
    resv_now = result.read_register_raw(m.REG_RESV_NOW)
    assert [(resv_now >> (8 * p)) & 0x7F for p in range(4)] == [2, 14, 14, 30]


def test_reservations_never_overbook():
    print("alternating fixed and estimated reservations under load")
    entries = expect_zero()
    entries += sprayed(0, 200, 300.0, gap_ns=30.0, length=2048)
    entries += [write(1000.0 + 1500.0 * k, m.REG_CTRL, 0x1F if k % 2 == 0 else 0x0F, tag=k) for k in range(4)]
    result = run(entries)
    assert result.violations == []
    assert sorted(released_psns(result)) == released_psns(result)


def test_late_1024_packet_from_buffer_is_whole():
    print("a late 1024 B packet read back from the buffer while all planes spill")
    queued = packet(1, 150.0, 5, 1024)
    entries = expect_zero() + [queued, write(200.0, m.REG_EXPECT, 100)]
    entries += [packet(p, 300.0, 5000 + p, 1024) for p in range(4)]
    result = run(entries)
    late = [record for record in result.spilled if record.tid == 4]
    assert len(late) == 1 and late[0].error == 0 and late[0].late == 1
    assert late[0].data == queued[2]
    assert len([record for record in result.spilled if record.tid < 4]) == 4


def test_late_1024_packet_from_plane_is_whole():
    entries = expect_zero() + [write(20.0, m.REG_TIMEOUT, 64)]
    entries += [packet(0, 200.0, 0), packet(2, 250.0, 2), packet(1, 2000.0, 1, 1024)]
    result = run(entries)
    assert spilled(result) == [(1, 1, 0, 1)]
    assert result.spilled[0].data == entries[-1][2]


def test_late_read_waits_for_release_reads():
    print("the late copy of PSN 1 waits while the released copy's 128 cells take both read lanes")
    entries = expect_zero() + [packet(0, 200.0, 0), (1, 700.0, m.build_packet(1, 4096, seed=1))]
    entries += [(2, 700.0 + 30 * m.CORE_PERIOD_NS, m.build_packet(1, 4096, seed=2)), packet(3, 1500.0, 2)]
    result = run(entries)
    late = [record for record in result.spilled if record.tid == 4]
    assert len(late) == 1 and late[0].error == 0 and late[0].packet.plane == 2
    popped = m.ns_to_cycle(700.0) + m.Timing().ingress_cycles + m.Timing().descriptor_cycles
    first_late_cell = m.ns_to_cycle(late[0].time_ns) - 127
    assert first_late_cell >= popped + 64


def test_spill_cut_when_every_plane_spills():
    print("four planes spill 4096 B packets at line rate into one cell a cycle")
    entries = [packet(p, 400.0 + 255 * m.PLANE_PERIOD_NS, 5000 + 10 * p, 4096) for p in range(4)]
    result = run(entries)
    cut = [record for record in result.spilled if record.error]
    assert cut and result.counters["SPILL_CUT"] == len(cut)
    for record in cut:
        assert record.packet.data.startswith(record.data)
        assert len(record.data) % m.CELL_BYTES == 0


def test_spill_tready_low_drops_whole_packets():
    entries = expect_zero() + [packet(1, 200.0 + 200.0 * k, 5000 + k, 256) for k in range(3)]
    result = run(entries, stimulus=[(0, "spill_tready", 0)])
    assert result.counters["SPILL1"] == 1
    assert result.counters["DROP1"] == 2
    assert result.counters["SPILL_CUT"] == 1


def test_late_packet_cut_after_spill_timeout():
    entries = expect_zero() + [packet(0, 100.0, 0), packet(1, 150.0, 5, 1024), write(200.0, m.REG_EXPECT, 100)]
    entries += [packet(2, 400.0, 100)]
    result = run(entries, stimulus=[(250, "spill_tready", 0), (2000, "spill_tready", 1)])
    late = [record for record in result.spilled if record.tid == 4]
    assert len(late) == 1 and late[0].error == 1
    assert result.counters["SPILL_CUT"] == 1
    assert released_psns(result) == [0, 100]


def test_long_stall_drops_every_held_late_packet():
    print("six late 1024 B packets popped in a stall: four held, the one being read cut, the other three freed")
    entries = expect_zero() + [packet(1, 150.0 + 100.0 * k, 5 + k, 1024) for k in range(6)]
    entries += [write(800.0, m.REG_EXPECT, 100)]
    entries += [packet(0, 1500.0, 100), packet(3, 1500.0, 100)]
    entries += [packet(0, 3600.0, 101), packet(3, 3600.0, 101)]
    result = run(entries, stimulus=[(250, "spill_tready", 0), (4000, "spill_tready", 1)])
    late = [record for record in result.spilled if record.tid == 4]
    assert [(record.packet.psn, record.error) for record in late] == [(5, 1), (101, 0)]
    assert released_psns(result) == [100, 101]
    assert result.counters["LATE_SPILLED"] == 2
    assert result.counters["LATE_FREED"] == 6
    assert result.counters["SPILL_CUT"] == 1
    assert fates(result)[(3, 100)] == "late_freed"


def test_zero_spill_timeout_cuts_only_on_a_stall():
    print("SPILL_TIMEOUT 0 with spill_tready high leaves a late 1024 B packet whole")
    entries = expect_zero() + [write(20.0, m.REG_SPILL_TIMEOUT, 0)]
    entries += [packet(0, 100.0, 0), packet(1, 150.0, 5, 1024), write(200.0, m.REG_EXPECT, 100)]
    result = run(entries)
    late = [record for record in result.spilled if record.tid == 4]
    assert len(late) == 1 and late[0].error == 0
    assert result.counters["SPILL_CUT"] == 0


def test_descriptor_queue_full_spills_without_mark():
    print("E waits on a lost PSN while plane 1 queues 253 descriptors")
    entries = expect_zero() + [write(20.0, m.REG_TIMEOUT, 0xFFFF)]
    entries += [packet(1, 300.0 + 30.0 * k, 1 + k, 32) for k in range(260)]
    result = run(entries)
    assert result.counters["ADMIT1"] == 253
    assert result.counters["SPILL1"] == 7
    assert result.counters["MARKS_PASSED"] == 0


def test_plane_reset_cuts_packet_in_progress():
    print("plane 2 is reset while a 2048 B admitted packet arrives")
    entries = expect_zero() + [packet(0, 200.0, 0), packet(2, 500.0, 1, 2048), packet(2, 900.0, 2)]
    reset = [(m.ns_to_cycle(400.0), "reset", "plane2", m.ns_to_cycle(430.0))]
    result = run(entries, stimulus=reset)
    assert fates(result)[(2, 1)] == "cut"
    assert released_psns(result) == [0, 2]
    assert result.counters["ERROR2"] == 1
    assert result.planes[2].write == result.packets[3].start_cell + result.packets[3].cells


def test_plane_reset_cuts_packet_still_crossing_to_the_core_side():
    print("plane 2's 512 B packet ends 1 ns before its reset, while its last cells still cross the FIFO")
    entries = expect_zero() + [packet(0, 200.0, 0), packet(2, 499.0, 1, 512), packet(2, 900.0, 2)]
    reset = [(m.ns_to_cycle(500.0), "reset", "plane2", m.ns_to_cycle(530.0))]
    result = run(entries, stimulus=reset)
    assert fates(result)[(2, 1)] == "cut"
    assert released_psns(result) == [0, 2]
    assert result.counters["ADMIT2"] == 2
    assert result.counters["ERROR2"] == 1


def test_plane_reset_drops_packet_before_its_first_cell_reaches_the_core_side():
    print("plane 2's 64 B packet ends 1 ns before its reset, before its first cell reaches admission")
    entries = expect_zero() + [packet(0, 200.0, 0), packet(2, 499.0, 1, 64), packet(2, 900.0, 2)]
    reset = [(m.ns_to_cycle(500.0), "reset", "plane2", m.ns_to_cycle(530.0))]
    result = run(entries, stimulus=reset)
    assert fates(result)[(2, 1)] == "reset_dropped"
    assert released_psns(result) == [0, 2]
    assert result.counters["ADMIT2"] == 1
    assert result.counters["ERROR2"] == 0


def test_plane_reset_closes_spilled_packet_with_no_byte():
    print("plane 2's 512 B packet ahead of the window is being spilled when plane 2 is reset")
    entries = expect_zero() + [packet(0, 200.0, 0), packet(2, 500.0, 5000, 512)]
    reset = [(m.ns_to_cycle(480.0), "reset", "plane2", m.ns_to_cycle(510.0))]
    result = run(entries, stimulus=reset)
    record = [record for record in result.spilled if record.packet.psn == 5000][0]
    assert (record.tid, record.late, record.error) == (2, 0, 1)
    assert 0 < len(record.data) < 512 and len(record.data) % m.CELL_BYTES == 0
    assert record.packet.data.startswith(record.data)
    assert result.counters["ERROR2"] == 1
    assert result.counters["SPILL_CUT"] == 0


@pytest.mark.parametrize("plane_cycles, taken", [(8, False), (14, False), (19, True), (40, True)])
def test_plane_side_accepts_from_reset_end(plane_cycles, taken):
    print("a 32 B packet starts %d plane cycles after plane 1's reset rises" % plane_cycles)
    first_ns = 430.0 + plane_cycles * m.PLANE_PERIOD_NS
    entries = expect_zero() + [packet(1, first_ns + m.PLANE_PERIOD_NS, 0, 32), packet(2, 900.0, 1)]
    reset = [(m.ns_to_cycle(400.0), "reset", "plane1", m.ns_to_cycle(430.0))]
    result = run(entries, stimulus=reset)
    assert released_psns(result) == ([0, 1] if taken else [1])


def test_core_reset_clears_state():
    entries = expect_zero() + sprayed(0, 8, 200.0) + sprayed(600, 8, 2000.0, gap_ns=60.0)
    reset = [(m.ns_to_cycle(1000.0), "reset", "core", m.ns_to_cycle(1030.0))]
    result = run(entries, stimulus=reset)
    assert released_psns(result) == list(range(8)) + list(range(601, 608))
    assert (0, 0, 0, 600) in spilled(result)
    assert result.counters["RELEASED"] == 7


def test_core_reset_loses_packets_waiting_for_release():
    print("rel_tready is low, so four packets wait at the release port when the core is reset")
    entries = expect_zero() + sprayed(0, 4, 200.0)
    stimulus = [(0, "rel_tready", 0), (m.ns_to_cycle(1000.0), "reset", "core", m.ns_to_cycle(1030.0)),
                (m.ns_to_cycle(1100.0), "rel_tready", 1)]
    result = run(entries, stimulus=stimulus)
    assert released_psns(result) == []
    assert set(fates(result).values()) == {"lost"}


def beats_of(data, start_valid=True):
    beats = []
    for offset in range(0, len(data), 16):
        chunk = data[offset:offset + 16]
        keep = (1 << len(chunk)) - 1
        beats.append((True, chunk + bytes(16 - len(chunk)), keep, offset + 16 >= len(data)))
    return beats


def idle(count):
    return [(False, bytes(16), 0, False)] * count


def test_reset_mid_packet_drops_rest_of_packet():
    first = m.build_packet(5, 256)
    second = m.build_packet(6, 64)
    beats = beats_of(first) + beats_of(second)
    framed = m.frame_plane_beats(beats, reset_cycles=range(3, 6))
    assert [data for data, fault, _ in framed] == [second]


def test_payload_after_reset_cannot_set_e():
    print("after a core reset mid-packet a payload beat is taken as a header")
    payload = bytearray(m.build_packet(5, 512))
    forged = m.build_header(0, 512 - 96, 0x123456)
    payload[96:112] = forged
    payload = m.append_crc(bytes(payload[:-4]))
    beats = beats_of(payload)
    beats = beats[:4] + idle(2) + beats[6:]
    framed = m.frame_plane_beats(beats, reset_cycles=range(2, 5))
    assert len(framed) == 1
    fragment, fault, cycle = framed[0]
    assert fragment[:16] == forged

    entries = [(1, 200.0 + 1.28 * cycle, fragment, fault), packet(2, 900.0, 40)]
    result = run(entries)
    assert result.packets[0].good is False and "crc" in result.packets[0].reason
    assert [value for _, value in result.e_log] == [40]
    assert result.counters["ERROR1"] == 1


def test_crc_matches_ieee_reference():
    data = m.build_packet(3, 64)
    assert zlib.crc32(data[:-4]) == int.from_bytes(data[-4:], "little")
    assert m.Packet(0, 0, 0.0, data).good


def test_first_two_cells_wait_for_the_next_cell():
    print("the first two cells of a packet step a cycle before its next cell would reach admission")
    model = m.RlbModel([], m.Timing())
    ingress = m.Timing().ingress_cycles

    def beat(index, beats):
        return m.ns_to_cycle(800.0 - (beats - 1 - index) * m.PLANE_PERIOD_NS)

    cells = {}
    for length in (512, 64, 32):
        item = m.model_packets([packet(2, 800.0, 0, length)])[0]
        cells[length] = [model.cell_time(item, index) for index in range(min(item.cells, 4))]
    print(cells)
    assert cells[512] == [beat(3, 32) + ingress - 1, beat(5, 32) + ingress - 1, beat(5, 32) + ingress,
                          beat(7, 32) + ingress]
    assert cells[64] == [beat(3, 4) + ingress - 1, beat(3, 4) + ingress]
    assert cells[32] == [beat(1, 2) + ingress]
