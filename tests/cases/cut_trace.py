#!/usr/bin/env python3
# Short trace cases from a bench log

import argparse
import sys


def event_ns(fields):
    if fields[1] == "IN":
        return float(fields[3])
    if fields[1] == "REL":
        return float(fields[2])
    if fields[1] == "SPILL":
        return float(fields[5])
    if fields[2] == "reset":
        return float(fields[4])
    return float(fields[3])


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cut the start of a bench trace, optionally with one release late.")
    parser.add_argument("log", help="bench log written under +trace")
    parser.add_argument("--run", required=True, help="the run's plusargs, for the header")
    parser.add_argument("--end-ns", type=float, required=True, help="time of the new end line")
    parser.add_argument("--late", type=int, nargs=2, metavar=("INDEX", "PLACES"),
                        help="send release INDEX that many places later, keeping the release times")
    arguments = parser.parse_args(argv)

    # Keep every trace line up to the cut
    kept = []
    with open(arguments.log, encoding="utf-8") as handle:
        for line in handle:
            fields = line.split()
            if "TRACE" not in fields:
                continue
            fields = fields[fields.index("TRACE"):]
            if fields[1:3] == ["CFG", "end"]:
                break
            if event_ns(fields) <= arguments.end_ns:
                kept.append(fields)

    # Move one packet's bytes along the release stream
    note = ""
    if arguments.late:
        index, places = arguments.late
        releases = [fields for fields in kept if fields[1] == "REL"]
        if index + places >= len(releases):
            print("cut_trace: only %d releases before the cut" % len(releases), file=sys.stderr)
            return 1
        data = [fields[3] for fields in releases]
        data.insert(index + places, data.pop(index))
        for fields, packet in zip(releases, data):
            fields[3] = packet
        note = ", with release %d sent %d places later" % (index, places)

    print("# Written by tests/cases/cut_trace.py from the bench run %s, cut at %.3f ns%s" %
          (arguments.run, arguments.end_ns, note))
    for fields in kept:
        print(" ".join(fields))
    print("TRACE CFG end %.3f" % arguments.end_ns)
    return 0


if __name__ == "__main__":
    sys.exit(main())
