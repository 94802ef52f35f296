#!/usr/bin/env python3
# Release rate over plane-latency arrangements
import argparse
import itertools
import json
import random
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

GOAL_GBPS = 396.0

parser = argparse.ArgumentParser()
parser.add_argument("--cases", default="tests/cases/release_arrangements.txt")
parser.add_argument("--out", default="build/release_sweep")
parser.add_argument("--seeds", default="1")
parser.add_argument("--random", type=int, default=0, help="arrangements drawn within the 1 us skew")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--csv", help="write every run's figures to this file")
parser.add_argument("--reuse", action="store_true", help="run the bench already built in --out")
args = parser.parse_args()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# Build the bench from the design's file list, with the project's SRAM and clock gate models
design = json.loads(Path("design.json").read_text())
models = ["tests/unit/fakeram7_256x256.sv", "tests/unit/fakeram7_256x34.sv", "tests/unit/ICGx1_ASAP7_75t_R.sv"]
sources = models + design["files"] + design["bench"]["files"]
bench = out / "obj" / "bench"
if args.reuse and bench.exists():
    print(f"release_sweep: reusing the bench in {out}", flush=True)
else:
    print(f"release_sweep: building the bench in {out}", flush=True)
    bench.unlink(missing_ok=True)
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", design["bench"]["top"],
         "--Mdir", str(out / "obj"), "-o", "bench", "-j", str(args.jobs), "-O1"] + sources,
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "build.log").write_text(build.stdout)
    if build.returncode != 0 or not bench.exists():
        print(build.stdout[-3000:])
        sys.exit("release_sweep: FAIL, the bench did not build")

# Read the latency sets and expand each into its distinct arrangements
arrangements = []
for line in Path(args.cases).read_text().splitlines():
    line = line.split("#")[0].strip()
    if not line:
        continue
    fields = line.split()
    if len(fields) != 4 or not all(f.isdigit() for f in fields):
        sys.exit(f"release_sweep: FAIL, cannot read the line '{line}' of {args.cases}")
    for order in sorted(set(itertools.permutations(int(f) for f in fields))):
        if order not in arrangements:
            arrangements.append(order)

# Draw further arrangements with one plane at 0 and the others anywhere within 781 plane cycles
draw = random.Random(21)
for _ in range(args.random):
    latencies = [0] + [draw.randrange(0, 782) for _ in range(3)]
    draw.shuffle(latencies)
    arrangements.append(tuple(latencies))
seeds = [int(s) for s in args.seeds.split(",")]
print(f"release_sweep: {len(arrangements)} arrangements, seeds {seeds}", flush=True)


# Run one arrangement and read its figures from the log
def run(job):
    seed, latencies = job
    name = f"seed{seed}_" + "_".join(str(v) for v in latencies)
    plusargs = ["+test=workload", f"+seed={seed}", "+latencies=" + ",".join(str(v) for v in latencies)]
    try:
        result = subprocess.run([str(bench.resolve())] + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=300)
        log = result.stdout
    except subprocess.TimeoutExpired as error:
        log = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        log += "\nrelease_sweep: time-out\n"
    (out / f"{name}.log").write_text(log)
    rate = re.search(r"^FIGURE release_gbps (\S+)", log, re.M)
    resv = re.search(r"reservations (0x[0-9a-f]+)", log)
    # Count the good packets that were not released; the bench stops at its 25th failure
    unreleased = str(len(re.findall(r"was not released", log)))
    if len(re.findall(r"^BENCH FAIL \[", log, re.M)) >= 25:
        unreleased += "+"
    verdict = "PASS" if re.search(r"^BENCH PASS", log, re.M) and not re.search(r"^BENCH FAIL", log, re.M) else "FAIL"
    # Sum the leads on the latest plane, in core cycles (1.5 per plane cycle)
    leads = round(1.5 * sum(max(latencies) - v for v in latencies))
    row = {"seed": seed, "latencies": latencies, "leads": leads, "gbps": float(rate.group(1)) if rate else None,
           "reservations": resv.group(1) if resv else "-", "unreleased": unreleased, "bench": verdict}
    figure = row["gbps"] if row["gbps"] is not None else "no figure"
    print(f"release_sweep: seed {seed} latencies {' '.join(str(v) for v in latencies):>16}  leads {leads:>5}  "
          f"{figure:>8}  unreleased {unreleased:>3}  {verdict}", flush=True)
    return row


jobs = [(seed, latencies) for seed in seeds for latencies in arrangements]
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    rows = list(pool.map(run, jobs))
(out / "rates.json").write_text(json.dumps(rows, indent=1))

# Write the table of runs
if args.csv:
    lines = [f"# Written by scripts/release_sweep.py {' '.join(sys.argv[1:])}; do not edit",
             "seed,latency0,latency1,latency2,latency3,leads_cycles,release_gbps,unreleased,reservations,bench"]
    for r in sorted(rows, key=lambda r: (r["seed"], r["leads"], r["latencies"])):
        lines.append(",".join(str(v) for v in [r["seed"], *r["latencies"], r["leads"], r["gbps"], r["unreleased"],
                                                r["reservations"], r["bench"]]))
    Path(args.csv).write_text("\n".join(lines) + "\n")

# Summarize: a run without a figure counts as a miss
missing = [r for r in rows if r["gbps"] is None]
rates = [r["gbps"] for r in rows if r["gbps"] is not None]
below = [r for r in rows if r["gbps"] is not None and r["gbps"] < GOAL_GBPS]
if rates:
    print(f"release_sweep: lowest {min(rates):.2f} Gb/s, median {statistics.median(rates):.2f} Gb/s, "
          f"highest {max(rates):.2f} Gb/s over {len(rates)} runs")
print(f"release_sweep: {len(below)} runs below {GOAL_GBPS:.0f} Gb/s, {len(missing)} without a figure, "
      f"{sum(r['bench'] == 'FAIL' for r in rows)} bench failures")
if below or missing or any(r["bench"] == "FAIL" for r in rows):
    print("release_sweep: FAIL")
    sys.exit(1)
print("release_sweep: PASS")
