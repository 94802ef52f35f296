Both levels laid out by ``make`` from a clean build folder (run K1)
====================================================================

Run K1 started ``make final-plane handoff-plane final-top handoff-top report-top`` (``make -j3``) at 221a9b4 in an
empty build folder, the first half of ``make signoff``, so that the top's sign-off and its record could be renewed
from the layout that ``make`` on main gives. Run B2, whose figures ``runs/signoff.csv`` holds for the top, reused run
B1's placement, tree and global route, made against run R3's partition views; ``make`` places, clocks and routes
the top afresh against run V1's views.

Partition
---------

The partition reached GDS and views in 1 h 6 min beside the top's first stages. Its sign-off, run with ``--record``
as ``make signoff`` runs it (``-j 4``, 2 h 44 min beside the top's build), gave SIGNOFF PASS, 27 passed, with the
same figures as run V1 (setup +2.6 ps, hold +8.1 ps, 13.603 mW, 4,047.1 um2 of cells, 139,220 um of wire), so
``runs/signoff.csv`` did not change.

Top
---

Stage ends (from the start at 03:26):

==========================================  ===========  ==============================================================
Stage                                       Ended after  Figures at SS (stage log)
==========================================  ===========  ==============================================================
Synthesis to power grid                     9 min
Global placement                            48 min
Placement                                   55 min
Clock trees                                 1 h 23 min
Clock repair                                1 h 49 min   setup -71.4 ps, hold +11.2 ps; 1,519 hold buffers; core_clk
                                                         558.5 to 603.3 ps, 44.8 ps of skew
Global route                                2 h 33 min   overflow 22, so its setup repair is skipped; setup -328.5 ps,
                                                         hold -86.7 ps; core_clk 584.3 to 720.3 ps, 135.9 ps of skew
Detailed route, pass 1 of 24                3 h 40 min   48,414 violations (58 min 11 s)
Detailed route, pass 2 of 24                4 h 46 min   14,376 violations (1 h 5 min 39 s)
==========================================  ===========  ==============================================================

The detailed route was in its third pass when the session ended, so the run was lost with it: the top was not
finished, and neither its sign-off nor the record was run on it. Run B2's route, on run B1's global route, took all
24 passes in 1 h 41 min; this route's first two passes took about an hour each. The ends of those two passes are
reckoned from the start of the route and the passes' lengths in its log.

What stands
-----------

``make signoff`` on a clean checkout of 221a9b4, not run on this machine, fails the top's ``lvs`` on 2 shorts
(``net33566`` to ``net33595``, ``net25061`` to ``net25110``) and its ``record`` on setup -353.9 ps, hold -54.0 ps
and 189.5 mW against run B2's -306.0 ps, -80.4 ps and 194.3 mW. Both are listed in ``signoff/pending``
(``amur_rlb:lvs``, ``amur_rlb:record``) until a full run of ``make`` on this machine carries the top to its sign-off
and renews the record with ``--record``.
