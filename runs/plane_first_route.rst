rlb_plane first route and sign-off
==================================

The placed partition (``make place-plane`` on the partition RTL of dd9c88a, 54.9% of the core) was taken through the clock trees, repair after the
trees, global route, detailed route, antenna check, filler, the ECO stage and GDS with ``make final-plane``, and its
routed views were written with ``make handoff-plane``. Repair after the trees and in the ECO stage works at SS and FF
in one session, with the port budgets read again against each tree's mean arrival. Sign-off was then run in full on
the first routed database, and on a part of its checks on the second.

Clock trees
-----------

Each tree starts at its own port, ``plane_clk`` on the south edge and ``core_clk`` on the north edge, with LVT
BUFx12 at the root, BUFx8 at the leaves, clusters of up to 20 sinks within 40 um, and clock wires estimated on M5.
The table gives the flow's report at global route of the second build. Sign-off on the first routed database, with
extracted wires, measured a largest skew of 13.4 ps and a mean arrival at SS of 146 ps (``core_clk``) and 125 ps
(``plane_clk``).

==========  ======  ======  ================  ===========  =========  ====================
Clock       Sinks   Corner  Insertion (ps)    Skew (ps)    Limit      Buffers
==========  ======  ======  ================  ===========  =========  ====================
core_clk    3,009   SS      160 to 172        12           600 / 80   34 BUFx12, 235 BUFx8
core_clk    3,009   FF      92 to 101         9                       (both trees)
plane_clk   1,667   SS      134 to 147        13           350 / 80
plane_clk   1,667   FF      76 to 88          12
==========  ======  ======  ================  ===========  =========  ====================

The largest clock-pin slew at TT is 40 ps against 60, and every port register lies within 7 ps of its clock's mean
arrival.

Stages and run times
--------------------

==========================  =========  ===================================================================
Stage                       Time       Result
==========================  =========  ===================================================================
6_1_cts, trees              1.5 min    269 buffers
6_cts, repair after trees   2 min      ports buffered, 252 buffers on ``scan_en``, 161 hold buffers
7_groute                    9 min      no overflow, then incremental repair and route
8_droute                    36 to 80   6,242 violations after the first pass, none after the fifth; the
                            min        longer time was taken with the machine fully loaded
9_antenna                   0.5 min    no net over the ratio (the kit's LEF has no antenna rules)
10_fill                     1 min      fillers of all three Vt
11_eco                      1.5 min    extraction, then nothing to repair
final, SPEF, GDS            2 min      KLayout merge: every LEF cell has its GDS, no orphan cell
views                       1.5 min    LEF, Liberty at SS, TT and FF, netlist, SPEF
==========================  =========  ===================================================================

The first routed build used the filler of one Vt only and stopped (DPL-0050, no filler for LVTN), and its ECO stage
crashed counting fanout violations with no fanout limit set (signal 11 in ``CheckFanouts``). Both were mended in the
scripts.

Timing and cells
----------------

Sign-off on the first routed database, with extracted wires and 5% derates (ps):

======  ==========  ==========  ===========  ==========
Corner  Setup func  Hold func   Setup shift  Hold shift
======  ==========  ==========  ===========  ==========
SS      +11.6       +30.6       +574.7       +30.6
TT      +66.1       +17.3       +660.8       +17.3
FF      +95.2       +9.9        +708.1       +9.9
======  ==========  ==========  ===========  ==========

Sign-off on the second database, after the ``scan_en`` tree, gave +2.4 ps of setup at SS (+61.3 at TT, +93.1 at
FF) and +6.9 ps of hold at FF (+14.9 at TT, +28.1 at SS) in the functional mode, a largest clock skew of 12.2 ps,
clock-pin slew of 30.5 ps at TT, and 21,889 cells (3,612 um2, 58.7% of the core). Its flow report with extracted
wires gave +1.5 ps and +6.9 ps, and the ECO stage had nothing to repair. The setup margin at SS is thin, because the
repair margin of 10 ps at placement is mostly spent by the routed wires.

The figures below are from the first database (hold buffers and SLVT from the flow's report at its global route).

=======================  ======================
Figure                   Value
=======================  ======================
Cells (placed)           21,695, 3,536 um2
Utilization              57.4%
Hold buffers             211, 15.4 um2, 0.44%
SLVT share               0.5% of the cells
Power (workload, TT)     12.2 mW
Static IR drop           0.27% (limit 1%)
Wire length              116.8 mm, 227,582 vias
DRC                      0 (13,058 stock markers)
=======================  ======================

Sign-off
--------

The full run on the first database ended SIGNOFF FAIL with these checks failing:

============  =============================================================  ==============================================
Check         Figure                                                         Cause and action
============  =============================================================  ==============================================
electrical    4,669 pins over the slew limit, 149 ns at ``*_reg/SE``         ``scan_en`` was left as one net. buffer_ports
                                                                             and repair_design pass over a net held by case
                                                                             analysis. Repair now lifts it, and the second
                                                                             database passed electrical.
equiv, rtl    2 outputs and 4,668 registers differ                           Scan was not declared as inserted. Listed
                                                                             under ``[[inserted]]``, equiv passed on the
                                                                             second database; rtl was not run again.
crossings     1,105 crossings with no ``[[crossing]]`` entry                 The partition's configuration lists none.
                                                                             Two of the drafts (the read pointer's Gray
                                                                             synchronizer and the FIFO words) have no
                                                                             scheme yet.
gatesim       ``test=workload`` from random start seed 3: 394.5 Gb/s         Same on the synthesized netlist, so not a
              against 396, on both netlists                                  layout fault.
mutants       25 of 30 (bar 26) and 13 of 20 (bar 14) caught                 Survivors in ``rlb_admit``, ``rlb_plane``'s
                                                                             ``free_cells`` reset and the reset synchronizer.
record        no row for rlb_plane in ``runs/signoff.csv``                   Needs a run with ``--record``.
============  =============================================================  ==============================================

Not checked
-----------

Only placement, grid, equiv, lvs, routing, electrical, slack, clocks and drc were run on the second database, and
all nine passed (SIGNOFF PARTIAL). Its ``rtl``, crossings, gate simulation, mutants, power and drop were not run
again.

This pass used the partition RTL of dd9c88a. The later fix of DR-19 (``rlb_admit``, 36d852b) changes the partition,
so its routed views must be built again before the top uses them.
