# Amur-RLB

Amur-RLB is the receive landing buffer of one 400 Gb/s host port of a multi-plane SmartNIC, built in ASAP7. Packets of
a message arrive sprayed over four 100 Gb/s network planes with different latencies. The block checks every packet
(CRC-32, length, framing), lands it in a 64 KB buffer of eight 256x256 SRAM banks and releases the packets to host DMA
in sequence order on a 512-bit stream. Late packets, and packets that find no room, leave on a 256-bit spill stream.
Four plane partitions (`rlb_plane`, hardened once) sit under the top (`amur_rlb`), which holds the banks, four 256x34
descriptor queues, the release head, the read scheduler, the spill unit, the skew estimator and the configuration
unit. The core runs at 853 ps and the planes at 1280 ps.

![Top after global route: four partitions in the south band, eight banks and four descriptor queues in the bank row](runs/top_final_groute_layout.png)

The top after global route on the default single-bank floorplan (1e7596e, `runs/top_final_groute_layout.png`),
before clock trees and detailed routing.

## Status

Not signed off. The specification, the Python and Murphi models, the full-size RTL and the testbench are in place, and
both levels are synthesized and placed on the current RTL. After a round of RTL timing work both levels meet their
placed setup target at SS (partition -4.5 ps, top -4.8 ps, against -43 ps). The partition has had a first pass to GDS
and one full sign-off run, on its RTL of before the fix of DR-19, with the misses listed in `signoff/pending`. The
top's global route still overflows, so the top has no clock tree, routing or GDS yet, and sign-off has run only its
function checks on the top's RTL and its early checks on the constraints. Placed timing is at SS with ideal clocks and
estimated wires.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Release throughput (bench `workload`) | at least 396 Gb/s | 398.4 Gb/s (seed 1) | `make test` (sign-off `bench`), 9811802 |
| Bench runs passing (sign-off `bench`) | all 12 | 12 of 12 | `make test`, 9811802 |
| Mutants caught, all modules / control logic | 85% / 70% | 27 of 30 (3 more proved equivalent) / 19 of 20 | `make test` (sign-off `mutants`), 9811802 |
| RTL coverage, lines / branches | 90% | 99.6% / 99.1% | sign-off `coverage`, f6735d2 |
| Partition cells at synthesis | 40,000 planned, at most 60,000 | 19,194 | `make place-plane`, 36d852b |
| Top cells at synthesis | 38,000 planned, at most 57,000 | 53,210 | `make place-top`, 1e7596e (`runs/top_rtl_timing.rst`) |
| Placed setup WNS, partition core_clk / plane_clk (SS, ideal clocks) | no worse than -43 / -64 ps at placement | -4.5 / +336.6 ps | `make place-plane`, 36d852b (`runs/runs.rst`) |
| Placed setup WNS, top core_clk / plane clocks (SS, ideal clocks) | no worse than -43 / -64 ps at placement | -4.8 / +405.7 ps | `make place-top`, 1e7596e, single-bank floorplan (`runs/top_rtl_timing.rst`) |
| Routed setup / hold, partition (sign-off, func) | slack at least 0 | +2.4 ps SS / +6.9 ps FF | `runs/plane_first_route.rst`, partition RTL of dd9c88a |
| Partition DRC and LVS | clean | 0 violations, LVS passes | `runs/plane_first_route.rst`, dd9c88a |
| Top global route overflow | 0 | 106,679 (single banks, 1e7596e); 43,241 (bank pairs, 96dc5d3) | `runs/top_final_groute.rst`, `runs/top_rtl_groute.rst` |
| Cell-bus wires on M6 over one bank | about 850 | 512 (single banks) / 594 (bank pairs) | `runs/top_final_groute.rst`, 1e7596e / `runs/top_rtl_groute.rst`, 96dc5d3 |
| Partition aspect and utilization | 3:2, 58% final | 3:2, 58.7% after routing | `runs/plane_first_route.rst`, dd9c88a |
| SLVT share, partition / top | at most 28% | 0.5% (routed) / 1.8% (placed) | dd9c88a partition route / 1e7596e top placement |
| Hold buffers, partition / top | under 8% / 10% of cell area | 0.43% / not run | `runs/plane_first_route.rst` |
| Core insertion and skew, partition | 600 ps, 80 ps | 160 to 172 ps at SS, 12 ps | `runs/plane_first_route.rst` (global route wires) |
| Plane insertion and skew, partition | 350 ps, 80 ps | 134 to 147 ps at SS, 13 ps | `runs/plane_first_route.rst` (global route wires) |
| Core skew across levels | 100 ps | not run | |
| Four-state reset and scan shift on netlists | no unknown control output; every chain shifts | pass on both placed netlists | `runs/own_checks.rst`, dd9c88a |
| Top channels | at most 12 um | 12 um (floorplan check) | `make place-top` |
| Static IR drop, partition / top | 1% / 2% | 0.27% / not run | `runs/plane_first_route.rst`, dd9c88a |

