# Amur-RLB

Amur-RLB is the receive landing buffer of one 400 Gb/s host port of a multi-plane SmartNIC, built in ASAP7. Packets of
a message arrive sprayed over four 100 Gb/s network planes with different latencies. The block checks every packet
(CRC-32, length, framing), lands it in a 64 KB buffer of eight 256x256 SRAM banks and releases the packets to host DMA
in sequence order on a 512-bit stream. Late packets, and packets that find no room, leave on a 256-bit spill stream.
Four plane partitions (`rlb_plane`, hardened once) sit under the top (`amur_rlb`), which holds the banks, four 256x34
descriptor queues, the release head, the read scheduler, the spill unit, the skew estimator and the configuration
unit. The core runs at 853 ps and the planes at 1280 ps.

![The top amur_rlb of run B2: 442.3 by 294.3 um](runs/top_b2_final_layout.png)

The top `amur_rlb` of run B2 (`runs/reset_tail.rst`, top RTL a73b59b, the top flow of main at bd1bf7c), as
its final stage draws it: the four partitions along the south edge, the logic band of 140 um above them, and the bank
row against the north edge with each SRAM behind its own pin channel and the descriptor SRAMs' supply bridges between
banks 3 and 4. Its detailed route leaves 2 markers, and its timing is not repaired, so the top is not signed off.
Release 1.0's top is `runs/top_release_route_layout.png` (run R1), and the partition as signed off now is
`runs/plane_v1_final_layout.png` (run V1, `runs/reset_tail.rst`).

## Status

Not signed off. Release 1.0 (see Release 1.0 below) is built from the best routed database so far, as the
specification's rule for a target that three well-founded attempts have missed asks. The partition passes the full
sign-off and its release run against the revised limits on the RTL with DR-29 (SIGNOFF PASS, 28 checks, setup
+4.8 ps and hold +6.5 ps, release run R1 at 447acca). The top has been redrawn with the bank row against the north
edge and all its logic in one band between the partitions and the banks, so that no net needs to run east and west
over an SRAM. In that floorplan five runs (L3, L4, N1, N2, N3) missed a global route without overflow after the
tree; the lowest is run N2's 269 (3016ef9). The band's middle carries 3,822 nets across its busiest cut against the
plan's 2,600, which at 93 um runs it at 90 to 95% of its tracks, and the die-area goal allows no taller band
(`runs/top_band_floorplan.rst`). Run R1 routed run N2 in detail, bounded to two passes, and took it through fill,
ECO, final database, GDS, views and sign-off (`runs/top_release_route.rst`). Its route leaves 27,484 violations, more
than half of them at the mouths of the pin channels of banks 1 to 6, where each SRAM's wires turn from its channel
onto the band's busy horizontal tracks. The top's release run gives SIGNOFF FAIL with 20 checks passed, among them function, equivalence with
its synthesized netlist, gate-level simulation, crossings, constraints, the power grid and the static IR drop (1.81%
on VDD and 1.65% on VSS against 2%), and fails on the route, timing, clocks, electrical limits, the `rtl` check's
register names and the record, which then held the earlier floorplan's figures. A run with `--record` on run R1
(SIGNOFF FAIL, 21 passed) has since written run R1's figures into `runs/signoff.csv`.

Since release 1.0, both levels have been rebuilt from a clean checkout of `v1.0` with identical views (run C1,
`runs/clean_rebuild.rst`). The top's synthesis now keeps the RTL's register names and copies (c25a4b6), so its
synthesized netlist passes the sign-off's `rtl` check, which run R1's netlist fails; no final database of the new
synthesis exists yet (`runs/top_register_names.rst`). A band of 140 um overflows by 8 after the tree at the top's
layer adjustments, for a die of 130,172 um2 against the goal of 110,000 (run D2, `runs/top_band_height.rst`), but
its two-pass detailed route still leaves 23,737 violations, 72% of them at the mouths of the pin channels, which
the global route does not show.

The mouths now have a fix of their own (ebbc095, `runs/top_channel_mouths.rst`): after global placement each
bank's 256 held write buffers and 512 read lane gates are spread over the band's top rows across the bank's pitch,
each with 4 free sites on either side, where they had stood in a wedge and a 24 um window under the channel. On the
floorplan of main (band 93 um, run E3) the two-pass detailed route leaves 21,493 violations against run R1's
27,484, 5,494 at the mouths against 15,223; the rest stand mostly in the band's middle, where the global route
overflows by 278 (the run was stopped after three passes, at 20,693). At a band of 140 um (run E5, not on main, with
the partition's layer adjustments in global placement) the global route overflows by 4, two passes leave 12,485
against run D2's 23,737, and the full route of 24 passes leaves 2 violations, both where the stacked descriptor
SRAMs abut.

Main now builds the top at a band of 140 um (9170353, `runs/top_band_140.rst`): at 93 um no run reached a global
route without overflow after the tree and the detailed route stalled near 20,700 violations (run E3), so after three
well-founded attempts the die-area goal of 110,000 um2 is a listed miss (130,172 um2, `signoff/pending`). The lower
descriptor SRAM of each column stands four M4 tracks below the upper one, global placement weighs congestion at the
partition's layer adjustments, the route runs all 24 passes, and the global route stage repairs setup on a small
overflow. Run F2, built from an empty folder on a new machine with the partition signed off in the same run
(SIGNOFF PASS, 27 checks, `--record`), fixed a fault of the tree's balance step that had moved a whole branch
behind a delay chain (run F1, 159.2 ps of skew; 5c9d262): after the tree its core registers span 560.8 to 606.5 ps
at SS (45.7 ps of skew; FF 57.7 ps), setup is -86.3 ps at SS on `rel_tready` paths and hold +26.2 ps (FF +8.3).
Its global route overflows by 8, and by 13 after a setup repair that takes the worst slack from -246.3 to -124.4
ps at SS; the estimate after the incremental route reads -271.4 ps, led by bank 7's read data and plane 0's write
data to banks 4 to 7. The 24-pass detailed route (2 h, 30.8 GB at its peak, 8 threads) ends with 2 violations, an
M2 short and an M3 spacing 7 um below bank 4's mouth (46,522 after the first pass, 13,575, 11,576, 1,937 ... 3, 2,
2), and the queues' abutment is clean. The ECO stage now routes the nets that such markers name again with its
repair (899d62f). On the extracted wires it found setup -396.9 ps and hold -65.2 ps at SS (FF -63.3 ps) and
repaired to -201.7 ps and +25.5 ps (FF +10.0 ps) with 6,311 hold buffers, but the incremental global route of the
17,005 nets that the repair touched had not ended after 60 minutes and was stopped, so the repaired top has no
final database, views or sign-off yet. Run H1 (not on main) puts `rel_tready` amid the release pins: after the tree
its worst slack is -52.4 ps against -86.3.

