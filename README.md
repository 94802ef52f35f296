# Amur-RLB

Amur-RLB is the receive landing buffer of one 400 Gb/s host port of a multi-plane SmartNIC, built in ASAP7. Packets of
a message arrive sprayed over four 100 Gb/s network planes with different latencies. The block checks every packet
(CRC-32, length, framing), lands it in a 64 KB buffer of eight 256x256 SRAM banks and releases the packets to host DMA
in sequence order on a 512-bit stream. Late packets, and packets that find no room, leave on a 256-bit spill stream.
Four plane partitions (`rlb_plane`, hardened once) sit under the top (`amur_rlb`), which holds the banks, four 256x34
descriptor queues, the release head, the read scheduler, the spill unit, the skew estimator and the configuration
unit. The core runs at 853 ps and the planes at 1280 ps.

![The partition rlb_plane after routing and sign-off: 101.0 by 68.0 um](runs/plane_third_route_layout.png)

The partition `rlb_plane` as signed off (RTL of 158967f, `runs/plane_signoff_pass.rst`). The top's latest layout
picture, after global route before the clock tree, is `runs/top_pass4_groute_layout.png`.

## Status

Not signed off. The partition passes the full sign-off (SIGNOFF PASS, 26 checks) and the project's own checks on the
RTL of 158967f, at which the RTL is frozen (coverage 99.6% of lines and 99.1% of branches). The top has clock trees
and hold repair in both modes, but its global route overflows, so it has no detailed routing, GDS or sign-off run yet
(`runs/top_first_cts.rst`). Top figures below are from the flow's own reports, with placement or global-route wires.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 passed | `runs/plane_signoff_pass.rst`, RTL 158967f, flow fd1ca95 |
| Top sign-off | SIGNOFF PASS | not run (no routed top) | |
| Release throughput (bench `workload`) | at least 396 Gb/s | 398.4 Gb/s (seed 1) | sign-off `bench`, RTL 158967f |
| Bench runs passing (sign-off `bench` on the top) | all | 19 of 19 items | CI run of `make test`, 3f0b883 |
| Mutants caught, top / partition | 85% all, 70% control | pass on both (3 and 2 survivors) | top: CI run of `make test`, 3f0b883; partition: `runs/plane_signoff_pass.rst` |
| RTL coverage, lines / branches | 90% | 99.6% / 99.1% | sign-off `coverage` on the top, RTL 158967f |
| Partition cells at synthesis | 40,000 planned, at most 60,000 | 19,993 | partition sign-off `size` |
| Top cells at synthesis | 38,000 planned, at most 57,000 | 55,702 | `make place-top`, 158967f |
| Routed setup / hold, partition | slack at least 0 | +6.5 ps / +6.8 ps | `runs/plane_signoff_pass.rst` |
| Partition DRC and LVS | clean | pass | `runs/plane_signoff_pass.rst` |
| Partition aspect and utilization | 3:2, 58% | 1.501, 58.2% routed | own check, `runs/plane_signoff_pass.rst` |
| Hold buffers, partition / top | under 8% / 10% of cell area | 0.42% / 1.83% (2,368 buffers) | own check / flow report after the tree, 2798fd7 (`runs/top_first_cts.rst`) |
| SLVT share, partition / top | at most 28% | 0.61% / 2.3% | own check / flow report after the tree |
| Core insertion and skew, partition | 600 ps, 80 ps | 152.3 to 160.6 ps, 8.4 ps | own check, `runs/plane_signoff_pass.rst` |
| Plane insertion and skew, partition | 350 ps, 80 ps | 130.1 to 143.5 ps, 13.4 ps | own check, `runs/plane_signoff_pass.rst` |
| Core insertion and skew, top registers (SS) | 600 ps, 80 ps | 440.4 to 559.9 ps, 119.5 ps (FF 91.5 ps) | flow report after the tree, `runs/top_first_cts.rst` |
| Bank clocks ahead of the partition registers (SS) | 55 ps, within 20 | -73.8 to 95.5 ps | flow report after the tree, `runs/top_first_cts.rst` |
| Top setup / hold after the tree (func, placement wires) | slack at least 0 | SS setup -128.9 ps (3 gating checks), FF hold +4.5 ps; shift hold +9.5 ps | `runs/top_first_cts.rst` |
| Top global route overflow | 0 | 147,450 after the tree (20,989 before it) | `runs/top_first_cts.rst`, 5e129ff (`runs/top_pass4_groute.rst`, 158967f) |
| Core skew across levels | 100 ps | not run (flat timing needs the routed top) | |
| Four-state reset and scan shift on netlists | no unknown control output; every chain shifts | partition: pass on its final netlist; top: pass on its placed netlist of dd9c88a | `runs/plane_signoff_pass.rst`, `runs/own_checks.rst` |
| Top channels | at most 12 um | 12 um (floorplan check) | `make place-top` |
| Static IR drop, partition / top | 1% / 2% | pass / not run | `runs/plane_signoff_pass.rst` |

