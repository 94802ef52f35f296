amur_rlb global route after the RTL timing round
================================================

The RTL of 96dc5d3 (read lane chains, per-unit resets, registered head compares; 55,843 cells at synthesis) was taken
through ``make groute-top`` on 4 threads with the paired bank floorplan (merged in 89affbc, see
``runs/top_pairs_groute.rst``), and the partition views of the partition's current RTL. Timing is at SS with 5%
derates, the specification's uncertainty and ideal clocks.

Results
-------

==============  ====================  ====================
Layer           Bank pairs, dd9c88a   Bank pairs, 96dc5d3
==============  ====================  ====================
M2              8,290                 8,238
M3              2,542                 2,603
M4              10,129                11,703
M5              1,207                 1,364
M6              15,685                18,389
M7              900                   944
Total           38,753                43,241
==============  ====================  ====================

.. code-block:: text

   groute: most cell-bus wires on M6 across one bank 594 (limit 850)
   groute: reported overflow by band: bank row 14576, partitions 4656, south channel 2025, north band 1067
   groute: reported overflow by net: repair buffers 14102, top logic 3115, write data 982, partition inputs 2123, partition outputs 1101, read data 902

The read lane chains took the read data's share of the overflow down to 902, but the total did not fall: the repair
buffers of the wide nets (write selects, lane selects and their copies, 14,102) and the top's own logic fill the bank
row and the north band. The cell buses stay within DR-12's M6 budget (594 of about 850 over one bank).

=====================  ==============  ==============  ==============
Stage                  core_clk WNS    core_clk TNS    Plane clocks
                       (ps)            (ns)            WNS (ps)
=====================  ==============  ==============  ==============
Placement (5_place)    -187.2          -41.4           +332.4
Global route           -702.5          not kept        +153.1
=====================  ==============  ==============  ==============

The same RTL placed at -4.8 ps on the earlier single-bank floorplan (``runs/top_rtl_timing.rst``). On the paired
floorplan the worst placed paths cross the row: the head's E follower to descriptor queue 2 in the middle of the row
(-187 ps, 688 um of wire), the marker number's input register to the skew estimator (-183 ps), and the read lanes
from banks 6 and 7 to the late buffer (-159 ps). After global route the read lanes into the release output lead
(-702 ps), because their wires detour round the congested row.

.. image:: top_rtl_groute_congestion.png

Not checked
-----------

Hold, the clock tree, the fast and typical corners and the shift mode were not run. The congestion map and layout
picture were scaled to 640 pixels for this record.
