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

Picture of the final layout: ``runs/plane_third_route_layout.png``.