## Open items

- The top's global route overflows (147,450 after the tree and hold repair, `runs/top_first_cts.rst`), nearly all
  on edges of no capacity over the partitions, and the plane inputs that join ports and partition pins directly are
  among the nets there. Taking the port buffers off those nets (5e129ff) changed nothing. The stage, unlike the
  diagnostic route of the placed design (20,989, on M6 over the SRAMs), runs the detailed router's pin access
  first; whether its access points on the partition pins cause the overflow is not yet tested. The top's detailed
  routing, antenna repair, fill, ECO, GDS, views, sign-off run and flat timing are scripted (`make final-top
  handoff-top`, `make signoff`) but have not run.
- The top's register tree spans 119.5 ps at SS after leaf balancing (limit 80 ps): the stock builder reaches clock
  gates about 200 ps before their registers and balances gated against free branches coarsely. The gating checks of
  the spill buffers and of the release output gate miss setup by up to 129 ps for the same reason.
- Only half of the SRAM clock pins come within the plan's 35 to 75 ps ahead of the partition registers: no tree net
  near the west banks and the descriptor SRAMs arrives early enough, and the leaf balancing moves an SRAM's hang
  buffer along with the leaf's registers when it delays a leaf.
- RTL freeze is declared at 158967f, so further function changes go through an ECO patch.
- The partition's unit bench (`tests/unit/rlb_admit_tb.sv`, outside `make test`) stalls after 4,000 of its 6,000
  random packets with the eight-entry descriptor list: it waits for the decision of a packet with a bad header that
  it cuts early, which the partition takes without an event. The bench's wait, not the partition, is the suspect; it
  is not settled.
- With some arrangements of the workload's plane latencies (spread 781 ns), an early or middle plane's long packet
  finds its reservation full and leaves on the spill port, and the release stream carries 393.9 to 395.5 Gb/s
  (DR-21). The bench draws its arrangement from its own seed, at which the goal is met.
- The top is at 55,702 cells against the size bar of 57,000 (1.5 times the planned 38,000), 2.9 times the
  requirements' estimate of 19,000 for the top.
- The Murphi models run at two planes and a window of two, not at four planes (a four-plane model did not finish in
  five minutes); what they leave out is in `model/murphi/README.rst`.
- One corrupted header can move E: rule 4 may jump to an admitted packet's PSN before its CRC is known, and the good
  packets in between then leave as late.
- The reference model has checked two bench traces by hand (`model/check_trace.py`); the check is not yet part of
  `make test`.

## Using the repository

You need the installed tools of the ASAP7 flow machine: Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog, Python 3 with pytest, the `signoff` command (the project's sign-off, which this repository
does not contain), and `rumur` for the Murphi models. `.ci/run` installs pytest if it is missing.

Test command: `make test`. It runs the sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage` on the top (which also tests the
partition where it stands, as `dut.u_plane0`), the reference model's tests, the partition's flow through global
placement with the flow's own stops and the floorplan check, and `signoff run --early` on both levels. `.ci/run`
calls it.

Other targets: `make model` (Murphi models, outside CI, about ten minutes), `make place-plane`, `make place-top`,
`make groute-top` (a diagnostic global route of the placed top; its floorplan is chosen by `TOP_FLOORPLAN`),
`make final-plane` and `make handoff-plane` (the partition to GDS and its routed views), `make signoff-plane`,
`make cts-top`, `make route-top`, `make final-top` and `make handoff-top` (the top from its clock trees to GDS and
views), `make feed-points` (the supply feed points of the top's sign-off configuration, from its power grid),
`make own-checks` (the project's own checks on both levels' final views), and `make signoff`, which rebuilds both
levels to GDS, runs the sign-off command on each and then the own checks. Each flow stage reruns only when the content of its inputs changes.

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