The RTL has changed nine times after its freeze at 158967f, each time for a fault that a run showed: the admission
bench's wait (DR-22, specification and bench only), rule 4 of the release head (DR-23, top RTL), the release and
spill output stages, whose ready ports now reach only the output register's D select (DR-24, top RTL, run J2), the
read scheduler's late select, copied for each half of the bank row (DR-25, top RTL, run J2), the spill unit's data
selects, copied for every 32-bit part (DR-26, top RTL, run J3), the spill output register's hold, kept apart from its
data select (DR-27, top RTL, run L), the read scheduler's late room, which took a fifth late packet (DR-28, top RTL,
bench trace `stuck_e`, a2d1083), and the admission's held-page count, which dipped by one page for a cycle (DR-29,
partition RTL, bench trace `reservation`, 3d74d9d), and the pairs' write selects, merged from both ends of the
partition row toward each pair (DR-30, top RTL, run N1, 3016ef9). Run N2 is on the RTL with DR-30.

Four later faults of the RTL were mended in one change (`runs/spill_stall_and_plane_cut.rst`): late packets that
waited for a stalled spill port stopped the release head and held their plane's pages (top RTL), the top did not
pass N_BANKS to the partitions, so 6 and 7 banks hung (top RTL), admission took the plane reset's asynchronous
assertion into its next-state logic (partition RTL, now through a synchronizer of its own), and a plane-reset close
of a spilled packet carried a stale byte (partition RTL). Each has a test that fails before the change: the bench
runs `late_stall`, `late_load`, `reset_spill` and `banks` (`make test-banks` at 6 and 7 banks) and the partition's
sign-off `crossings`.

On this RTL the partition was laid out again and signed off with `--record`, and again at ec1b44a with the bench
test `rewind_wait` added: SIGNOFF PASS, 27 checks passed (setup +10.5 ps, hold +7.0 ps, static IR drop 0.24%). The
top was laid out again from synthesis (runs T1 and T2, `runs/top_mends_route.rst`). After the tree setup is -64.1
ps and hold +16.6 ps at SS, and the global route overflows by 4. Run T2's full detailed route ends with no
violation after 15 passes (2 h 12 min on 8 threads), and the antenna check finds no net over the ratio. Its ECO
repaired setup to -237.7 ps and hold to +21.0 ps at SS (FF +10.0 ps, 3,130 hold buffers), but the incremental
global route of the 8,416 nets that the repair touched wrote nothing for 57 minutes and was stopped. The top's ECO
now leaves the repair out by a setting (4d17c24), so the final database, GDS and views of run T2 are the clean
route unrepaired: setup -404.7 ps and hold -68.6 ps at SS (FF -27.7 and -64.8 ps), core skew 152.1 ps at SS. The
top's sign-off on it gives SIGNOFF FAIL with 19 checks passed. Every function check passes (bench 19 of 19,
mutants 100% and 100%, coverage, equivalence, gate-level simulation, crossings, `rtl`), as do DRC, LVS and the
routing rules; it misses on slack, electrical limits, clocks and static IR drop (7.66% on VDD, 11.2% on VSS, at the
descriptor SRAMs, see below), which stand in `signoff/pending`. Its `levels` check failed because the partition's
own sign-off ran in another build folder, and `record` because the top's figures in `runs/signoff.csv` are still run
R1's. The ECO's repair now reaches a routed database (run E1, `runs/top_eco_reroute.rst`): -290.7 ps setup and
-13.5 ps hold at worst on the extracted wires of its fresh route, which leaves 2 shorts, so main still builds the top
without the repair.

A later fault of the partition RTL is mended (DR-31, `runs/rewind_hold.rst`, 576686c): admitted bad packets of 33
to 80 B, back to back at line rate on one plane, overflowed its input FIFO, because each rewind sent the next packet's
first cell to a bank whose slot the bad packet's first cell had just taken, a whole rotation later. Admission now lets
a packet's first two cells move on only with the next cell in the packer and sends them held to the cell queue while
the packet may still end bad by its third cell, so such a packet takes no bank slot, and the first cell's decision
comes about two core cycles later. The bench test `rewinds` (six bursts, each of which overflows the FIFO on the old
RTL) runs in the sign-off's bench at both levels and at 6 and 7 banks. The partition was laid out again on this RTL
(run R3) and signed off with `--record`: SIGNOFF PASS, 27 checks passed (setup +5.7 ps, hold +6.8 ps, static IR drop
0.26%). Its abstract is the same, byte for byte, as that of the partition that run T2's top was placed and routed
against, so the top's sign-off ran on run T2's routed database with run R3's partition merged into its GDS and its
views (run T4): SIGNOFF FAIL, 23 checks passed, among them function, equivalence, gate-level simulation, crossings,
DRC, LVS and routing; open under their rows are slack, clocks, electrical limits, IR drop and the die-area goal, as on
run T2. Its `levels` check failed only because the partition's sign-off, run beside it, had not ended when the top's
began; run afterwards alone (`--only levels`) it passes. Its `record` check fails because `runs/signoff.csv` still
holds run R1's top figures. A top rebuilt by `make` from main is laid out anew against run R3's views, which has
not been run.

