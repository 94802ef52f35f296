# Amur-RLB

Amur-RLB is the receive landing buffer of one 400 Gb/s host port of a multi-plane SmartNIC, built in ASAP7. Packets of
a message arrive sprayed over four 100 Gb/s network planes with different latencies. The block checks every packet
(CRC-32, length, framing), lands it in a 64 KB buffer of eight 256x256 SRAM banks and releases the packets to host DMA
in sequence order on a 512-bit stream. Late packets, and packets that find no room, leave on a 256-bit spill stream.
Four plane partitions (`rlb_plane`, hardened once) sit under the top (`amur_rlb`), which holds the banks, four 256x34
descriptor queues, the release head, the read scheduler, the spill unit, the skew estimator and the configuration
unit. The core runs at 853 ps and the planes at 1280 ps.

![The partition rlb_plane after routing and sign-off: 101.0 by 68.0 um](runs/plane_third_route_layout.png)

The partition `rlb_plane` as signed off with its plane-side hold budgets counted from the port (RTL of 158967f,
`runs/plane_port_hold.rst`). The top's layout after its first detailed route, as signed off (FAIL) in
`runs/top_second_pass.rst`, is `runs/top_second_pass_layout.png`, and its congestion map
`runs/top_second_pass_congestion.png`.

## Status

Not signed off. The partition passes the full sign-off (SIGNOFF PASS, 26 checks) and the project's own checks on the
RTL of 158967f, at which the RTL is frozen (coverage 99.6% of lines and 99.1% of branches). The top has been taken
through clock trees, global route (overflow 25,240), two passes of detailed routing (16,846 violations left), fill,
GDS and views, and signed off in full in both modes: SIGNOFF FAIL, 21 checks passed and routing, IR, DRC, LVS (439 shorts), slack,
clocks, electrical and levels missed, each listed in `signoff/pending` (`runs/top_second_pass.rst`). That top was built on the partition of
the previous budgets (sign-off `runs/plane_signoff_pass.rst`); the partition of HEAD holds its plane inputs itself,
and the top has not yet been placed on it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 passed | `runs/plane_port_hold.rst`, bc4a16c |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 passed; routing, ir, drc, lvs, slack, clocks, electrical, levels failed | `runs/top_second_pass.rst`, flow c49ae78 |
| Release throughput (bench `workload`) | at least 396 Gb/s | 398.4 Gb/s (seed 1) | sign-off `bench`, RTL 158967f |
| Release throughput over 152 latency arrangements within 1 us | at least 396 Gb/s | lowest 333.6, median 396.6 (seed 1), 61 below | `make release-sweep`, `runs/release_arrangements.rst`, RTL 158967f |
| Bench runs passing (sign-off `bench` on the top) | all | 19 of 19 items | top sign-off, `runs/top_second_pass.rst` |
| Admission unit bench (`rlb_admit_tb`) | every seed passes | 8 of 8 seeds in `make test-unit`, 300 of 300 seeds once | `runs/admit_unit_bench.rst`, RTL 158967f |
| Mutants caught, top / partition | 85% all, 70% control | pass on both | top and partition sign-off runs above |
| RTL coverage, lines / branches | 90% | 99.6% / 99.1% | sign-off `coverage` on the top, RTL 158967f |
| Partition cells at synthesis | 40,000 planned, at most 60,000 | 19,993 | partition sign-off `size` |
| Top cells at synthesis | 38,000 planned, at most 57,000 | 55,702 | `make place-top`, 158967f |
| Routed setup / hold, partition | slack at least 0 | +7.3 ps / +6.4 ps | `runs/plane_port_hold.rst` |
| Routed setup / hold, top (SS func) | slack at least 0 | -640.8 ps / -304.4 ps | top sign-off, `runs/top_second_pass.rst` |
| Partition DRC and LVS | clean | pass | `runs/plane_port_hold.rst` |
| Top DRC and LVS | clean | fail: 16,846 router violations left, 439 shorts | `runs/top_second_pass.rst` |
| Partition aspect and utilization | 3:2, 58% | 1.501, 58.2% routed (58.6% with the new budgets, own check not rerun) | own check, `runs/plane_signoff_pass.rst` |
| Hold buffers, partition / top | under 8% / 10% of cell area | 0.42% / 1.55% (1,981 buffers) | own check on the final views, `runs/top_second_pass.rst` |
| SLVT share, partition / top | at most 28% | 0.61% / 3.42% | own check on the final views |
| Core insertion and skew, partition | 600 ps, 80 ps | 152.3 to 160.6 ps, 8.4 ps | own check, `runs/plane_signoff_pass.rst` |
| Plane insertion and skew, partition | 350 ps, 80 ps | 130.1 to 143.5 ps, 13.4 ps | own check, `runs/plane_signoff_pass.rst` |
| Core insertion and skew, top registers (SS) | 600 ps, 80 ps | 459.5 to 562.4 ps, 102.8 ps after the tree (FF 70.7 ps); 465.1 to 950.6 ps, 485.5 ps routed | flow report, 81df34e; own check on the final views |
| Bank clocks ahead of the partition registers (SS) | 55 ps, within 20 | -34.0 to 166.1 ps | flow report after the tree, 7b97897 |
| Top global route overflow | 0 | 25,240 after the tree (21,101 before it) | `runs/top_second_pass.rst`, 0c6a966 |
| Core skew across levels | 100 ps | 389.8 (FF) to 485.5 ps (SS) in both modes, FAIL at every corner | own flat timing, `runs/own_checks.rst` |
| Four-state reset and scan shift on netlists | no unknown control output; every chain shifts | pass on both levels' final netlists | own checks, `runs/top_second_pass.rst` |
| Top channels | at most 12 um | 12 um | own floorplan check on the final database |
| Static IR drop, partition / top | 1% / 2% | pass / fail, 3.40% at a descriptor SRAM | `runs/plane_port_hold.rst`, top sign-off |

