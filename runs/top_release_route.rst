Top release route (run R1)
==========================

Five floorplan runs of the band floorplan missed a global route without overflow after the tree (run L3 313, run L4
302, run N1 360, run N2 269, run N3 560; ``runs/top_band_floorplan.rst``), and the cause is the band's height
against the count of nets across its middle, which the die-area goal fixes (FP-4). That target therefore stands in
``signoff/pending`` with its best figure, and the release goes on from the best routed database. Run R1 is run N2
taken on from its global route: the same RTL (3016ef9) and flow, with the partition as signed off. Each flow stage
ran on 8 threads for routing and 4 otherwise, from a copy of run N2's build folder whose stage inputs were unchanged.

Detailed route (447acca)
------------------------

The first attempt allowed the stage's 24 passes. The first pass took 30 minutes and left 78,279 violations, and the
second had reached 64,657 a third of the way through, so the run was stopped and the stage bounded to two passes
(``droute_passes 1``), as on the earlier floorplan:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32048.
   [INFO DRT-0267] cpu time = 07:25:25, elapsed time = 00:59:16, memory = 25301.77 (MB), peak = 29688.48 (MB)
   droute: 27484 violations left after the passes up to 1

==========================  ======  =========================================  ======
Violation (router report)   Count   Where (centre of the marker)               Count
==========================  ======  =========================================  ======
EOL keep-out                10,000  Bank row (above 162.2 um)                  91
Short                       6,507   Band, 150 to 162 um, within 6 um of the    14,955
                                    mouth of a pin channel
Metal spacing               4,422   Band, 150 to 162 um, elsewhere             318
End-of-line spacing         3,362   Band below 150 um, 200 to 280 um           6,119
Cut spacing table           2,134   Band below 150 um, elsewhere               6,001
Recheck, cut, corner        1,059   Partitions                                 0
==========================  ======  =========================================  ======

By layer, M2 holds 7,934, M4 7,329, M3 7,074 and M5 1,776. The markers at the channel mouths fall on banks 3
(3,551), 5 (3,145), 4 (2,952), 6 (1,884), 2 (1,775) and 1 (1,226); banks 0 and 7, at the band's quiet ends, have
203 and 71, and the descriptor SRAMs 148.

Cause
-----

More than half of the violations stand in the 12 um strip of the band under the bank row, at the mouths of the pin
channels of banks 1 to 6. There, each SRAM's 525 signal wires leave its 12 um channel going south on M3, M5 and M7
and must turn onto M2, M4 and M6 to reach the held write buffers and the read lane gates that stand at the mouth,
while the same horizontal tracks carry the band's east-west traffic. The global route's cells are too coarse to
see this turn, and its layer adjustments of 0.1 on M4 and M6 (the partition uses 0.2) count tracks that the
detailed router cannot use beside so many vias. The mouths at the band's ends, where the east-west traffic is light,
route almost clean, and the next cluster lies in the band's middle, where the global route already ran at 90 to 95%.
The two causes are therefore the same shortage of horizontal tracks, made local by the mouths. A wider spread of the
held buffers and lane gates along each SRAM's south edge, so that the turn from the channel takes the width of the
SRAM instead of the channel's 12 um, is the layout change that this route points to. It has not been run.

Global route at the partition's layer adjustments (run G1)
-----------------------------------------------------------

To see whether the global route had judged the band against tracks that the detailed router can use, run N2's
database after the tree was routed globally again with the partition's layer adjustments (M2 0.5, M3 0.3, M4,
M5 and M6 0.2, M7 0.15), with which the partition routes clean. It was not kept:

.. code-block:: text

   M2             1050686        488375           46.48%             9 /  1 / 18584
   M4             1571024        813606           51.79%            12 /  1 / 14751
   M6             1349641        525039           38.90%            11 /  1 / 10091
   Total          8903277       3872311           43.49%            35 / 26 / 52221
   timing: SS  setup -1104.1 ps, TNS -1077439.4 ps, hold  -409.8 ps

The overflow rises from 269 to 52,221, and the whole band from about 60 to 360 um runs over its tracks
(``top_release_g1_groute_congestion.png``). Judged at the adjustments that the partition needed, the band is short
of horizontal tracks across most of its length, not at the middle alone, which agrees with the detailed route's
count. The band-height derivation of the plan takes 70% of the raw tracks, and the global route of runs L3 to N3
was judged at 90% on M4 and M6. Later floorplan ideas should be judged at these adjustments.

Fill, ECO and final database
----------------------------

The antenna check found no net over the ratio (the kit's LEF has no antenna rules). The ECO stage extracted the
filled layout and left it unrepaired, since the route has violations:

.. code-block:: text

   timing: SS  setup  -701.4 ps, TNS -593487.4 ps, hold  -201.8 ps
   timing: FF  setup  -413.9 ps, TNS   -9372.5 ps, hold  -185.4 ps
   timing: 1217 pins over their slew limit, 8 over their capacitance limit
   eco: repair skipped, since the route has 27484 violations
   cells: 82231 cells, 13277.0 um2; 1228 hold buffers, 125.2 um2, 0.94% of the area; SLVT 2.4% of the cells

The worst setup paths are those of the global route's record: partition cells to the far SRAMs' write data and
address pins, over wires 2 to 2.5 times their span.

The final database, its netlist and SPEF, and the GDS with the partition's GDS merged in were written
(``top_release_route_layout.png``).

Sign-off
--------

The partition's GDS was stale in the copied build folder (its final database had been written again at the same
figures), so it was streamed again from the final DEF and the partition's first sign-off of this run failed on it
(``gds/cells: 202169 cells differ``). With the new GDS, ``signoff run signoff/rlb_plane.toml --release`` passed,
with the record compared:

