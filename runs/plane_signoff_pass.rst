rlb_plane sign-off on the RTL of 158967f
========================================

The partition RTL of 158967f (the fix of DR-20) was taken from placement to GDS and hand-off views with
``make final-plane handoff-plane`` on 4 threads, and the full sign-off ran twice on the result
(``signoff run signoff/rlb_plane.toml --record``, 4 jobs, about 55 minutes each). The first run failed only because
the pending list still held two rows (``gatesim``, ``record``) under which nothing failed any more. Both rows were
removed and the second run passed.

.. code-block:: text

   SIGNOFF PASS rlb_plane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: bench_release_gbps=398.4 synth_cells=19993 die_area_um2=6874.4 core_area_um2=6513.8 cell_area_um2=3764.7
            wire_length_um=1.2399e+05 power_mw=12.656 period_ns=0.853 setup_slack_ns=0.006533 hold_slack_ns=0.006795

The figures are in ``runs/signoff.csv``. The same layout is the one behind the top's partition views.

Flow stages
-----------

==========================  ===================================================================================
Stage                       Result
==========================  ===================================================================================
6_cts                       core_clk 152.7 to 157.7 ps at SS (skew 5.0), plane_clk 131.3 to 143.1 ps (skew 11.8);
                            181 hold buffers, 0.35% of the cell area; SS setup +11.2 ps, FF hold +8.7 ps
8_droute                    0 violations
9_antenna                   no net over the ratio
11_eco                      SS setup +3.7 ps, FF hold +6.8 ps on the extracted wires, nothing to repair
==========================  ===================================================================================

Notes of the sign-off run
-------------------------

- ``drc`` ran on 36 of the die's 77 windows, and 12,745 markers in 12 rules that stock blocks break too were not
  judged.
- ``equiv`` and ``rtl`` compared with ``scan_en`` = 0 only, and not the two scan outputs.
- ``mutants`` passed with two survivors: a reset value of ``u_admit.q_valid`` and the unreset first stage of a cut
  synchronizer, neither seen at the ports.
- ``ir`` fed each supply over its 13 pin shapes on M6, with ideal supplies, so the top's own drop comes on top.
- ``crossings`` did not search mode ``shift``.

Own checks on the same final database
-------------------------------------

The project's own checks ran on the partition's final netlist and parasitics (the partition's parts of
``make own-checks``, run one by one, since the top has no final database yet).

.. code-block:: text

   reset: PASS, control outputs known in all 400 cycles after reset
   scan: PASS, chain 0 shifts through 1663 flops, inverted
   scan: PASS, chain 1 shifts through 3236 flops
   PASS core_clk insertion 152.3 to 160.6 ps over 3240 sinks (at most 600)
   PASS core_clk skew 8.4 ps (at most 80)
   PASS plane_clk insertion 130.1 to 143.5 ps over 1667 sinks (at most 350)
   PASS plane_clk skew 13.4 ps (at most 80)
   PASS hold buffers 219, 16.0 um2, 0.42% of standard-cell area 3764.7 um2 (under 8%)
   PASS SLVT 138 of 22591 cells, 0.61% (at most 28%)
   PASS core shape 1.501 (target 1.50)
   PASS routed utilization 58.2% (target 58%, within 1 point)

The outline check also passed its pin, layer and chain items. Flat timing and the skew across levels need the top's
final database and were not run.

Picture of the final layout: ``runs/plane_third_route_layout.png``.
