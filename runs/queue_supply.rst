Descriptor SRAM supply
======================

The top's sign-off of runs T2 and T4 failed its static drop limit of 2% on both supplies: 7.66% on VDD (53.6 mV at
``u_descq_1.u_ram``) and 11.2% on VSS (78.5 mV at ``u_descq_3.u_ram``). The banks dropped about 5 mV and the logic
band at most 7.3 mV, so the miss was local to the four descriptor SRAMs (``fakeram7_256x34``), which stand in two
columns of two between banks 3 and 4.

Cause
-----

The solver feeds an SRAM's whole current through its supply pins, the M4 stripes across its width. A descriptor
SRAM is 8.93 um wide, and its own M6 pairs (8.2 um long, every 5.4 um) cross exactly one M7 strap of each net,
since the M7 pairs stand 5.4 um apart. The upper SRAM of each column lies 8 to 50 um north of the feed row at
y = 243 um, the last one below the north edge. Its current, 6.8 mA, therefore ran 10 to 30 um down a single M7
strap of 0.544 um (0.74 ohm per um). A bank draws twice the current but spreads it over six M7 straps of each net
and across the feed row, which is why it dropped a tenth as much.

The sign-off counts each descriptor SRAM at 4.78 mW: the 1.5 mW budget of the specification is added to the
3.28 mW that the fakeram view gives at the workload's clock, which is the same for both SRAM sizes. At the budget
alone the old grid would still have dropped about 17 mV (2.4%) at ``u_descq_1.u_ram``, so the grid had to change
in either case.

Fix
---

``flow/amur_rlb/pdn.tcl`` now joins the descriptor SRAMs' straps after ``pdngen``. Each SRAM M6 strap of either
net is continued as a bridge from 1 um east of bank 3 to 1 um west of bank 4, across both columns and the pin
channels beside them, and two more M7 straps of each net stand 1.8 and 3.6 um east of each of the grid's own over
that span, from the bottom of the lower SRAMs to the top of the upper ones. A via of the SRAM grid's M6 to M7 type
joins every crossing of a bridge and an M7 strap of its net. No core M6 strap runs in those channels, and no north
port stands over the descriptor columns, so the bridges and straps take only tracks that the route barely used.
The stage prints what it added:

.. code-block:: text

   pdn: VDD bridges 16 SRAM straps over 9 M7 straps, adds 18 M7 straps and 384 vias
   pdn: VSS bridges 15 SRAM straps over 9 M7 straps, adds 18 M7 straps and 360 vias

Each upper SRAM now feeds about 27 M7 straps of each net through the bridges, against one before.

Result
------

The layout with the new grid has not been built yet. The figures below come from ``scripts/ir_queues.tcl``, which
runs OpenROAD's static analysis on run T4's routed database with the sign-off's instance powers of that run
(``power/instances.tsv``), the SRAM budgets and the partitions' own power added, the layer resistances of the
platform's wire model and the feed points of ``signoff/amur_rlb.toml``. With ``BRIDGES=1`` it first draws the
bridges by the same lines of ``flow/amur_rlb/pdn.tcl`` that the grid stage runs:

.. code-block:: text

   ODB=build/amur_rlb/final.odb POWER=build/signoff/amur_rlb/power/instances.tsv OUT=<folder> BRIDGES=1 \
     openroad -no_init -exit scripts/ir_queues.tcl

Without the bridges it gives the sign-off's figures within 0.2 mV, so its model is the sign-off's for this grid.

=====================  ==============  ==============  ===============  ===============
Terminal               VDD before      VDD after       VSS before       VSS after
=====================  ==============  ==============  ===============  ===============
``u_descq_0.u_ram``    13.5 mV         4.8 mV          9.5 mV           5.5 mV
``u_descq_1.u_ram``    53.5 mV         9.5 mV          42.4 mV          11.4 mV
``u_descq_2.u_ram``    8.7 mV          4.8 mV          16.1 mV          5.6 mV
``u_descq_3.u_ram``    31.3 mV         9.3 mV          78.4 mV          11.3 mV
Banks, worst           5.3 mV          5.3 mV          5.7 mV           5.7 mV
Worst terminal         53.5 mV, 7.64%  9.5 mV, 1.36%   78.4 mV, 11.2%   11.4 mV, 1.63%
=====================  ==============  ==============  ===============  ===============

A diagnostic global route of run T4's database after its clock trees, with the bridges and straps drawn, overflows
by 5 against 4 without them, and takes 0.8% of M6's and 2.5% of M7's routing resources.

Run B1 then laid the top out again on the new grid, from run T4's scan database (the netlist of run T2) through
placement, the clock trees and the global route, with the stages of main at ee0ffd8. The grid changes the
placer's congestion estimate, so placement differs from run T2's, although nothing else changed:

=====================================  ====================  ====================
Stage (SS, func)                       Run T2                Run B1
=====================================  ====================  ====================
Global placement, worst setup          -450.4 ps             -657.4 ps
Placement with repair, worst setup     -178.1 ps             -67.8 ps
After the trees, setup / hold          -64.1 / +16.6 ps      -104.2 / +24.4 ps
After the trees, FF hold               +8.8 ps               +8.5 ps
Core insertion after the trees         546.8 to 634.5 ps     578.5 to 634.8 ps
Core skew after the trees              87.7 ps               56.3 ps
Global route, first pass overflow      4                     12
Global route after repair, overflow    12                    13
Global route after repair, setup/hold  -268.3 / -20.8 ps     -237.4 / -15.2 ps
=====================================  ====================  ====================

Every unit of overflow in run B1 stands on M6 at the edge of a bank's pin margin, where global routing gives M6 no
capacity over the SRAM (banks 3, 4 and 6, at x = 155.6, 242.8 to 243.9, 258.8 and 333.5 um), as in run T2. None
lies over the descriptor columns or their channels. The congestion map after the global route's repair is
``queue_supply_b1_groute_congestion.png``. Run B1 was stopped there, so no route, GDS or sign-off of the new grid
exists yet.

Not checked
-----------

The new shapes have not been through DRC, LVS or the sign-off. The next top build from ``make`` lays the top out on
this grid, and its sign-off gives the figure that counts.