.. code-block:: text

   figures: ... setup_slack_ns=0.004763 hold_slack_ns=0.006488 ...
   SIGNOFF PASS rlb_plane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/amur_rlb.toml --release -j 6`` on the top's final database and GDS, about 98 minutes:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 1284 s
           fail shorts: 1309 shorts: VDD to VSS to _00030_ to _00151_, rel_tdata[247] to u_crossbar.g_lane[1].g_east[5].link[162], ...
   FAIL  rtl          4 of 6 items passed, 1902 s
           fail registers: 1587 of 16185 registers' next states differ from the RTL: u_read_sched.late_length_q[1][0], ...
   FAIL  electrical   0 of 13 items passed, 3274 s
           fail slew/func/SS: 1217 pins over; worst _67752_/B 1.193 ns (at most 0.32), place26096/A 1.131 ns (at most 0.32)
   FAIL  slack        28 of 42 items passed, 3276 s
           fail setup/func/SS: -0.70144 ns (at least 0), u_plane2/cell_aux[4] to g_bank_7.u_bank_7.u_ram/addr_in[1]; 2816 of 36168 endpoints miss
           fail hold/func/SS: -0.20177 ns (at least 0), u_descq_1.stored_none_reg/QN to cfg_data[73]_reg/SI; 5701 of 36160 endpoints miss
   FAIL  drc          3 of 20 items passed, 3653 s
   FAIL  clocks       5 of 10 items passed, 4945 s
           fail port_skew/func/SS/core_clk: 0.1467 ns (at most 0.04265), u_head.pend_psn_q[1][3]_reg/CLK at 0.5314, mean 0.6781; 558 of 884 port registers over
   FAIL  ir           2 of 3 items passed, 5159 s
           fail pending/*: nothing fails under the pending row amur_rlb:ir: remove the row
   FAIL  routing      4 of 42 items passed, 5849 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row amur_rlb:levels: remove the row
   FAIL  record       8 of 16 items passed, 0 s
   SIGNOFF FAIL amur_rlb (not signed off): 20 passed; failed: rtl, routing, ir, drc, lvs, slack, clocks, electrical, levels, record

The static IR drop passes for the first time at the top: 1.81% on VDD (12.7 mV at ``u_descq_1.u_ram``) and 1.65% on
VSS, against 2.0%, with the grid of M6 pairs every 5.4 um over the SRAMs and in the band (3.40% in the earlier
floorplan). It rests on the SRAM power that the specification gives, so it is an estimate. ``levels`` now finds the
partition's GDS judged by the partition's own passing run. Both rows were removed from ``signoff/pending``. The
``record`` check compared with the top's figures of the earlier floorplan, the only top run recorded until then.
A second run, ``signoff run signoff/amur_rlb.toml --record``, wrote run R1's figures into ``runs/signoff.csv``
(SIGNOFF FAIL, 21 passed, the same checks open, and ``levels`` failing only on the pending row it no longer
needed, which the run had read before the row was removed).

The ``rtl`` check compares the final netlist with the RTL register by register. Its list of unproved points has
1,561 registers left unmatched, 285 RTL registers without a partner by name, and 26 registers and 79 SRAM inputs
that differ. The differing ones are paired with the wrong bits: synthesis wrote ``u_read_sched.late_length_q``,
four rows of 12 bits in the RTL, as two rows of 24 (``late_length_q[1][12]``), and the check paired RTL row 1 with
netlist row 1. The same netlist passes ``equiv`` against the synthesized netlist and ``gatesim`` (24 of 24).
Keeping the registers' names through synthesis is the fix that the sign-off's own notes give. It needs a new
synthesis and layout and has not been run.

Own checks and views
--------------------

On the final views of this run, the four-state reset and the scan shift through every chain pass at both levels
(12 top chains of 1,663 to 4,067 flops). The floorplan check passes both levels once its rule for the release pins
follows the plan (over banks 3 to 5): the earlier rule, 80 um about the middle, failed 109 pins over bank 5, and
the new rule was seen to fail on a copy of the database with one pin moved to 330 um. The level figures pass the
partition (core 118.7 to 163.5 ps, 44.8 ps of skew; plane 130.3 to 143.6 ps, 13.3 ps; hold buffers 1.72%; SLVT
0.45%) and fail the top's core tree (558.7 to 872.7 ps, 314.0 ps of skew); its hold buffers (0.94%) and SLVT share
(2.39%) pass. The flat timing fails at every corner and mode on the core tree and the top's paths and passes the
plane clocks. Its SS func run first failed to start, since two runs side by side unpacked the same Liberty file;
each run now has its own folder.

``make handoff-check`` loads every view of both levels. Its first run failed on the partition's SDC views: a plane
input budget of -66.04385 ps came out as -66.0438 in the view and -66.0439 in the timer's copy. The views now
carry six places, and both levels' SDC read back equal. The per-level reports of this run are
``level_report_rlb_plane.rst`` and ``level_report_amur_rlb.rst``.

The partition was also rebuilt from a clean clone of 09279a2 into an empty build folder (``make handoff-plane``,
then ``scripts/handoff_check.sh rlb_plane``, about 30 minutes). Its detailed route ended with no violation, every
view loaded, and its netlist, abstract and SS and FF Liberty are byte for byte those of this release. Its SPEF
differs only in the date line. The GDS was not compared beyond that.

Not run: a rebuild of the top from a clean checkout (the stages up to the global route are run N2's, with the same inputs),
the ECO's repair (it waits for a clean route), the antenna repair (the kit's LEF has no antenna rules) and any
floorplan change for the channel mouths.
