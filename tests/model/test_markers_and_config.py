# Skew estimator and configuration in the reference model

import rlb_model as m
from helpers import config, packet, read, run, write


def marker(plane, time_ns, number):
    return (plane, time_ns, m.build_marker(number))


def targets(times, enabled=(0, 1, 2, 3)):
    latest = max(times[p] for p in enabled)
    weights = {p: min(latest - times[p], 4095) + 128 for p in enabled}
    total = sum(weights.values())
    return [(10 + 24 * weights[p] // total if total else 16) if p in enabled else 10 for p in range(4)]


def resv_now(result):
    value = result.read_register_raw(m.REG_RESV_NOW)
    return [(value >> (8 * p)) & 0x7F for p in range(4)]


def test_equal_offsets_give_sixteen_pages():
    entries = [marker(p, 300.0, 9) for p in range(4)]
    result = run(entries)
    assert result.offsets == [0, 0, 0, 0]
    assert result.marker_value == (1 << 31) | 9
    assert resv_now(result) == [16, 16, 16, 16]


def test_skew_formula_and_offsets():
    print("markers arrive 0, 400, 1000 and 2500 ns after plane 0's")
    arrival_ns = [300.0, 700.0, 1300.0, 2800.0]
    entries = [marker(p, arrival_ns[p], 3) for p in range(4)]
    result = run(entries)
    cycles = [m.ns_to_cycle(t) for t in arrival_ns]
    assert result.offsets == [c - min(cycles) for c in cycles]
    assert resv_now(result) == targets(cycles)
    assert sum(resv_now(result)) <= m.PAGES


def test_skew_lead_is_capped():
    arrival_ns = [300.0, 300.0, 300.0, 9000.0]
    entries = [marker(p, arrival_ns[p], 4) for p in range(4)]
    result = run(entries)
    cycles = [m.ns_to_cycle(t) for t in arrival_ns]
    assert resv_now(result) == targets(cycles)
    assert resv_now(result)[3] == 10 + 24 * 128 // (3 * (4095 + 128) + 128)


def test_round_abandoned_by_new_number():
    print("plane 0 reports marker 5 and then marker 6 before the round completes")
    entries = [marker(0, 300.0, 5), marker(1, 310.0, 5), marker(0, 600.0, 6)]
    entries += [marker(p, 700.0 + 100.0 * p, 6) for p in (1, 2, 3)]
    entries += [marker(2, 1500.0, 5)]
    result = run(entries)
    cycles = [m.ns_to_cycle(t) for t in (600.0, 800.0, 900.0, 1000.0)]
    assert result.marker_value == (1 << 31) | 6
    assert result.offsets == [c - min(cycles) for c in cycles]


def test_disabled_plane_left_out_of_markers():
    entries = [write(10.0, m.REG_CTRL, 0x7)]
    entries += [marker(p, 300.0 + 100.0 * p, 2) for p in range(3)]
    result = run(entries)
    cycles = {p: m.ns_to_cycle(300.0 + 100.0 * p) for p in range(3)}
    assert resv_now(result) == targets(cycles, enabled=(0, 1, 2))


def test_fixed_reservations_override_estimate():
    entries = [write(10.0, m.REG_RESV_FIXED, 0x08101018), write(20.0, m.REG_CTRL, 0x1F)]
    entries += [marker(p, 300.0 + 400.0 * p, 1) for p in range(4)]
    result = run(entries)
    assert resv_now(result) == [0x18, 0x10, 0x10, 0x08]


def test_round_under_fixed_reservations_sets_no_targets():
    print("round 1 books its targets, round 2 completes under CTRL[4], then CTRL[4] returns to 0")
    first_ns = [1300.0, 300.0, 300.0, 300.0]
    second_ns = [3000.0, 3400.0, 3200.0, 3600.0]
    entries = [marker(p, first_ns[p], 1) for p in range(4)]
    entries += [write(2000.0, m.REG_RESV_FIXED, 0x08101018, tag=1), write(2100.0, m.REG_CTRL, 0x1F, tag=2)]
    entries += [marker(p, second_ns[p], 2) for p in range(4)]
    entries += [write(5000.0, m.REG_CTRL, 0x0F, tag=3)]
    result = run(entries)
    first = targets([m.ns_to_cycle(t) for t in first_ns])
    second = targets([m.ns_to_cycle(t) for t in second_ns])
    assert first != second
    assert result.marker_value == (1 << 31) | 2
    assert result.offsets == [m.ns_to_cycle(t) - m.ns_to_cycle(3000.0) for t in second_ns]
    assert resv_now(result) == first


def test_targets_after_core_reset_ignore_earlier_rounds():
    print("a round books its targets, a core reset follows, then CTRL[4] goes to 1 and back to 0")
    arrival_ns = [1300.0, 300.0, 300.0, 300.0]
    entries = [marker(p, arrival_ns[p], 1) for p in range(4)]
    entries += [write(3000.0, m.REG_CTRL, 0x1F, tag=1), write(3100.0, m.REG_CTRL, 0x0F, tag=2)]
    reset = [(m.ns_to_cycle(2000.0), "reset", "core", m.ns_to_cycle(2030.0))]
    result = run(entries, stimulus=reset)
    assert resv_now(result) == [16, 16, 16, 16]


def response_fields(record):
    data = record.data
    return {"value": int.from_bytes(data[20:24], "little"), "status": data[28],
            "tag": int.from_bytes(data[24:28], "little")}


def test_config_commands_and_responses():
    print("reading and writing the configuration registers")
    entries = [
        read(10.0, m.REG_ID, tag=1),
        write(40.0, m.REG_TIMEOUT, 0x12345, tag=2),
        read(70.0, m.REG_TIMEOUT, tag=3),
        write(100.0, m.REG_ID, 5, tag=4),
        read(130.0, 0x0200, tag=5),
        config(160.0, 7, m.REG_CTRL, 0, tag=6),
        write(190.0, m.REG_RESV_FIXED, 0x20202020, tag=7),
        read(220.0, m.REG_RESV_FIXED, tag=8),
        read(250.0, m.REG_EXPECT, tag=9),
    ]
    result = run(entries)
    fields = [response_fields(record) for record in result.responses]
    assert [field["tag"] for field in fields] == list(range(1, 10))
    assert fields[0] == {"value": m.ID_VALUE, "status": 0, "tag": 1}
    assert fields[1]["value"] == 0x2345 and fields[2]["value"] == 0x2345
    assert fields[3]["status"] == m.STATUS_ADDRESS
    assert fields[4]["status"] == m.STATUS_ADDRESS
    assert fields[5]["status"] == m.STATUS_OPCODE and fields[5]["value"] == 0xF
    assert fields[6]["status"] == m.STATUS_REFUSED and fields[7]["value"] == 0x10101010
    assert fields[8]["value"] == 0
    for record in result.responses:
        assert len(record.data) == 32 and record.data[29:] == bytes(3)


def test_config_on_other_planes_dropped():
    entries = [(2, 10.0, m.build_config(0, m.REG_ID, 0, 1))]
    result = run(entries)
    assert result.responses == []
    assert result.counters["CFG_DROPPED"] == 1


def test_fourth_response_dropped_while_stalled():
    print("rel_tready is low while four commands arrive: one in the output register, two waiting")
    entries = [read(10.0 + 30.0 * k, m.REG_ID, tag=k) for k in range(4)]
    result = run(entries, stimulus=[(0, "rel_tready", 0), (1000, "rel_tready", 1)])
    assert [response_fields(record)["tag"] for record in result.responses] == [0, 1, 2]
    assert result.counters["CFG_DROPPED"] == 1
    assert min(record.time_ns for record in result.responses) >= m.cycle_to_ns(1000)


def test_stalled_packet_holds_the_output_register():
    print("a released packet waits in the output register, so a response that comes later follows it")
    entries = [write(10.0, m.REG_EXPECT, 0, tag=1), packet(1, 300.0, 0, 256), read(400.0, m.REG_ID, tag=2)]
    result = run(entries, stimulus=[(m.ns_to_cycle(250.0), "rel_tready", 0), (1000, "rel_tready", 1)])
    response = [record for record in result.responses if response_fields(record)["tag"] == 2][0]
    assert response.time_ns > result.released[0].time_ns


def test_response_between_packets():
    entries = [write(10.0, m.REG_EXPECT, 0)]
    entries += [packet(1, 600.0, 0, 4096), packet(2, 620.0, 1, 4096), read(610.0, m.REG_ID, tag=3)]
    result = run(entries)
    response = [record for record in result.responses if response_fields(record)["tag"] == 3][0]
    for record in result.released:
        beats = -(-len(record.data) // 64)
        start_ns = record.time_ns - (beats - 1) * m.CORE_PERIOD_NS
        assert not start_ns <= response.time_ns <= record.time_ns


def test_counter_readback():
    entries = [write(10.0, m.REG_EXPECT, 0), packet(1, 300.0, 0), packet(1, 400.0, 5000)]
    entries += [read(800.0, 0x0040 + 16, tag=1), read(830.0, 0x0044 + 16, tag=2), read(860.0, 0x0080, tag=3)]
    result = run(entries)
    assert [response_fields(record)["value"] for record in result.responses[1:]] == [1, 1, 1]


def test_timed_register_read_long_after_its_last_change():
    print("RESV_NOW has held its reset value for 2 us when it is read")
    result = run([read(2000.0, m.REG_RESV_NOW, tag=1)])
    accepted = result.responses[0].accepted_values
    assert accepted[0] == "timed"
    assert result.timed_values(accepted[1], accepted[2]) == {0x10101010}


def test_missed_marker_on_the_earliest_plane_does_not_stop_rounds():
    print("plane 0 is earliest and misses marker 10; marker 11 must still complete a round")
    entries = [marker(p, 300.0 + 100.0 * p, 10) for p in (1, 2, 3)]
    entries += [marker(p, 2000.0 + 100.0 * p, 11) for p in range(4)]
    result = run(entries)
    assert result.marker_value == (1 << 31) | 11
    cycles = [m.ns_to_cycle(2000.0 + 100.0 * p) for p in range(4)]
    assert result.offsets == [c - cycles[0] for c in cycles]


def test_raise_takes_whole_room_at_the_plane_turn():
    print("fixed reservations of 10, 10, 24 and 20 pages: planes 2 and 3 are raised each in one step at their turns")
    entries = [write(10.0, m.REG_RESV_FIXED, 0x14180A0A, tag=1), write(40.0, m.REG_CTRL, 0x1F, tag=2)]
    result = run(entries)
    assert resv_now(result) == [10, 10, 24, 20]
    for p, target in ((2, 24), (3, 20)):
        values = result.resv_history[p].values
        assert values[-2:] == [16, target]
    raised = [result.resv_history[p].times[-1] for p in (2, 3)]
    assert raised[1] - raised[0] == 2