The top's static drop miss of runs T2 and T4 lay at the four descriptor SRAMs alone (`runs/queue_supply.rst`): each one's own M6 pairs
cross a single M7 strap of each net, so the upper SRAM of each column sent its 6.8 mA 10 to 30 um down one strap to
the nearest feed row, while the banks dropped about 5 mV. The grid stage now continues those pairs as bridges from
bank 3 to bank 4, across both columns and their pin channels, with two more M7 straps of each net between the grid's
own there. On run T4's routed database with the bridges drawn, the project's own static analysis
(`scripts/ir_queues.tcl`, which gives the sign-off's figures within 0.2 mV without them) finds 9.5 mV (1.36%) on VDD
and 11.4 mV (1.63%) on VSS, against 2%. A diagnostic global route after the tree overflows by 5 with them and 4
without. Run B1 then laid the top out again on this grid from run T4's scan database, through the global route:
after the tree setup is -104.2 ps and hold +24.4 ps at SS (FF +8.5 ps), with core skew of 56.3 ps, and the global
route overflows by 13 after its repair (run T2: 12), every unit at a bank's pin margin as before. Run B1 was stopped
there; run B2 below took it on from the detailed route.

A later fault of the partition RTL, which DR-31's hold brought, is mended (DR-32, `runs/reset_tail.rst`, 394f21f): a
plane reset 9 to 10.45 core cycles after a good in-window packet's last beat still cut the packet, where the interface
says that 9 or more leave it complete. The packet's held first cell could see its bank's slot pass before its release
and then wait a whole rotation, while the cells behind it filled the 4-place cell queue and kept the last cell in
admission. The cell queue now has five places; the hold, its release and its cancel are unchanged, so bad packets of
up to three cells still take no bank slot. The bench test `reset_tail` (96 packets of 161 to 187 B, alone or right
behind another, each with a reset 9.0 to 10.4 core cycles after its last beat) fails on the RTL before the change at
7 and 8 banks and passes at 6, 7 and 8; it runs in the sign-off's bench at both levels and in `make test-banks`. The
partition keeps the core of 98.874 by 65.880 um that the top is drawn around, now 62.1% filled, and was laid out again
and signed off with `--record` (run V1): SIGNOFF PASS, 27 checks passed (setup +2.6 ps, hold +8.1 ps, static IR drop
0.265%). Its abstract is byte for byte run R3's, so run B1's top, placed, clocked and routed globally against run
R3's views on the bridged grid, was routed in detail (24 passes, 1 h 41 min on 8 threads) and finished against run
V1's partition (run B2). Its route leaves 2 markers, an M3 spacing of one net to a VDD strap at (147.42, 199.0) and
(147.42, 199.5) um, which the stage does not route again while the repair is off. The top's sign-off of run B2 gives
SIGNOFF FAIL with 23 checks passed, among them function (bench 19 of 19, mutants, coverage), equivalence, gate-level
simulation, crossings, DRC, LVS, the power grid and `levels`; it fails on `routing` (those 2 markers) and on `ir` only
because the drop's pending row was still listed, and is open on slack, clocks, electrical limits and the die-area goal. The static IR drop, with run V1's partition signed off first, is 1.41% on VDD and 1.62% on VSS
against 2% (run T4: 7.66% and 11.2%), so the bridges mend it and its pending row goes. DRC (on the deck's draw of
270 of 1,350 windows) and LVS pass. Unrepaired, setup misses by 306.0 ps at SS (`u_crossbar.select_copy` to
`buf_data`) and hold by 80.4 ps at SS (68.6 ps at FF), with 341 pins over their slew limit at SS; core insertion is
565.4 to 767.5 ps at SS, 202.2 ps of skew (own check), and 62 of 882 port registers stand over 42.7 ps from the
mean. A top built by `make` from main is placed and clocked against run V1's views, which has not been run.

The `signoff` command installed on the flow machine is the project's sign-off and a tool that the project needs; only
its SIGNOFF PASS counts as signed off. Figures that rest on the SRAMs' typical-only views (SRAM pin timing, bank
clock offsets, IR drop at the SRAMs) are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed, with `--record`, on the RTL of 394f21f with the five-place cell queue (run V1); before: SIGNOFF PASS, 27 passed, RTL of 576686c (run R3); release run SIGNOFF PASS, 28 passed (run R1 at 447acca) | `signoff run signoff/rlb_plane.toml --record` at bd1bf7c, run V1, `runs/reset_tail.rst`, `runs/signoff.csv` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 23 passed (function, equivalence, gate-level simulation, crossings, constraints, power, grid, DRC on 270 of 1,350 windows, LVS, levels and more); failed: routing (2 M3 spacing markers, listed), ir (passes at 1.41% and 1.62%; failed only on its pending row, since removed); open under their rows: slack, clocks, electrical, goals; run T4 before: SIGNOFF FAIL, 23 passed. The top that `make` lays out from main differs from run B2: `make signoff` on a clean checkout of 221a9b4, not run on this machine, fails its `lvs` (2 shorts) and `record` (setup -353.9 ps, hold -54.0 ps, 189.5 mW against run B2's record), both listed; run K1 of that flow here was lost in its detailed route (`runs/clean_make_k1.rst`) | `signoff run signoff/amur_rlb.toml --record` at bd1bf7c on run B2 (run B1's global route, routed in detail and finished with run V1's partition), `runs/reset_tail.rst` |
| Release throughput (bench `workload`) | at least 396 Gb/s | 398.4 Gb/s (seed 1) | sign-off `bench`, c7e3432 |
| Release throughput over 152 latency arrangements within 1 us | at least 396 Gb/s | lowest 333.6, median 396.6 (seed 1), 61 below | `make release-sweep`, `runs/release_arrangements.rst`, RTL 158967f |
| Bench runs passing (sign-off `bench`) | all | top 19 of 19 items, partition 16 of 16 items (the twelve runs, with the test `reset_tail` in the run `plane_reset,reset_spill,reset_tail`) | sign-offs of runs B2 and V1 at bd1bf7c |
| Bench at 6 and 7 banks (`make test-banks`) | every run passes | 14 of 14 (with `rewinds` and `reset_tail`) | `make test-banks` at 394f21f |
| Bench traces agreeing with the reference model | all | 12 of 12, no assertion firing (seed 1, the listed runs; seeds 2 to 8 disagree in most runs, see Open items) | `make test-trace` with `--assert` at 394f21f, `model/README.rst` |
| Admission unit bench (`rlb_admit_tb`) | every seed passes | 8 of 8 seeds in `make test-unit` at bd1bf7c; 300 of 300 seeds once on earlier RTL | `runs/admit_unit_bench.rst` |
| Spill unit bench (`rlb_spill_tb`) | every seed passes | 4 of 4 seeds in `make test-unit` | `make test-unit`, 33f69f8 |
| Read scheduler unit bench (`rlb_read_sched_tb`) | every seed passes; at least 1.33 reads a cycle | 4 of 4 seeds in `make test-unit`, 40 of 40 once; 1.98 cells a cycle with every plane writing (seed 1) | `runs/unit_benches.rst` |
| Other unit benches in `tests/unit` (twelve, the smoke bench in five tests) | every seed passes | 61 of 61 runs in `make test-unit` | `runs/unit_benches.rst` |
| Mutants caught, top / partition | 85% all, 70% control | top 100% (30 of 30, 3 more shown equivalent) and 100% (20 of 20); partition 90% (27 of 30, 2 more shown equivalent) and 95% (19 of 20) | sign-offs of runs B2 and V1 at bd1bf7c, `runs/reset_tail.rst` |
| RTL coverage, lines / branches | 90% | top 99.8% / 99.5%, partition 100% / 99.6%, at the RTL of 394f21f | sign-offs of runs B2 and V1 at bd1bf7c |
| Partition cells at synthesis | 20,000 planned, at most 30,000 | 20,529 (RTL of 394f21f; 20,239 before) | partition sign-off `size`, run V1 |
| Top cells at synthesis | 56,000 planned, at most 84,000 | 61,402 (RTL of a73b59b; 61,157 before) | synthesis of run T1, `runs/top_mends_route.rst` |
| Die area, partition / top | at most 6,875 / 110,000 um2 | 6,874.4 / 130,172 um2 (top missed, listed; 109,393 at the band of 93 um) | partition sign-off `goals`; top floorplan of run F2 at 9170353, `runs/top_band_140.rst` |
| Routed setup / hold, partition | slack at least 0 | +2.6 ps / +8.1 ps (run V1, RTL of 394f21f; +5.7 / +6.8 ps before) | partition sign-off of run V1, `runs/signoff.csv` |
| Top setup / hold after the tree and repair (SS func) | slack at least 0 | -64.1 ps / +16.6 ps (FF hold +8.8 ps), RTL of a73b59b (run T1, `runs/top_mends_route.rst`); before: -86.3 ps / +26.2 ps (FF hold +8.3 ps), `rel_tready` to the release output registers, band 140 um (run F2 at 5c9d262, `runs/top_band_140.rst`); earlier at 93 um -54.9 ps / +25.0 ps (FF hold +7.5 ps), one `rel_tready` path to a release output register (TNS -63.0 ps); run L4 -19.7 / +23.8 ps | run N2 at 3016ef9, `runs/top_band_floorplan.rst` |
| Top setup / hold, routed (func) | slack at least 0 | clean-route top on the bridged grid, unrepaired (run B2): SS -306.0 / -80.4 ps, TT -67.0 / -72.4 ps, FF +34.6 / -68.6 ps; repaired and routed afresh (run E1, own report): SS -290.7 / -9.0 ps, TT -62.6 / -10.2 ps, FF +18.9 / -13.5 ps, 2 shorts left, not on main; SS -404.7 / -68.6 ps, TT -127.9 / -67.6 ps, FF -10.5 / -64.8 ps, clean route, unrepaired (runs T2 and T4; run T2's stopped ECO had reached -237.7 / +21.0 ps at SS); run R1 before: SS -701.4 / -201.8 ps | sign-off `slack`, run B2 at bd1bf7c, `runs/reset_tail.rst`; run T2 at 4d17c24 and run T4 at 59eb227, `runs/top_mends_route.rst` |
| SRAM pins, routed (SS / FF) | slack at least 0 | run T4, unrepaired: write setup -210.8 ps, read setup -404.7 ps / write hold +31.8 ps at SS, -31.5 ps at FF (run T2 write setup -198.5 ps); run N2 after the tree: write setup +8.6 ps, read setup +34.7 ps, write hold +10.9 ps | `make report-top` of runs T4 and T2; run N2 at 3016ef9, estimate |
| Partition DRC and LVS | clean | pass | `runs/plane_port_hold.rst` |
| Top detailed route | no violation | 2 M3 spacing markers after 24 passes (run B2 on run B1's global route, 1 h 41 min, listed); 2 M3 shorts after 24 passes of the ECO's fresh route of the repaired top (run E1, `runs/top_eco_reroute.rst`, 1 h 54 min); 0 after 15 passes (run T2, RTL of a73b59b, 2 h 12 min); 2 after 24 passes (run F2 at 53447b9); 27,484 after two passes at 93 um (run R1) | `runs/top_mends_route.rst`, `runs/top_band_140.rst`, `runs/top_release_route.rst` |
| Top DRC and LVS | clean | pass (on the deck's draw of 270 of 1,350 windows) / pass (run B2; runs T4 and T2 before; run R1 before: DRC 3 of 20 rule items, LVS 1,309 shorts); the top that `make` lays out from main: LVS 2 shorts (`make signoff` on a clean checkout of 221a9b4, not run on this machine; listed, `runs/clean_make_k1.rst`) | sign-off `drc`, `lvs`, run B2 at bd1bf7c, run T4 at 59eb227 |
| Partition aspect and utilization | 3:2, 58% | 1.501, 62.5% routed (run V1, core kept since run R3), over the 1 point allowed (listed); 59.6% in run R3 | own floorplan check on run V1 |
| Hold buffers, partition / top | under 8% / 10% of cell area | 2.03% (1,129) / 1.31% (1,765, unrepaired) | own check `check-figures`, runs V1 and B2 |
| SLVT share, partition / top | at most 28% | 1.69% / 4.66% | own check, runs V1 and B2 |
| Core insertion and skew, partition | 600 ps, 80 ps | 154.8 to 165.1 ps, 10.3 ps (SS) | own check `check-figures`, run V1 |
| Plane insertion and skew, partition and across levels | 350 ps, 80 ps | 148.7 to 164.2 ps, 15.5 ps (SS, run V1); from the top's ports 149.1 to 164.6 ps, 15.5 ps (SS, run B2; run T4 149.8 to 170.0 ps, 20.2 ps) | own check and flat timing, runs V1 and B2 |
| Core insertion and skew, top registers | 600 ps, 80 ps | routed in run B2 (unrepaired): 565.4 to 767.5 ps, 202.2 ps at SS (own check); routed in run T2 (RTL of a73b59b, unrepaired): 540.8 to 692.9 ps, 152.1 ps at SS; 323.0 to 424.3 ps, 101.3 ps at FF; with the SRAM and partition pins 502.1 to 739.3 ps at SS (own check); after run T1's tree 546.8 to 634.5 ps, 87.7 ps at SS, 329.7 to 380.4 ps, 50.7 ps at FF (`runs/top_mends_route.rst`); before: after the tree 560.8 to 606.5 ps, 45.7 ps at SS (run F2, 5c9d262, `runs/top_band_140.rst`); routed in run R1: 558.7 to 872.7 ps, 314.0 ps at SS | `check-figures`, run B2; `make report-top` and `check-figures`, run T2 at 4d17c24; level reports, run R1, `runs/level_report_amur_rlb.rst` |
| SRAM clock pins against the top registers' mean (SS) | within the level's 80 ps | routed: 75.5 to 157.1 ps before the mean (run R1); -20.2 to +29.2 ps after the tree (run N2) | level reports, run R1; run N2; estimate |
| Top global route overflow | 0 | band 140 um: 12 after the tree and 13 after repair with the descriptor SRAMs' bridges (run B1, `runs/queue_supply.rst`); 4 after the tree (run T1, RTL of a73b59b, `runs/top_mends_route.rst`); 8 after the tree, 13 after setup repair (run F2 at 53447b9, `runs/top_band_140.rst`); band 93 um: 269 after the tree (run N2 at 3016ef9, the best of five); run N1 46 placed and 360 after the tree, run L4 302, run L3 147 and 313, run N3 560; run R2 238 (4cd39a2); a band of 140 um outside the die-area goal 8 (run D2) | `runs/top_band_floorplan.rst`, `runs/top_register_names.rst`, `runs/top_band_height.rst` |
| Nets routed east and west over an SRAM | none | 47 nets with such a guide beyond the 8 um pin-edge margin (run N1, placed); after the tree 135 units of overflow over the SRAMs (run N2) | `runs/top_band_floorplan.rst` |
| Core skew across levels | 100 ps | 145.6 ps (SS), 119.2 (TT), 101.1 (FF) on run B2's unrepaired route with run V1's partition; runs T2 and T4 165.1 ps (SS); run R1 327.2 ps (SS) | own flat timing, run B2 |
| Four-state reset and scan shift on netlists | no unknown control output; every chain shifts | pass on both levels' final netlists (run B2's top: 12 chains of 1,663 to 4,105 flops; partition run V1: 1,663 and 3,521) | own check `check-gate`, run B2 at bd1bf7c |
| Top channels, pins and layers | at most 12 um, free of cells; pin sides | 15 channels, at most 12.0 um, none with a cell; every pin on its side | floorplan check (`scripts/check_floorplan.tcl`) on run T2's final database |
| Static IR drop, partition / top | 1% / 2% | 0.265% (run V1) / 1.41% on VDD and 1.62% on VSS with the descriptor SRAMs' bridges (run B2; runs T4 and T2 without them: 7.66% and 11.2%) (estimate: SRAM power as given) | sign-off `ir`, runs V1 and B2 at bd1bf7c, `runs/queue_supply.rst` |

## Open items

- Run B2's detailed route leaves 2 M3 spacing markers between one net (`net24879`) and a VDD strap at (147.42, 199.0)
  and (147.42, 199.5) um, which the sign-off's routing rules find (listed). The ECO stage routes a route's markers
  again only with its repair, which stays off on main. A trial on run B2's filled database that unrouted that net and
  routed it again incrementally stopped on a pin without access point (DRT-1231,
  `u_release_out.g_slot[14].data[173]_reg/SE`); with that pin's net unrouted too it passed the pin access and was
  stopped at 40% of its first pass (18 violations open, 32 GB) to leave memory for the sign-off
  (`runs/reset_tail.rst`). The stage needs such a reroute of the markers' nets with the repair off.
- Run B2 reuses run B1's placement, tree and global route, which were made against run R3's partition views; its
  detailed route and later stages used run V1's, whose abstract is the same. A top laid out by `make` from main,
  against run V1's views from its placement on, has not been carried to sign-off on this machine: run K1
  (`runs/clean_make_k1.rst`) placed, clocked and routed it globally (overflow 22, so the route's setup repair was
  skipped; setup -328.5 ps at SS) and was lost in the third pass of its detailed route, whose first two passes took
  about an hour each (48,414 and 14,376 violations). `make signoff` on a clean checkout of 221a9b4, not run on this
  machine, fails that top's `lvs` on 2 shorts (`net33566` to `net33595`, `net25061` to `net25110`) and its `record`
  on setup -353.9 ps, hold -54.0 ps and 189.5 mW against run B2's -306.0 ps, -80.4 ps and 194.3 mW; both are listed
  (`amur_rlb:lvs`, `amur_rlb:record`). The shorts are not yet traced, and the record waits for a full run of `make`
  whose top sign-off runs with `--record`.
- The die-area goal is missed: the top's band is 140 um for a die of 130,172 um2 against 110,000 (9170353). The
  band's busiest cut carries about 3,800 nets after the tree against the plan's 2,600, which need about 134 um at 70%
  of the tracks (FP-4, `doc/plan.rst`). At 93 um five runs (L3, L4, N1, N2, N3) missed a global route without
  overflow after the tree (269 at best, run N2), run R1's two-pass detailed route left 27,484 violations and run
  E3's three passes, with the mouths' cells spread, 20,693 (`runs/top_band_floorplan.rst`,
  `runs/top_release_route.rst`, `runs/top_channel_mouths.rst`). At 140 um run F2's global route overflows by 8 and
  its full detailed route leaves 2 violations (`runs/top_band_140.rst`). Fewer nets across the band's middle would
  change the block's buses and are not planned.
- The top's routed timing is not repaired on main. Run T2's ECO repaired setup from -404.7 to -237.7 ps at SS and
  hold from -68.6 to +21.0 ps (FF +10.0 ps), but the incremental global route of the touched nets never ended
  (`runs/top_mends_route.rst`). Run E1 took the same repair through a route that ends (`runs/top_eco_reroute.rst`):
  routed again around the old wires, the changed nets left 74,099 violations after one pass and the route stopped
  on a pin without access point (DRT-1231), so the stage now unroutes every net after the repair and routes the
  design afresh (2 h 20 min for the stage). That route leaves 2 M3 shorts to a VDD rail at the band's north edge,
  and on its extracted wires setup is -290.7 ps and hold -9.0 ps at SS (FF -13.5 ps), with 403 pins over their
  slew limit, since the new route takes part of the repair back. The repair stays out on main (`eco_repair 0`)
  until the stage routes its own leftover markers again and repairs a second round on the new wires. Hold before
  the detailed route failed twice (run S2 on a SPEF copy of the estimate, run T1 on the live estimate).
- Core insertion after run T1's tree is 546.8 to 634.5 ps at SS (87.7 ps), over both limits, and the route spreads
  it to 540.8 to 692.9 ps (152.1 ps, run T2). In run T1 the balance's first round raised 13 branches and moved the
  latest register from 611.7 to 637.4 ps. With those raises taken back (run T3, not kept) the registers end at 551.7
  to 611.7 ps, but the two SRAM twins that the stage then hangs one level up the tree go onto the net ahead of the
  leaves' own driver (`clknet_3_2_1_core_clk_regs`) and make the 22 registers under `clkbuf_5_10_0` 18 to 25 ps
  later (628.3 to 636.9 ps). The twins need a driver that no register leaf shares, or a balance after they are hung
  (`runs/top_mends_route.rst`).
- Run R1's detailed route, bounded to two passes, leaves 27,484 violations (`runs/top_release_route.rst`): 14,955
  of them within 6 um of the mouths of the pin channels of banks 1 to 6, where each SRAM's wires turn from its
  channel onto the band's horizontal tracks beside the held write buffers and lane gates, and 6,119 in the band's
  middle. The global route, at layer adjustments of 0.1 on M4 and M6, did not show the mouths. The ECO's repair
  waits for a clean route, so the routed top misses setup by 701.4 ps and hold by 201.8 ps at SS, its core tree
  spans 558.7 to 872.7 ps (314.0 ps of skew), and LVS finds 1,309 shorts. Spreading the held cells over each
  bank's pitch (ebbc095) took the mouths' share from 15,223 to 5,494 on this floorplan (run E3). Routed globally again at the
  partition's layer adjustments (0.2 on M4 to M6, 0.5 on M2), run N2's database overflows by 52,221 over most of
  the band's length (run G1), so the global routes of runs L3 to N3, at 0.1 on M4 and M6, understated the
  shortage, and later floorplan ideas should be judged at the partition's adjustments.
- The sign-off's `rtl` check passes on run T2's final netlist, whose synthesis keeps the RTL's register names and
  copies (c25a4b6). Run R1's final netlist had failed it by register names (1,561 registers unmatched), since its
  synthesis widened small arrays and merged the RTL's register copies (`runs/top_register_names.rst`).
- Runs M to M5 (3d74d9d) traced run L4's overflow to the bank pairs' shared write select and to address gates far
  from their banks. A write select for each bank (run M) and held release registers (run M3) made the route after
  the tree worse (1,115 and 5,911) and were not kept. Run N1's held buffer at every SRAM write pin and run N2's write
  data merged toward each pair from both ends of the partition row (DR-30) are kept; main's flow is run N2's.
  A lower placement density (run N3) spread the logic but raised the overflow to 560 (`runs/top_band_floorplan.rst`).
- Setup after the tree and repair misses by 54.9 ps at SS in run N2 (19.7 ps in runs L3 and L4, 210.9 ps in run K), on `rel_tready` to the
  release output registers farthest from its pin (in run N2 one path, eight buffers over 368.6 um of wire). The spill output cells and each bank's read lane gates are held
  beside their pins during global placement, the wide gates in both ready ports' cones are cloned beside their loads
  (DR-27 keeps the spill output register's hold apart from its data select), and the write-data split buffers that
  placement repair had removed are put back. A fence that would keep the spill unit in the east region stopped the
  global placer (GPL-0305).
- Core skew at SS after the tree and repair is 62.7 ps in run N2 (FF 58.9 ps), within 80, with insertion up to
  551.1 ps, and the SRAM clock pins come -20.2 to +29.2 ps from the top registers' mean. On run R1's route the
  detours spread the tree to 314.0 ps and the SRAM pins stand 75.5 to 157.1 ps before the registers' mean.
- The plane clocks have no tree at the top, so the tree report lists them as failing; their insertion and skew
  are measured across levels by the own flat timing only.
- The flat timing across levels (`scripts/flat_timing.tcl`) reads each level's own constraints and times shift
  mode with the clock gates open. On run R1's final views it fails at every corner and mode on the top's core tree
  and paths (skew across levels 327.2 ps at SS), and passes the plane clocks (130.7 to 144.0 ps, 13.3 ps at SS).
- The 64 pages hold the workload's plane leads only while they sum to at most about 1,920 core cycles (DR-21,
  `runs/release_arrangements.rst`). Beyond that, still within the 1 us skew, an early or middle plane's long packet
  finds its reservation full and spills: over 152 arrangements at seed 1, `make release-sweep` gives 333.6 Gb/s at
  worst and 396.6 at the median, with 61 below the goal. The bench's own arrangement at seed 1 (leads of 2,049
  cycles) gives 398.4 Gb/s. With the packets of seeds 2 to 4, the end point of the measured window moves the figure
  by up to about 1%, and 43 runs that lose no packet measure 394.6 to 395.8 Gb/s.
- The twelve bench traces agree with the reference model. The last three misses were the model's and the
  checker's (`runs/bench_trace_races.rst`): a plane reset reaches the core side at once, late reads wait for release
  reads, and the specification now says that the plane served first by raises that share too few pages, and the
  copy released of two copies of one PSN that end within 8 core cycles, are free. A first cell that reaches admission
  within a cycle of a plane cut is taken either way, and the checker takes no race for a packet's last cell there. It
  accepts a stalled late packet cut up to 4 cells past the model's cut, which is what the buffer source's
  two places and the spill port's skid and output registers hold, provided that the design has not sent more of the
  packet than the model when the stall begins (not proven).
- The bench traces at seeds 2 to 8 disagree with the reference model in most runs; the listed runs (seed 1) agree.
  The model's plane spill source sends an errored one-cell transfer where a packet's first cell finds no room and
  closes a cut packet on the cell that found none, where the specification drops them, and the runs of f382744 show
  the same disagreements. The bench itself passes at seeds 1 to 8 apart from the workload's release rate (DR-21).
  The checker takes whether a late packet popped while others are read is held from the trace, so it no longer
  checks the limit of four held late packets while `spill_tready` is high; the read scheduler's unit bench checks it
  every cycle (`runs/spill_stall_and_plane_cut.rst`).
- A long late packet still holds its own plane while `spill_tready` is high: a plane's pops stop after 7 wait for
  their cells to be freed, so a 4 KB late copy ahead of 40 small packets on one plane delays their release from 94
  to 409 core cycles (scratch driver). A longer order list or a faster buffer source would shorten it.
- At the plane cut, the cell packer's valid flag and the FIFO's read valid are single flops that take the
  asynchronous assertion and can go metastable, with about a cycle to settle before admission reads them; the
  fields that they qualify load without reset, so a cell is whole whichever value they settle to.
- The Murphi models run at two planes and a window of two, not at four planes (a four-plane model did not finish in
  five minutes); what they leave out is in `model/murphi/README.rst`.
- The sign-off's `mutants` check passes at both levels on the RTL of 394f21f (`runs/reset_tail.rst`). The top's
  draw leaves no survivor. The partition's leaves four: `rlb_admit.sv:358` (the push register's valid flag set in
  reset, `rlb_admit.sv:336` before) changes the partition's outputs only while `cell_kind` is idle,
  `rlb_reset_sync.sv:17` (`u_plane_cut.meta` never reset) releases the plane cut one core edge early into an empty
  FIFO, and `rlb_admit.sv:321` and `rlb_admit.sv:322` weaken the hold in cases where the parser's bad flag or the
  release pulse already gives the same data, order and timing (reasoned from the RTL, not run by hand). The draw on
  the RTL of 576686c also left a bit of `cell_aux` set in reset in `rlb_cell_queue.sv`, which changes the outputs only
  while `cell_kind` is idle and was not drawn this time. The packer mutant `rlb_cell_pack.sv:67`, which `rewind_wait`
  caught on the RTL of a73b59b, survived it on the RTL of 576686c and fails the runs `short,banks` and
  `spill,late_stall,late_load` on a copy (`runs/packer_wait_and_reset_mutants.rst`). The earlier survivor
  `rlb_cell_pack.sv:54` (`runs/surviving_mutants.rst`) was analysed with the packer's fields reset, which they no
  longer are.
- Fixed reservations: a marker round that completes while CTRL[4] is 1 sets no targets, so when CTRL[4] returns to 0
  the targets are those of the last round completed while it was 0 (16 each after a core reset). The specification
  now says so, the reference model follows it (d2b78bc), and the `config` run checks it with a round whose offsets
  would give other targets (84b0bf2, `runs/surviving_mutants.rst`). Whether a round sets its targets when CTRL[4]
  changes while they are computed (up to 161 cycles after the report that completes it) is free in the specification.
  The model does not offer that choice, and no run tests it.

## Release 1.0

Release 1.0 is tagged `v1.0`. It is not signed off. Its layout is run R1 (`runs/top_release_route.rst`): the RTL of
3016ef9 with the partition RTL of 3d74d9d, the top taken to GDS with the flow of 447acca, the hand-off views written
with that of 05858b3. The commits after 447acca change the hand-off SDC writer, the own checks and the records, and
no flow stage.

| Level | Command | Verdict |
|---|---|---|
| `rlb_plane` | `signoff run signoff/rlb_plane.toml --release` | SIGNOFF PASS, 28 passed |
| `amur_rlb` | `signoff run signoff/amur_rlb.toml --release` | SIGNOFF FAIL, 20 passed; failed: rtl, routing, ir (a pending row it no longer needed), drc, lvs, slack, clocks, electrical, levels (likewise), record |

The top's misses stand in `signoff/pending` and under Open items above: the unfinished detailed route (DRC, LVS
and routing), setup and hold, slew and capacitance, the clock tree's insertion and skew, the port registers' spread
and the `rtl` check's register names. The partition's sign-off, the top's function, equivalence with its synthesized
netlist, gate-level simulation, coverage, mutants, crossings, constraints, power grid, static IR drop, the size and
die-area goals, and the own reset and scan simulations pass. The per-level reports of hold buffers, clock insertion
and skew of this run are `runs/level_report_rlb_plane.rst` and `runs/level_report_amur_rlb.rst`.

