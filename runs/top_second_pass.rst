amur_rlb second pass: clock tree, routing, GDS and sign-off
===========================================================

Both levels were rebuilt from a clean checkout on the RTL of 158967f: the partition with ``make final-plane
handoff-plane`` (the flow's figures equal those of ``runs/plane_signoff_pass.rst``: SS setup +3.7 ps, FF hold
+6.8 ps at its ECO stage), the top with ``make place-top`` (placed -15.6 ps at SS, as before), then the top's
clock trees, global route, detailed route, fill, ECO, final database, GDS and sign-off. Flow stages ran on 4
threads, global and detailed routing on 8. Commits are those of the scripts each stage ran with.

Clock trees (7b97897)
---------------------

The leaf balancing now runs before the SRAM pins are hung, delays a clock gate whose leaves are all early on its
clock input, and raises a late branch whole onto a net of at most 12 loads (the first trial of this session had
raised leaves one by one onto ``clkbuf_4_2_0_core_clk_regs``, which then drove 19 leaf buffers, every one late).

.. code-block:: text

   clock: balance round 1, leaves 429.4 to 570.0 ps around 496.2, 5 raised, 48 delayed (2 at their clock gate)
   clock: balance round 4, leaves 462.6 to 556.2 ps around 498.1, 21 raised, 2 delayed (0 at their clock gate)
   clock: round 4, worst SRAM pin 108.7 ps from its target
   clock: core_clk   SS  12 SRAM pins  331.6 to  531.7 ps, -34.0 to 166.1 ps ahead of the partition registers at  497.6

After the repair of the next stage:

.. code-block:: text

   clock: core_clk   SS  15597 sinks, insertion  459.5 to  562.4 ps, mean  498.5, skew 102.8 ps
   clock: core_clk   FF  15597 sinks, insertion  272.1 to  342.8 ps, mean  300.9, skew  70.7 ps

The register skew fell from 119.5 to 102.8 ps at SS (limit 80) and from 91.5 to 70.7 ps at FF. The SRAM pins
got worse: each may now hang through up to six buffers from a tap within 200 um, but the estimate of a tap's
wire (1 ps per um) is far off for long wires, and each round picks another tap, so the bias learned on one tap
does not carry over.

Repair after the trees and the global route's overflow
------------------------------------------------------

The first repair of this pass (the scripts of 7b97897) gave func SS setup -57.1 ps (the spill buffers' gating
check, down from -128.9 ps) and FF hold +5.4 ps, with 2,569 hold buffers, and its global route overflowed by
146,438 again. The route stage now names the nets with the largest share of the overflow: plane inputs such as
``plane0_tdata[16]`` and two-pin nets such as ``net18281``, each with about 75 units on edges of no capacity.
Each of them joins a plane port to its partition pin through a hold buffer in the channel beside the partition:

.. code-block:: text

   pin: plane0_tdata[16] port plane0_tdata[16] 41.95 0.00
   pin: plane0_tdata[16] hold18345/A HB4xp67_ASAP7_75t_R 103.69 6.08 INPUT
   pin: net18281 u_plane0/rx_tdata[18] rlb_plane 42.16 1.12 INPUT
   pin: net18281 hold18285/Y HB4xp67_ASAP7_75t_R 106.04 3.38 OUTPUT

Three routes of the same placement separate the causes (global route settings of the stage, 4 threads):

=====================================================  ========
Database and route                                     Overflow
=====================================================  ========
Placed design, no pin access first                     21,101
Placed design, pin access first                        20,937
After the trees, before their repair                   24,922
After the repair, hold buffers on the plane inputs     146,438
After the repair, plane input nets kept from repair    25,240
=====================================================  ========

The detailed router's pin access is not the cause; the hold buffers on the plane inputs are. The repair now
keeps the 604 nets that join ports to partition pins alone (81df34e). Their hold stays missed at the top:

.. code-block:: text

   timing: func mode
   timing: SS  setup   -57.1 ps, TNS    -535.3 ps, hold   -61.0 ps
   timing: FF  setup   137.2 ps, TNS       0.0 ps, hold   -27.9 ps
   cells: 76561 cells, 13081.4 um2; 1981 hold buffers, 202.2 um2, 1.55% of the area; SLVT 3.4% of the cells

At the top the plane clocks reach no register of the top, so the plane ports' budgets count from the clock's
edge at the port, about 130 ps before the partition's registers, against which the partition held its inputs.
The partition's budgets now count from the port (``runs/plane_port_hold.rst``); the top has not yet been placed
on that partition.

