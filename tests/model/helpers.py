# Stimulus helpers for the model tests

import rlb_model as m

BEAT_NS = m.PLANE_PERIOD_NS


def duration_ns(length):
    return (max(1, -(-length // m.BEAT_BYTES)) - 1) * BEAT_NS


def config(time_ns, opcode, address, data=0, tag=0):
    return (0, time_ns, m.build_config(opcode, address, data, tag))


def write(time_ns, address, data, tag=0):
    return config(time_ns, 1, address, data, tag)


def read(time_ns, address, tag=0):
    return config(time_ns, 0, address, 0, tag)


def packet(plane, time_ns, psn, length=256, **options):
    return (plane, time_ns, m.build_packet(psn, length, **options))


def sprayed(first_psn, count, start_ns, gap_ns=40.0, skew_ns=(0.0, 0.0, 0.0, 0.0), length=256, planes=4):
    entries = []
    for index in range(count):
        plane = index % planes
        entries.append(packet(plane, start_ns + index * gap_ns + skew_ns[plane], first_psn + index, length))
    return sorted(entries, key=lambda entry: entry[1])


def released_psns(result):
    return [record.packet.psn for record in result.released]


def spilled(result):
    return [(record.tid, record.late, record.error, record.packet.psn) for record in result.spilled]


def fates(result):
    return {(packet.plane, packet.psn): packet.fate for packet in result.packets if packet.kind == "data"}


def run(entries, **options):
    result = m.run_model(entries, **options)
    assert not result.violations, result.violations[:3]
    return result


def trace_lines(entries, result, shift_ns=0.0, end_ns=None):
    lines = ["bench: start"]
    for plane, time_ns, data, *fault in entries:
        suffix = (" " + fault[0]) if fault and fault[0] else ""
        lines.append("TRACE IN %d %.3f %s%s" % (plane, time_ns, data.hex(), suffix))
    for record in result.released:
        lines.append("TRACE REL %.3f %s" % (record.time_ns + shift_ns, record.data.hex()))
    for record in result.spilled:
        lines.append("TRACE SPILL %d %d %d %.3f %s" % (record.tid, record.late, record.error,
                                                      record.time_ns + shift_ns, record.data.hex()))
    for record in result.responses:
        lines.append("TRACE CFG response %.3f %s" % (record.time_ns + shift_ns, record.data.hex()))
    last = max([record.time_ns for record in result.released + result.spilled + result.responses] + [0.0])
    lines.append("TRACE CFG end %.3f" % (end_ns if end_ns is not None else last + 2000.0))
    lines.append("bench: done")
    return lines
