Top ECO routed afresh
=====================

The top's ECO stage repairs setup, hold, slews and loads on the extracted wires of the routed database. In runs F2
and T2 the repair itself worked (run T2: setup -404.7 to -237.7 ps and hold -68.6 to +21.0 ps at SS, FF hold +10.0
ps, 3,130 hold buffers), but the incremental global route of the nets that it touched wrote nothing for 57 and 60
minutes and was stopped, so main left the repair out (``eco_repair 0``). Run E1 took run T4's routed database
(run T2's route with run R3's partition) through the ECO stage again, with the repair on, to find a route that
ends. Its stage is ``flow/amur_rlb/eco.tcl`` of main at the commit that adds this record, with ``eco_repair 1``.

Attempts
--------

All three attempts repaired the same way as run T2, which touched the nets of 11,157 new, resized or moved cells:

.. code-block:: text

   timing: SS  setup  -237.7 ps, TNS -160162.4 ps, hold    21.0 ps
   timing: FF  setup   -34.1 ps, TNS   -1405.4 ps, hold    10.0 ps
   timing: 64 pins over their slew limit, 1 over their capacitance limit

=========================================  ===================================================================
Route of the repair                        Outcome
=========================================  ===================================================================
Whole global route, detailed route          The global route routed only the 11,157 nets without wires, in
around the wires kept (first start)         2 min 27 s. The detailed route held 33 GB and was ended by the
                                            machine's memory limit, with other runs beside it, in its first pass.
The same (second start)                     First pass 74,099 violations (46,770 for run T2's whole design
                                            routed afresh), second pass 4,924. The third pass stopped at 90% with
                                            DRT-1231: ``u_release_out.g_slot[2].data[163]_reg/SE``, the scan
                                            enable of a release register, had no access point. 37 GB at 8
                                            threads.
Every net unrouted, whole global route,     86,465 nets unrouted. The global route took 12 min and overflowed by
detailed route afresh (third start)         7 (6 on M6, 1 on M4). The detailed route took 1 h
                                            54 min and 36.9 GB on 8 threads, and left 2 violations after its 24
                                            passes.
=========================================  ===================================================================

Kept around the wires of the other nets, the changed nets conflicted with far more wires than a fresh route, and
the router's repair of them reached pins whose access the old wires blocked. The ECO stage therefore unroutes every
signal and clock net after the repair and routes the whole design again from new guides, as the detailed route
stage does, with as many passes.

Result
------

The detailed route's passes, against run T2's route of the unrepaired design:

.. code-block:: text

   run E1: 48787 14939 12495 2462 1270 1051 893 696 596 483 114 45 20 18 18 18 18 5 5 2 2 2 2 2
   run T2: 46770 13957 11502 2010 1149  751 521 357 295 184  94 54 50 50  0

The two violations left are M3 shorts of 3 by 34 nm between a crossbar link and a VDD rail at the band's north
edge, below bank 3 (``u_crossbar.g_lane[1].g_west[3].link[204]`` at (136.53, 202.77) um and
``u_crossbar.g_lane[0].g_west[3].link[209]`` at (141.93, 201.15) um). The stage does not yet route such nets
again after its own route.

The ECO added 3,127 hold buffers, for 4,743 in the top (391.0 um2, 2.85% of its cell area), and 86,849 cells in all.
On the extracted wires of the new route (``make report-top``, functional mode) part of the repair is lost again,
because the fresh route detours other nets than the old one did:

==============================  =========================  =========================  =========================
Figure                          Run T2, unrepaired         Run E1, at the repair      Run E1, routed again
==============================  =========================  =========================  =========================
Setup (ps), SS / TT / FF        -404.7 / -127.9 / -27.7    -237.7 / not run / -34.1   -290.7 / -62.6 / +18.9   
Setup TNS, SS                   -174.9 ns                  -160.2 ns                  -132.7 ns
Hold (ps), SS / TT / FF         -68.6 / -67.6 / -64.8      +21.0 / not run / +10.0    -9.0 / -10.2 / -13.5   
Pins over their slew limit      390                        64                         403
Core insertion at SS            540.8 to 692.9 ps          not measured               552.7 to 685.6 ps
Core skew (ps), SS / TT / FF    152.1 / 117.6 / 101.3      not measured               133.0 / 101.2 / 79.8   
==============================  =========================  =========================  =========================

The layout picture of the final stage is ``top_eco_e1_final_layout.png``. The repair therefore needs a second round
on the new route's extracted wires, or margins that cover what the new route takes back, and the stage must route
the nets of its own leftover markers again. Until then main keeps the repair out (``eco_repair 0``), and the
stage's repair path, when switched on, routes the whole design again as in run E1.

Not checked
-----------

The repaired top has not been through the sign-off, DRC or LVS, and its views were not written. With the repair on,
the ECO stage adds about two hours and a half to the top's build. Run E1 started from run T2's placement and tree on
the old grid, so it says nothing about the descriptor SRAMs' bridges.