## Open items

- The top's global route overflows by 25,240 after its tree (`runs/top_second_pass.rst`): horizontal demand
  across the bank row, where the SRAMs leave only M6 to horizontal wires, and long nets from the top's logic to
  the partitions' north pins across it. Clock nets are among them, so the routed tree spans 465 to 951 ps at SS.
  The detailed route was bounded to two passes and left 16,846 violations (439 shorts in LVS); the antenna repair
  and the ECO's repair wait for a clean route and did not run. The floorplan of the bank row has to change before
  the top can close.
- Hold buffers on the plane inputs had caused the earlier overflow of about 147,000: the top's repair now keeps
  the nets that join ports to partition pins alone. The partition now holds its plane inputs against the port's
  edge (`runs/plane_port_hold.rst`, SIGNOFF PASS); the top has not been rebuilt on that partition, so the routed
  top still misses hold there (-71.9 ps at SS in the flat timing).
- The top's register tree spans 102.8 ps at SS after balancing (limit 80; FF 70.7 ps). The spill buffers' gating
  check misses setup by 57.1 ps after the tree.
- The SRAM clock pins come -34.0 to 166.1 ps ahead of the partition registers (target 55 within 20): the hang's
  estimate of long wires is poor, and each round picks another tap.
- The flat timing across levels (`scripts/flat_timing.tcl`) now reads each level's own constraints and applies the
  partition's bounds on its clock crossings to each instance, and it times shift mode with the clock gates open.
  On the routed top it fails at every corner and mode on the top's own figures (`runs/own_checks.rst`): core
  insertion up to 950.6 ps with 485.5 ps of skew, setup -649.0 ps and hold -304.4 ps at SS, and -71.9 ps of hold
  at the plane scan inputs. The crossings meet their bound with at least 342.8 ps to spare.
- RTL freeze is declared at 158967f, so further function changes go through an ECO patch.
- The 64 pages hold the workload's plane leads only while they sum to at most about 1,920 core cycles (DR-21,
  `runs/release_arrangements.rst`). Beyond that, still within the 1 us skew, an early or middle plane's long packet
  finds its reservation full and spills: over 152 arrangements at seed 1, `make release-sweep` gives 333.6 Gb/s at
  worst and 396.6 at the median, with 61 below the goal. The bench's own arrangement at seed 1 (leads of 2,049
  cycles) gives 398.4 Gb/s. With the packets of seeds 2 to 4, the end point of the measured window moves the figure
  by up to about 1%, and 43 runs that lose no packet measure 394.6 to 395.8 Gb/s.
