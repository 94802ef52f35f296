rlb_plane first placement
=========================

The partition was taken from its synthesized netlist through floorplan, scan replacement, power grid, global
placement, chain stitching, design repair, detailed placement and setup repair, with ``make place-plane``. Timing is
at the slow corner (SS, 0.63 V, 100 C) with estimated wires, ideal clocks, the functional SDC, 5% derates and the
specification's uncertainty.

Results
-------

====================  ===============================
Figure                Value
====================  ===============================
Core                  96.444 x 64.260 um (3:2)
Cells after repair    20,024 (3,369 um2)
Utilization           54.4% before the clock tree
SLVT share            0.8%
Scan chains           plane_clk 1,658 flops, core_clk 2,987 flops
core_clk setup WNS    -6.7 ps (TNS -42.7 ps)
plane_clk setup WNS   +344.4 ps
====================  ===============================

Both clocks are within their targets for this stage (-43 ps and -64 ps). The worst core_clk path runs from
``u_cell_queue.read_pointer[0]_reg`` to ``pack_data[131]_reg``. About 350 ps of its 797 ps go through a chain of
eight slew buffers that repair_design built for the read pointer's fanout into the cell select:

.. code-block:: text

   63.3   63.3 v u_cell_queue.read_pointer[0]_reg/QN (SDFHx1_ASAP7_75t_L)
   ...
   39.4  449.2 v load_slew25/Y (BUFx16f_ASAP7_75t_R)
   ...
   33.1  777.3 v load_slew15/Y (BUFx12f_ASAP7_75t_SL)
    0.0  797.4 ^ pack_data[131]_reg/D (SDFHx1_ASAP7_75t_L)
  -6.7   slack (VIOLATED)

Copies of the read pointer, one for each quarter of the cell, would remove the chain. That is an RTL change.

Flow stops
----------

Each stop of the flow through global placement was run once on a bad input, on the design above (and on the top's
floorplan for the macro check), and stopped the flow:

==========================  ==========================================  =====================================================
Bad input                   How it was made                              Stop
==========================  ==========================================  =====================================================
Name that matches nothing   reset bound on port ``core_reset_n``         FLW-0002, STA-0366 port 'core_reset_n' not found
Unconstrained endpoint      cell bus output delays removed               FLW-0003, 271 unconstrained endpoints
Illegal macro               bank 7 moved onto bank 6                     FLW-0007, overlap
Unconnected supply          one cell's VDD pin disconnected              FLW-0008, not on a POWER net
==========================  ==========================================  =====================================================

``scripts/check_floorplan.tcl`` passed on the placed partition and failed on its floorplan database, where no flop is
a scan flop yet and no chain is stitched (5 failures).

Not checked here
----------------

Hold, the fast and typical corners, the clock tree and the shift mode were not run. ``signoff run --early`` was not run.
The partition has no clock gate yet, so gated registers were not exercised.