## Open items

- The top's global route overflows. On the paired bank floorplan it overflows by 43,241: the read data now leaves each
  bank through lane gates and two chained lanes (902 of the overflow), and the cell buses are within DR-12's M6 budget,
  but the buffer trees of the wide select nets (14,102) and the top's own logic crowd the bank row and the north band.
  The default single-bank floorplan, which meets the placed timing, overflows by 106,679 on the final RTL
  (`runs/top_final_groute.rst`).
- The paired bank floorplan misses placed timing (-366.3 ps on the final RTL, -88.1 ps on an intermediate commit);
  the cause of the late wirelength growth in its global placement was not found. It changes the plan's "SRAMs in MX":
  the west SRAM of each pair stands in R180 (`doc/plan.rst`, Floorplan).
- The top is at 53,210 cells against the size bar of 57,000 (1.5 times the planned 38,000), 2.8 times the
  requirements' estimate of 19,000 for the top; the total of about 130,000 cells is 31% above their 99,000.
- The partition's routed views come from its RTL of before the fix of DR-19, so the partition must be routed again
  before the top uses them. Its first full sign-off run failed on mutants at the partition's own draw, a gate-level
  workload from one random start (394.5 Gb/s), unlisted crossings and a missing record row (`signoff/pending`).
- The top's clock tree, hold, routing, GDS and every sign-off check after `mutants` are not run.
- The own checks (`make own-checks`: four-state reset and scan shift in Icarus, insertion, skew, hold-buffer and SLVT
  shares, flat timing, outline) need both levels' final views; so far they ran on the placed netlists only.
- The Murphi models run at two planes and a window of two, not at four planes (a four-plane model did not finish in
  five minutes); what they leave out is in `model/murphi/README.rst`.
- The workload passes at its sign-off seed, but with other seeds, where three planes lead the latest by about 1 us,
  the early planes spill 1 to 15 long packets each: their waiting data and packets in flight need more than the 64
  pages hold. The specification states the skew up to which every packet is admitted.
- One corrupted header can move E: rule 4 may jump to an admitted packet's PSN before its CRC is known, and the good
  packets in between then leave as late.
- The reference model has checked two bench traces by hand (`model/check_trace.py`); the check is not yet part of
  `make test`.

## Using the repository

You need the installed tools of the ASAP7 flow machine: Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog, Python 3 with pytest, the `signoff` command (the project's sign-off, which this repository
does not contain), and `rumur` for the Murphi models. `.ci/run` installs pytest if it is missing.

Test command: `make test`. It runs the sign-off checks `lock`, `design`, `bench` and `mutants` on the top (which also tests the
partition where it stands, as `dut.u_plane0`), the reference model's tests, the partition's flow through global
placement with the flow's own stops and the floorplan check, and `signoff run --early` on both levels. `.ci/run`
calls it.

Other targets: `make model` (Murphi models, outside CI, about ten minutes), `make place-plane`, `make place-top`,
`make groute-top` (the top's floorplan is chosen by `TOP_FLOORPLAN`), `make final-plane` and `make handoff-plane`
(the partition to GDS and its routed views), `make signoff-plane`, and `make own-checks` (the project's own netlist
checks on both levels' final views). Each flow stage reruns only when the content of its inputs changes.

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification with floorplan and clocking), `interface.rst` (ports, formats, registers, rules), `design_review.rst` |
| `rtl/` | SystemVerilog: `lib/` wrappers, `plane/` the partition, `top/` the top |
| `tb/` | The self-checking top-level testbench |
| `tests/` | Unit benches of the RTL units (`unit/`), gate-level benches (`netlist/`) and the reference model's tests (`model/`) |
| `model/` | The Python reference model, its trace checker, and the Murphi models (`murphi/`) |
| `constraints/` | SDC of each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings |
| `signoff/` | Sign-off configurations and the locked limits |
| `scripts/` | The floorplan check and the own netlist checks |
| `runs/` | The table of runs (`runs.rst`) and a record of each run that decided something |