Global route (0c6a966)
----------------------

.. code-block:: text

   groute: OVERFLOW 25240 after the first route (largest 19 horizontal, 14 vertical)
   groute: overflow share after the first route: page_id\[20\], SIGNAL, 3 pins, 216.0 (216.0 on edges of no capacity)
   groute: overflow share after the first route: clknet_leaf_22_core_clk, CLOCK, 4 pins, 215.0 (215.0 on edges of no capacity)
   timing: SS  setup  -447.3 ps, TNS -389101.8 ps, hold  -276.1 ps
   timing: FF  setup  -153.7 ps, TNS   -3930.4 ps, hold  -279.1 ps
   clock: core_clk   SS  15597 sinks, insertion  512.1 to  837.0 ps, mean  596.5, skew 324.9 ps

The overflow lies where the placed design had it: horizontal demand across the bank row, where the SRAMs leave
M6 alone to horizontal wires, and the long nets from the top's logic to the partitions' north pins that cross it.
Clock nets are among them, so on the global-route wires the tree spans 325 ps. The stage's repair on these wires
was first let run and stopped after about ten minutes; it is now skipped while the route overflows, since it
would buffer detours that the detailed router does not draw.

Detailed route (c49ae78)
------------------------

With ten passes allowed, the router's first pass took 21 minutes on 8 threads and left 44,762 violations, and
its second was on course for 25 minutes. The run was stopped there and bounded (``droute_passes 1``, which the
router counts as its last pass index, so two passes ran):

.. code-block:: text

   Completing 100% with 44762 violations.
   [INFO DRT-0267] cpu time = 05:58:53, elapsed time = 00:47:51, memory = 27470.88 (MB), peak = 31178.40 (MB)
   droute: 16846 violations left after at most 1 passes

=======================  =====  =======================  =====
Violation                Count  Band                     Count
=======================  =====  =======================  =====
Short                    5,341  partitions (y < 69 um)   5,917
Lef58EolKeepOut          5,118  south channel            539
Metal Spacing            2,469  bank row (81 to 165 um)  5,782
Lef58CutSpacingTable     1,710  north band               4,608
Recheck                  1,101
Lef58SpacingEndOfLine    877
Cut Short                230
=======================  =====  =======================  =====