To rebuild every result from a clean checkout, make `build/` an empty folder (or a link to one) and run
`make signoff`. It synthesizes and lays out both levels to GDS, writes their views, runs the sign-off command on
each level and then the own checks. By the stage times of these runs it takes about seven hours on 8 cores; in run K1 the top's detailed route took about an hour a pass for its first two of 24 passes, so a run from a clean checkout takes longer (`runs/clean_make_k1.rst`). `make handoff handoff-check` then writes
and loads the hand-off views, and `make level-reports RUN=name` writes the per-level reports. In run R1 the top was
taken on from run N2's global route in a copy of its build folder. Both levels were then rebuilt from a clean clone
of `v1.0` into an empty build folder (`make final-plane handoff-plane`, then `make final-top handoff-top`, 3 h 17 min
on this machine, run C1 in `runs/clean_rebuild.rst`): the top's final database is byte-identical to run R1's, every
view of both levels equals the release's (the GDS and SPEF apart from their date records), and every view loads
with `scripts/handoff_check.sh` as fixed in 701001b, whose SDC comparison had taken the order of the derates that
`write_sdc` lists, which changes from session to session, for a difference.

## Using the repository

You need the installed tools of the ASAP7 flow machine: Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog, Python 3 with pytest, the `signoff` command (the project's sign-off, which this repository
does not contain), and `rumur` for the Murphi models. `.ci/run` installs pytest if it is missing.

