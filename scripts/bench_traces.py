#!/usr/bin/env python3
# Bench runs checked against the reference model

import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CHECKER = os.path.join(ROOT, "model", "check_trace.py")
PENDING = os.path.join(ROOT, "signoff", "pending")
KEY_PREFIX = "trace/"
RUN_SECONDS = 600


def read_design():
    with open(os.path.join(ROOT, "design.json"), encoding="utf-8") as handle:
        return json.load(handle)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def listed_misses():
    misses = {}
    with open(PENDING, encoding="utf-8") as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0].startswith(KEY_PREFIX):
                misses[fields[0][len(KEY_PREFIX):]] = fields[1].strip() if len(fields) > 1 else ""
    return misses


def simulate(bench, out, name, plusargs, period_ns):
    log = os.path.join(out, name + ".log")
    command = [bench] + plusargs.split() + ["+trace", "+period_ns=%g" % period_ns]
    with open(log, "w", encoding="utf-8") as handle:
        try:
            done = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return log, "the simulation ran past %d s" % RUN_SECONDS
    if done.returncode != 0:
        return log, "the simulation exited with %d" % done.returncode
    return log, None


def check(log):
    done = subprocess.run([sys.executable, CHECKER, log], cwd=ROOT, capture_output=True, text=True,
                          timeout=RUN_SECONDS)
    with open(log[:-len(".log")] + ".check", "w", encoding="utf-8") as handle:
        handle.write(done.stdout + done.stderr)
    lines = done.stdout.splitlines()
    if done.returncode == 0 and lines and lines[-1] == "check_trace: PASS":
        return None
    failures = [line[len("check_trace: FAIL "):] for line in lines if line.startswith("check_trace: FAIL ")]

    # Report a crash of the checker as such, never as a disagreement
    if done.returncode != 1 or not failures:
        last = (done.stderr.strip().splitlines() or ["no output"])[-1]
        return "the checker stopped with %d (%s)" % (done.returncode, last)
    return failures[0] if len(failures) == 1 else "%s, and %d more" % (failures[0], len(failures) - 1)


def trace_run(bench, out, name, plusargs, period_ns):
    log, problem = simulate(bench, out, name, plusargs, period_ns)
    return problem or check(log)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run every bench run with +trace and check its trace.")
    parser.add_argument("--sources", action="store_true", help="print the bench's source files and stop")
    parser.add_argument("--bench", help="the built bench")
    parser.add_argument("--out", default="build/trace", help="folder of the logs")
    parser.add_argument("-j", "--jobs", type=int, default=3)
    arguments = parser.parse_args(argv)
    design = read_design()

    # List the sources for the build
    if arguments.sources:
        print(" ".join(design["files"] + design["bench"]["files"]))
        return 0
    if not arguments.bench or not os.access(arguments.bench, os.X_OK):
        print("bench_traces: FAIL, no built bench at %s" % arguments.bench, flush=True)
        return 1

    # Take the runs and the first clock's period, as the sign-off runs them
    runs = [(run_name(plusargs), plusargs) for plusargs in design["bench"]["plusargs"]]
    period_ns = design["clocks"][0]["period_ns"]
    misses = listed_misses()
    os.makedirs(arguments.out, exist_ok=True)
    print("bench_traces: %d runs, %d listed as misses" % (len(runs), len(misses)), flush=True)

    # Simulate and check each run
    def one(run):
        name, plusargs = run
        problem = trace_run(os.path.abspath(arguments.bench), os.path.abspath(arguments.out), name, plusargs,
                            period_ns)
        if problem is None and name in misses:
            verdict = "FAIL"
            problem = "passes, so its row in signoff/pending must be removed"
        elif problem is None:
            verdict = "PASS"
        else:
            verdict = "MISS" if name in misses else "FAIL"
        print("bench_traces: %-4s %s%s" % (verdict, name, ": " + problem if problem else ""), flush=True)
        return name, verdict

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        verdicts = dict(pool.map(one, runs))

    # Flag rows of runs that no longer exist
    for name in sorted(set(misses) - set(verdicts)):
        print("bench_traces: FAIL %s: listed in signoff/pending but not a bench run" % name, flush=True)
        verdicts[name] = "FAIL"

    counts = {verdict: list(verdicts.values()).count(verdict) for verdict in ("PASS", "MISS", "FAIL")}
    print("bench_traces: %d passed, %d listed misses, %d failed" % (counts["PASS"], counts["MISS"],
                                                                    counts["FAIL"]), flush=True)
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
