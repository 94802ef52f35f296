Top static IR drop estimate, run I
==================================

This record is an early estimate of the top's static drop, made on run I's database after its clock trees (stage
``6_cts``, RTL c7e3432), with the grid of ``flow/amur_rlb/pdn.tcl`` as committed. It is not the sign-off figure.
The sign-off command takes the activity of the workload on the final netlist and the kit's own resistances. Here
OpenROAD's analysis (``analyze_power_grid``) is run on the placed database by ``scripts/ir_estimate.tcl``:

.. code-block:: text

   ODB=<database> IR_DIR=<output folder> PLANE_VIEWS=<partition views> openroad -no_init -exit scripts/ir_estimate.tcl

The script reads the TT Liberty (0.7 V), the functional SDC and the platform's layer resistances, and sets every
input at an activity of 0.1 (``ACTIVITY``), which the registers propagate. Each SRAM gets its budget of 6 mW
(256x256) or 1.5 mW (256x34), and each partition the 12.92 mW of its own sign-off run
(``runs/plane_port_hold.rst``). The fakeram views give every SRAM 3.28 mW of clock-pin power whatever its size, so
the script replaces that figure. Each rail is fed only at the ``[power]`` source points of ``signoff/amur_rlb.toml``
(412 on VDD and 410 on VSS, at y = 27, 81, 135, 189 and 243 um). M8 and M9 carry no part of the top's grid, so no
layer was without resistance (no PSM-0021).

Currents
--------

================================  ========  ===========
Load                              Power     Current
================================  ========  ===========
Top cells (activity 0.1)          84.0 mW   120 mA
SRAMs (8 x 6 mW, 4 x 1.5 mW)      54.0 mW   77 mA
Partitions (4 x 12.92 mW)         51.7 mW   74 mA
Total                             189.7 mW  271 mA
================================  ========  ===========

A 256x256 SRAM draws 8.6 mA and a 256x34 SRAM 2.1 mA. The top cells' 84.0 mW split as 31.2 mW sequential,
44.7 mW combinational and 8.1 mW clock. At an input activity of 0.05 the top cells still draw 71.0 mW, because the
clock and the registers' clock pins set most of it. Note that the analysis prints 150 mW as its total, because it
counts each macro at the difference that the script adds to the view's power. The currents above are those drawn.

Result
------

The committed grid drops 4.29% on VDD and 4.08% on VSS, against the top's share of 2%:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 3.01e-02 V
   Percentage drop  : 4.29 %
   Net              : VSS
   Worstcase IR drop: 2.86e-02 V
   Percentage drop  : 4.08 %

Both worst points lie in the band's south edge, just above ``u_plane1``: on VDD at clock buffer
``clkbuf_leaf_252_core_clk_regs`` (159.73, 71.01 um), on VSS at ``u_head.best0_psn[2][22]_reg`` (160.57, 70.74 um).
The SRAMs are no longer the worst point. Their worst terminal drops 3.9 mV (0.56%) at ``u_descq_0.u_ram`` on VDD and
3.8 mV at ``u_descq_2.u_ram`` on VSS, so the M6 pairs every 5.4 um over the SRAMs cured the earlier 3.40%. The
partitions' supply pins drop at most 9.5 mV (1.36%, ``u_plane3``), to which the partition's own drop is added.

The core grid's M6 pairs stand every 21.6 um, and over the band they fall at y = 89.9, 111.5, 133.1 and 154.7 um.
The pair at 68.3 um would lie over the partitions, so it is left out, and the band's lowest 20 um hang on the M5
straps alone. The current of the worst point comes from the feed point on the M7 strap at x = 159.4 um, y = 81 um,
rises on that strap to the M6 pair at y = 89.9 um, and then runs down the 0.12 um M5 strap at x = 158.2 um for
19 um, to the via stack at y = 71.0 um and the M2 and M1 rails. From the segment currents and the layers'
resistances, 20.7 mV of the 30.1 mV is lost on that M5 strap (0.55 mA at its top), 5.3 mV on the M7 strap, and about
4 mV in the V5 and V6 cuts, the M6 pair and the rails.

Grid changes
------------

Each change was tried on a copy of the database. The script removed the supply nets' special wires and pins, ran
the grid commands of ``pdn.tcl`` (from the global connections to ``pdngen``) with the change, and then ran
``scripts/ir_estimate.tcl``. Rebuilt unchanged, the grid gave the committed figures exactly, which shows that the
rebuild reproduces the grid. Only the core grid's M6 stripe was changed. The M7 straps are unchanged, so the feed
points still hold.

==================================  ===========  =========  =========  ===================================
Core M6 pairs                       Band pairs   VDD        VSS        Worst point (VDD)
==================================  ===========  =========  =========  ===================================
21.6 um from 2.0 um (committed)     4            4.29%      4.08%      (159.73, 71.01) band's south edge
21.6 um from 5.2 um                 5            2.40%      2.40%      (57.51, 101.25) between pairs
10.8 um from 5.2 um                 9            1.52%      1.50%      (69.53, 99.63) between pairs
==================================  ===========  =========  =========  ===================================

The offset of 5.2 um puts a pair at y = 71.5 um, just above the partitions. With the pitch of 21.6 um the worst
point moves between two pairs, where 5.5 mV is lost on M7 from the feed point to the pair and 7.5 mV on the M5 strap
over the 8 um down from it. At an input activity of 0.05 that grid still drops 2.33%. Only the pitch of 10.8 um
stays within 2% (10.6 mV on VDD, 10.5 mV on VSS), and it takes five more M6 pairs across the band, about 53 M6 tracks
of the band's 1,450. A diagnostic global route of each database (the layer adjustments and SRAM blockages of
``flow/amur_rlb/route_setup.tcl``, 5 congestion iterations, clock nets included) gives:

==================================  ============  ===========  ===============
Core M6 pairs                       M6 capacity   M6 overflow  Total overflow
==================================  ============  ===========  ===============
21.6 um from 2.0 um (committed)     1,385,859     2,573        5,909
10.8 um from 5.2 um                 1,340,238     2,516        5,988
==================================  ============  ===========  ===============

The denser pairs take 3.3% of M6 and add 79 to the overflow, 1.3%. ``pdn.tcl`` is left as it is in this branch,
because neither detailed routing nor timing has been run on the changed grid. The proposed change is the core M6
stripe of ``pdn.tcl`` with ``-pitch 10.8 -offset 5.2``.

Not run
-------

The changed grids were not checked for DRC or routed in detail, and the sign-off command's ``ir`` check was not run on any of them. No
workload activity of the gate-level netlist was used. The input activity of 0.1 is OpenSTA's usual default, not a
figure of the specification. The SRAMs' and partitions' currents are budgets, and each macro's current enters the
analysis at a single terminal node. The resistances are the platform's (``setRC.tcl``), which need not equal the
kit's resistances that sign-off uses.