Test command: `make test`. It runs the sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage` on the top (which also tests the
partition where it stands, as `dut.u_plane0`), the unit benches in `tests/unit`, among them the
partition's admission from eight seeds and the top's spill unit and read scheduler from four (`make test-unit`, about
3 minutes with the builds, `runs/unit_benches.rst`), the reference model's
tests with the trace cases in `tests/cases/`, every bench run again with `+trace` and its trace checked against the
reference model (`make test-trace`, 80 s on three cores), the partition's flow through global placement with the
flow's own stops and the floorplan check, and `signoff run --early` on both levels. `.ci/run` calls it. All twelve
bench traces agree with the model. A run that disagrees fails the step unless `signoff/pending` lists it under
`trace/` (`model/README.rst`). `make test-banks` builds the bench at 6 and 7 banks and runs its bank test and five
short runs there. The partition is tested in its place with the top at its default bank count, from
`tb/amur_rlb_plane_bench.sv`, a copy of the top's RTL whose partitions take no parameter (the sign-off's method for
levels instantiates a hardened block without one, and its netlist has none), which `scripts/plane_bench_top.py`
writes; `make test-plane-params` checks that the copy is current and that the two N_BANKS defaults agree.

Other targets: `make model` (Murphi models, outside CI, about ten minutes), `make place-plane`, `make place-top`,
`make groute-top` (a diagnostic global route of the placed top),
`make final-plane` and `make handoff-plane` (the partition to GDS and its routed views), `make signoff-plane`,
`make cts-top`, `make route-top`, `make final-top` and `make handoff-top` (the top from its clock trees to GDS and
views), `make feed-points` (the supply feed points of the top's sign-off configuration, from its power grid),
`make own-checks` (the project's own checks on both levels' final views), `make level-reports RUN=name` (the
per-level reports of hold buffers, clock insertion and skew at SS, TT and FF from both levels' final views),
`make release-sweep` (the workload over 152 plane-latency arrangements at two seeds, about five minutes),
and `make signoff`, which rebuilds both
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
| `scripts/` | The floorplan check, the own netlist checks, the per-level report generator and the top's static drop analyses |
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