- The top is at 55,702 cells against the size bar of 57,000 (1.5 times the planned 38,000), 2.9 times the
  requirements' estimate of 19,000 for the top.
- The Murphi models run at two planes and a window of two, not at four planes (a four-plane model did not finish in
  five minutes); what they leave out is in `model/murphi/README.rst`.
- The release head was changed after the RTL freeze (DR-23, bench run `corrupt_jump`, `runs/corrupt_header_jump.rst`):
  rule 4 no longer jumps to a packet that is still arriving, so a corrupted header can't move E. The sign-off's
  bench, mutants and coverage checks pass with the change, but the top has not been synthesized or built with it.
  The partitions are untouched.
- The reference model has checked two bench traces by hand (`model/check_trace.py`); the check is not yet part of
  `make test`.

## Using the repository

You need the installed tools of the ASAP7 flow machine: Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog, Python 3 with pytest, the `signoff` command (the project's sign-off, which this repository
does not contain), and `rumur` for the Murphi models. `.ci/run` installs pytest if it is missing.

Test command: `make test`. It runs the sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage` on the top (which also tests the
partition where it stands, as `dut.u_plane0`), the partition's admission unit bench from eight seeds (`make test-unit`,
about 15 s), the reference model's tests with the trace cases in `tests/cases/`, every bench run again with `+trace`
and its trace checked against the reference model (`make test-trace`, 80 s on three cores), the partition's flow
through global placement with the flow's own stops and the floorplan check, and `signoff run --early` on both levels.
`.ci/run` calls it. Four of the twelve bench traces agree with the model. The other eight disagree and are listed in
`signoff/pending` under `trace/`, so they are reported as misses and do not fail the step (`model/README.rst`).

Other targets: `make model` (Murphi models, outside CI, about ten minutes), `make place-plane`, `make place-top`,
`make groute-top` (a diagnostic global route of the placed top; its floorplan is chosen by `TOP_FLOORPLAN`),
`make final-plane` and `make handoff-plane` (the partition to GDS and its routed views), `make signoff-plane`,
`make cts-top`, `make route-top`, `make final-top` and `make handoff-top` (the top from its clock trees to GDS and
views), `make feed-points` (the supply feed points of the top's sign-off configuration, from its power grid),
`make own-checks` (the project's own checks on both levels' final views), `make level-reports RUN=name` (the
per-level reports of hold buffers, clock insertion and skew at SS, TT and FF from both levels' final views),
`make release-sweep` (the workload over 152 plane-latency arrangements at two seeds, about five minutes), and
`make signoff`, which rebuilds both
levels to GDS, runs the sign-off command on each and then the own checks. Each flow stage reruns only when the content of its inputs changes.

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification with floorplan and clocking), `interface.rst` (ports, formats, registers, rules), `design_review.rst`, `integration.rst` (placing the block in a chip) |
| `rtl/` | SystemVerilog: `lib/` wrappers, `plane/` the partition, `top/` the top |
| `tb/` | The self-checking top-level testbench |
| `tests/` | Unit benches of the RTL units (`unit/`), gate-level benches (`netlist/`) and the reference model's tests (`model/`) |
| `model/` | The Python reference model, its trace checker, and the Murphi models (`murphi/`) |
| `constraints/` | SDC of each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings |
| `signoff/` | Sign-off configurations and the locked limits |
| `scripts/` | The floorplan check, the own netlist checks and the per-level report generator |
| `runs/` | The table of runs (`runs.rst`) and a record of each run that decided something |

## Hand-off views

`make handoff` writes the views of both levels from their final databases (`build/<level>/final.odb` with its
netlist, SPEF and GDS) as they stand. It never reruns a flow stage, so build the levels first with
`make final-plane final-top` or `make signoff`. `make handoff-plane` and `make handoff-top` write one level's views
and first bring its final database up to date. The views are built, not committed.

| View | Make target | Partition, in `build/rlb_plane/views/` | Top, in `build/amur_rlb/views/` |
|---|---|---|---|
| GDS | `handoff`, `handoff-plane`, `handoff-top` | `rlb_plane.gds` | `amur_rlb.gds`, with the partition's GDS merged in |
| LEF abstract with pins, obstructions and the VDD and VSS pins | `handoff`, `handoff-plane`, `handoff-top` | `rlb_plane.lef` | `amur_rlb.lef` |
| Liberty at SS, TT and FF | `handoff`, `handoff-plane`, `handoff-top` | `rlb_plane_ss.lib`, `rlb_plane_tt.lib`, `rlb_plane_ff.lib` | `amur_rlb_ss.lib`, `amur_rlb_tt.lib`, `amur_rlb_ff.lib` |
| Verilog netlist, scan chains stitched | `handoff`, `handoff-plane`, `handoff-top` | `rlb_plane.v` | `amur_rlb.v` |
| SPEF | `handoff`, `handoff-plane`, `handoff-top` | `rlb_plane.spef` | `amur_rlb.spef` |
| SDC, functional mode | `handoff`, `handoff-plane`, `handoff-top` | `rlb_plane.func.sdc` | `amur_rlb.func.sdc` |
| SDC, scan shift mode | `handoff`, `handoff-plane`, `handoff-top` | `rlb_plane.shift.sdc` | `amur_rlb.shift.sdc` |
| Load check logs | `handoff-check` | `build/checks/handoff/rlb_plane.*.log` | `build/checks/handoff/amur_rlb.*.log` |

The kit has no layout for the SRAMs (`fakeram7_256x256`, `fakeram7_256x34`), only LEF and Liberty. Their cells
in the top's GDS are therefore empty, and the kit's LEF abstracts stand for them. ASAP7 has one set of extraction
rules, so each level has one SPEF, which serves all three corners. Each Liberty view is written in an OpenROAD
session that has only its own corner loaded, because with several corners loaded the fast view gets the slow
clock-to-output. The Liberty views are timed without the input driving cell, which `write_timing_model` would
otherwise count into every arc. They list VDD and VSS as plain input pins, as `write_timing_model` writes them.
The netlists hold every logic cell with the scan chains as stitched, and leave out the filler and tap cells,
which are in the GDS alone.

The SDC views stand alone. `flow/handoff_sdc.tcl` evaluates the files in `constraints/` on the routed database
with SS, TT and FF loaded, and writes every constraint as the timer received it, with the comments that give its
reason. Nothing is sourced, and every budget is a number. A port budget counts from the clock pin of the register
that the constraints choose nearest the mean clock arrival, named by `-reference_pin`, so the SDC must be read
with the routed netlist of its level. The partition's least input delay on the plane side takes the largest mean
plane-clock insertion of the three corners. The sign-off command evaluates `constraints/` in one session a
corner and so takes each corner's own insertion, which gives a larger least input delay at TT and FF.

`make handoff-check` runs `scripts/handoff_check.sh`, which loads the views of each level and fails on any
warning or error in a session's log:

| Session | Tool | What it loads and checks |
|---|---|---|
| `LEVEL.func.sdc`, `LEVEL.shift.sdc` | OpenSTA | The netlist with the kit's, the SRAMs' and the partition's Liberty at SS, then the SDC. The constraints read back must equal those that the project's own files gave in the session that wrote the view. |
| `LEVEL.netlist` | OpenROAD | The netlist linked on the kit's LEF and Liberty and, at the top, the partition's LEF and SS Liberty, whose pins must match. Every scan flop must have its SI and SE connected. Then the functional SDC and the SPEF, which must annotate every driver of a loaded net (the clock tree's dummy loads drive none). |
| `LEVEL.views` | OpenROAD | The level's LEF and its three Liberty views. The abstract must have a power and a ground pin and obstructions, and each Liberty the LEF's signal pins. The least clock-to-output must rise from FF through TT to SS. |
| `LEVEL.gds` | KLayout | One top cell, no empty cell other than the SRAMs, and at the top the partition's layout under every instance. |

The check reads the kit's SIMPLE libraries with warning STA-1212 (a timing group from an output port) silenced,
as the flow does. It counts for every view of this project.
