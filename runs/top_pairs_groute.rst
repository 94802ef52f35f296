amur_rlb bank pairs and global route
====================================

The top's first global route overflowed wherever the top runs east and west (108,135 in all, see the record of the
first placement and global route). This run changes the floorplan and the placement rules of the top, not its RTL,
and was taken with ``make groute-top`` on 4 threads from the committed RTL of dd9c88a (52,307 cells at synthesis).
The partition views are those of the partition's current RTL. Timing is at SS with 5% derates, the specification's
uncertainty and ideal clocks.

Floorplan
---------

Banks 2k and 2k+1 share one write select in the RTL, so the bank row is now built from pairs that face one 12 um
channel with their pin edges. The west bank of a pair stands in R180 and the east one in MX. Both orientations keep
the read data pins in the north half of the pin edge and the write data pins in the south half, and the select
output of bit i reaches both banks' ``wd_in[i]`` at the same height across the channel. The backs of neighbouring
pairs abut, and the four descriptor SRAMs pair up the same way in the middle of the row. The row has five pin
channels instead of ten and is 343.9 um wide, so it is centred with about 43 um free at each end.

The north band is held at 55 um, which gives the planned die of 432.6 by 219.8 um (the first route had 30 um and
194.6 um). Soft blockages keep global placement out of the south channel, out of the gaps between the partitions
and off the read side of every pin channel (above 48 um).

=====================  ==================================================================
Object                 Placement
=====================  ==================================================================
``u_plane0`` to ``3``  R0 on the south edge, 12 um apart, as before
Bank pairs             (0, 1), (2, 3), descriptor queues (0 1, 2 3), (4, 5), (6, 7)
Pin channels           11.95 um at x = 77.6, 156.1, 210.2, 264.3 and 342.8 um
Bank row               y = 79.5 to 163.5 um
=====================  ==================================================================

Over one bank the power grid keeps 8 M6 straps (2.3 um, about 44 of 1,312 tracks), 24 M5 straps (2.9 um, about 12%
of the M5 tracks) and 6 M7 straps (3.3 um, about 11% of the M7 tracks), so the grid is not what fills M6.

Two attempts failed on the way. Partial blockages (``-max_density`` 50% in the pin channels, 40% in the south
channel) kept global placement from using the channels at all, and legalization had not ended after 30 minutes,
so the run was stopped. Exclusive regions for each pair's select made global placement diverge at once:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:         9401.928 um^2
   [INFO GPL-0019] Utilization:                    -1.458 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

The placer counts every blockage's dummy cells into each region's fixed area, so regions and blockages do not mix.

Results
-------

==============  ===========  ===========  ==========
Layer           First route  Bank pairs   Change
==============  ===========  ===========  ==========
M2              21,373       8,290        -61%
M3              4,819        2,542        -47%
M4              45,303       10,129       -78%
M5              1,288        1,207        -6%
M6              35,069       15,685       -55%
M7              283          900          +218%
Total           108,135      38,753       -64%
==============  ===========  ===========  ==========

.. code-block:: text

   groute: cell-bus nets east-west over the bank row by layer: M2 1910 M4 3057 M5 5 M6 3048 M7 1
   groute: most cell-bus wires on M6 across one bank 478 (limit 850)
   groute: reported overflow by band: bank row 13068, partitions 5354, south channel 2159, north band 927
   groute: reported overflow by net: top logic 4252, read data 1442, repair buffers 13120, write data 517,
           partition outputs 1139, partition inputs 1038

The last two lines share each congested cell's overflow out over the nets that the router names there, so they are
a breakdown of the reported cells (21,508 in all), not of the layer totals. Repair buffers carry 61% of it, and 73%
of those lie over the bank row, where the select nets of 256 to 512 loads and the write selects' buffer trees run.
The read data of the banks carries 7%, which is the share that a read select chained along the row would remove.
The cell buses stay within the plan's M6 budget (at most 478 wires across one bank).

Global placement still pulls each pair's write select away from its channel: the drivers of bank 0's write data
spread from x = 87 to 272 um, up to 190 um from the pins, so write data wires run east and west over the row. A
second run placed and fixed each pair's select (580 gates, 74 um2) in the write side of its channel at the
floorplan, every gate level with the pins that it drives. The placement was legal and the drivers stood within 1 um
of the channel, but the route got worse:

.. code-block:: text

   M2 14592  M3 6857  M4 22118  M5 4566  M6 32852  M7 3033  Total 84018
   groute: most cell-bus wires on M6 across one bank 798 (limit 850)
   groute: reported overflow by band: bank row 26055, partitions 5682, south channel 2316, north band 570
   groute: reported overflow by net: repair buffers 23661, read data 1199, top logic 5259, partition inputs 2284,
           partition outputs 1983, write data 237

With the selects fixed, every cell bus has to reach all four pair channels along the row, and design repair
strings the buses' buffer trees over it. The write data share fell from 517 to 237, but the cell-bus wires on M6
across one bank rose from 478 to 798 and the repair buffers' share from 13,120 to 23,661. Placed ``core_clk`` went
from -527.6 to -732.5 ps and routed from -820.4 to -1,186.6 ps. The fixed placement was therefore taken out again,
and the first run stands.

====================================  ===========  ===========
Timing (core_clk)                     First route  Bank pairs
====================================  ===========  ===========
Placement WNS                         -480.9 ps    -527.6 ps
Placement TNS                         -640.6 ns    -705.9 ns
Global route WNS                      -785.5 ps    -820.4 ps
Global route TNS                      -1,416 ns    -2,281 ns
Cells after placement                 65,106       67,718
====================================  ===========  ===========

The plane clocks have +73.4 to +253.7 ps at placement. The worst placed path is still in the top's own logic
(``queue_data[92]`` to ``u_head.rq_plane_q[2][0]``, 19 levels), as in the first record. The routed worst pairs
are ``top -> u_release_out`` (3,895 endpoints, -820.4 ps) and the spill unit.

.. image:: top_pairs_groute_congestion.png

Not checked
-----------

The floorplan check passes every partition, pin-side,
orientation and channel rule on this placement, but three of the top's chains (``scan_in[8]``, ``[9]`` and ``[11]``)
read as broken, because design repair put more than one buffer between the last flop and ``scan_out`` and the check
follows only one. Hold, the clock tree, the fast and typical corners and the shift mode were not run. The images are
scaled to 640 pixels.