By layer, M6 holds 4,626 of them, M2 2,730, M3 2,655 and M4 2,418. The antenna check found no net over the
ratio (the kit's LEF has no antenna rules). The antenna repair and the ECO's repair now wait for a clean route.

Fill, ECO, final database, GDS and views
----------------------------------------

The ECO stage extracted the filled layout and found both corners missing setup and hold, 2,037 pins over their
slew limit and 9 over their capacitance limit, and left them, since the route still has violations:

.. code-block:: text

   timing: SS  setup  -640.8 ps, TNS -624271.3 ps, hold  -304.4 ps
   timing: FF  setup  -326.6 ps, TNS  -44734.8 ps, hold  -301.2 ps
   eco: repair skipped, since the route has 16846 violations

``make final-top handoff-top report-top`` then wrote the final database, its SPEF, the GDS (KLayout merge with the
partition's GDS; the SRAMs stay LEF abstracts), the LEF, the Liberty views at SS, TT and FF and the SDC of both
modes.

.. image:: top_second_pass_layout.png

.. image:: top_second_pass_congestion.png

Own checks on the final views
-----------------------------

``make -j3 own-checks`` on both levels' final views (the partition of the previous budgets, as the top used it).
The make stopped at the first failed target; every target had started by then and ran to its end.

- Four-state reset: PASS on both levels (control outputs known in all 400 cycles after reset).
- Scan shift: PASS on both levels; the top's twelve chains shift through 1,663 (4), 3,236 (4), 3,896 (3) and
  3,893 flops.
- Floorplan and chains on the final databases: PASS (pins, layers up to M7, partitions in R0 on the south edge,
  SRAM orientation and channels, every channel at most 12 um, every top flop on a chain).
- Clock and cell figures of each level at SS with its own parasitics:

.. code-block:: text

   amur_rlb, mode func, corner SS, database build/amur_rlb/final.odb
   FAIL core_clk insertion 465.1 to 950.6 ps over 15613 sinks (at most 600)
   FAIL core_clk skew 485.5 ps (at most 80)
   PASS plane0_clk insertion 9.3 to 9.3 ps over 1 sinks (at most 350)
   PASS hold buffers 1981, 202.2 um2, 1.55% of standard-cell area 13081.4 um2 (under 10%)
   PASS SLVT 2617 of 76561 cells, 3.42% (at most 28%)
   rlb_plane:
   PASS core_clk insertion 152.3 to 160.6 ps over 3240 sinks (at most 600)
   PASS core_clk skew 8.4 ps (at most 80)
   PASS plane_clk insertion 130.1 to 143.5 ps over 1667 sinks (at most 350)
   PASS plane_clk skew 13.4 ps (at most 80)
   PASS hold buffers 219, 16.0 um2, 0.42% of standard-cell area 3764.7 um2 (under 8%)
   PASS SLVT 138 of 22591 cells, 0.61% (at most 28%)

  At the top each plane clock reaches only its partition's pin, so its figure there is the wire to that pin; the
  plane trees are measured across levels below.

- Flat timing of both levels' netlists and parasitics: FAIL at every corner and mode.

===========  ==================  ==================  ============  ===================
Corner/mode  core_clk setup      core_clk hold       plane hold    core_clk skew
===========  ==================  ==================  ============  ===================
SS func      -649.0 ps           -575.7 ps           -71.9 ps      485.5 ps (to 950.6)
TT func      -501.0 ps           -466.3 ps           -47.1 ps      420.8 ps (to 786.2)
FF func      -396.9 ps           -417.4 ps           -33.3 ps      389.8 ps (to 694.2)
===========  ==================  ==================  ============  ===================

  In func mode the plane clocks also miss setup by up to -798.5 ps (SS): the script reads the top's SDC alone,
  without the partition's bounds on its clock crossings, so core-to-plane paths are timed as synchronous. In
  shift mode it reports the skew across levels as infinite. Both are faults of the own check, listed as open. The
  plane trees across levels span 74.8 to 86.8 ps at FF (12.0 ps of skew).

Sign-off
--------

``signoff run signoff/amur_rlb.toml --out build/signoff/amur_rlb -j 6 --record`` on the final database and GDS,
both modes, every corner, 91 minutes:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 2006 s
           fail shorts: 439 shorts: VDD to VSS to _01473_ to _02290_, ...
   FAIL  electrical   0 of 13 items passed, 3046 s
           fail slew/func/SS: 2037 pins over; worst fanout4516/A 1.159 ns (at most 0.32)
   FAIL  slack        26 of 42 items passed, 3048 s
           fail setup/func/SS: -0.6408 ns, u_crossbar.g_pairs.pair_select[0][0]_reg/QN to u_bank_0.u_ram/wd_in[236]
           fail hold/func/SS: -0.30444 ns, u_release_out.g_slot[13].data[140]_reg/QN to cfg_data[141]_reg/SI
   FAIL  drc          3 of 20 items passed, 3234 s
   FAIL  clocks       5 of 10 items passed, 4527 s
           fail port_skew/func/SS/core_clk: 0.10199 ns (at most 0.04265); 889 of 992 port registers over
   FAIL  ir           0 of 2 items passed, 4715 s
           fail drop/VDD: 3.4046 % (at most 2), 23.8 mV at u_descq_2.u_ram (237.334, 101.928)
   FAIL  routing      4 of 41 items passed, 5431 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rlb_plane: no run of its own has judged this GDS; see 'signoff help levels'
   figures: bench_release_gbps=398.4 synth_cells=55686 die_area_um2=1.0008e+05 core_area_um2=98639 cell_area_um2=13081
     wire_length_um=1.7692e+06 power_mw=124.56 period_ns=0.853 setup_slack_ns=-0.6408 hold_slack_ns=-0.30444
     timed_endpoints=70510 exceptions=4 excepted_endpoints=96 max_delays_ns=0.853
   SIGNOFF FAIL amur_rlb (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical, levels;
     not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, size, design, structure, equiv, bench (19 of 19), crossings, coverage, grid, rtl, gatesim, placement,
mutants, macros, power, parasitics, corners, exceptions, constrained, sdc and goals. Each miss stands in
``signoff/pending`` with its figure and cause. The partition's own run of the same session is
``runs/plane_port_hold.rst`` (SIGNOFF PASS, its new budgets); the partition that this top merged is the rebuild of
the previous budgets, which is why ``levels`` fails.

Next
----

The bank row's horizontal capacity (M6 alone over the SRAMs) decides the top: the floorplan has to give the long
nets to the partitions' north pins and the clock nets a path that does not cross it, before the detailed route
can run to the end, the antenna and ECO repairs can run, and the tree's routed spread can be judged. The top is
then to be rebuilt on the partition of the new budgets.
