Band height and the spill unit's place (runs D1, D2 and S1)
============================================================

Three diagnostic runs judge two layout ideas for the top's overflow at placement and global route. None is kept on
main. Runs D1 and D2 take the band from 93 to 140 um, which the plan's cut count asks for, and run S1 holds the
spill unit's data registers at the band's east end. Run D1 is the release flow of c48325f with ``band_height``
140.0 in the floorplan settings and the partition's layer adjustments in the global-route settings (for global
placement too). Run D2 routes run D1's tree database globally again at the top's own adjustments. Run S1 is 4cd39a2
with a step in the top's global placement that holds the registers named ``u_spill.entry_data*``,
``u_spill.skid_data*``, ``src_data*`` and ``cfg_data*`` at half density in the band's rows from 8 um below its north
edge, in the last 70 um before the core's east edge, and lets them move again after global placement, as the flow
does with the spill output cells. These changes stand on local branches and are not part of the repository.

Cut counts
----------

The count is the signal nets with pins on both sides of a vertical line through the band, from the database after
the tree (``cutcount.tcl`` was a scratch script and is not kept).

======  =============  ======  ======  ======  ======  ======  ======
Run     Stage          120 um  160 um  200 um  240 um  280 um  320 um
======  =============  ======  ======  ======  ======  ======  ======
N2      after tree     2,641   2,912   2,942   3,731   3,273   2,823
R2      placed         2,265   2,847   3,048   3,556   3,089   2,916
R2      after tree     2,337   2,895   3,174   3,670   3,296   3,035
S1      placed         2,628   2,878   3,120   3,550   3,726   3,597
D1      after tree     2,172   2,908   3,160   3,583   3,112   2,670
======  =============  ======  ======  ======  ======  ======  ======

Spill unit at the band's east end (run S1)
------------------------------------------

In run N2 the spill unit's 2,560 queue registers and the 1,024 registers that copy the planes' spill cells stood at
160 to 360 um, so the plan's record supposed that every plane's cells crossed the band's middle twice. Run S1 held
those 3,840 registers (with the skid register) in the rows of the band's last 70 um during global placement, as the
flow holds the spill output cells. The cut at 240 um stayed at 3,550 against run R2's 3,556, while the cuts at 280
and 320 um rose by 637 and 681, because the four cell buses now ran to the east end. Setup after placement and
repair fell from -55.6 to -167.8 ps. The copies therefore did not add to the middle's crossings: they sat on cell
buses that pass the middle anyway. The run was stopped during the tree and the change was not kept.

Band of 140 um (runs D1 and D2)
-------------------------------

A band of 140.1 um gives a die of 442.31 by 294.30 um (130,172 um2), 18.3% over the die-area goal of 110,000 um2.
The top's cells then fill 18.3% of the placement regions at the placed estimate. After the tree the cut at 240 um
still carries 3,583 nets, so the wider band spreads the same nets over more tracks.

.. code-block:: text

   D1, partition's adjustments (M2 0.5, M3 0.3, M4 to M6 0.2, M7 0.15)
   groute: OVERFLOW 1661 after the first route (largest 17 horizontal, 13 vertical)
   timing: SS  setup  -925.3 ps, TNS -619130.0 ps, hold  -191.6 ps

   D2, top's adjustments (M2 0.3, M3 0.3, M4 0.1, M5 0.15, M6 0.1, M7 0.15)
   groute: OVERFLOW 8 after the first route (largest 2 horizontal, 0 vertical)
   timing: SS  setup  -175.7 ps, TNS  -57740.1 ps, hold     5.0 ps
   timing: FF  setup   100.4 ps, TNS       0.0 ps, hold   -11.4 ps

========================================  ==========  ==========  ==========  ==========
Global route after the tree               N2          G1          D1          D2
========================================  ==========  ==========  ==========  ==========
Band (um)                                 93.1        93.1        140.1       140.1
Die area (um2)                            109,392     109,392     130,172     130,172
Layer adjustments                         top's       partition   partition   top's
Overflow                                  269         52,221      1,661       8
SS setup before repair (ps)               -671.4      -1,104.1    -925.3      -175.7
SS hold before repair (ps)                -197.0      -409.8      -191.6      5.0
========================================  ==========  ==========  ==========  ==========

At the partition's adjustments the wider band takes the overflow from 52,221 to 1,661, and what is left no longer
lies across the band's length (``top_band_d1_groute_congestion.png``). Of the 1,661, 1,144 lie from 180 to 220 um
in y, the band's top rows and the mouths of the pin channels, and the nets with the largest shares are the held
write buffers' nets to the SRAM pins (``wd_hold_*``, 9 to 11 units each, on edges of no capacity over the SRAMs'
pin edges) and the crossbar's read-lane links. The other 517 lie over the bank row (y 220 to 300 um), 246 of them
on ``rel_tdata`` and ``rel_tkeep`` on their way north. At the top's own adjustments (run D2) the same placement overflows by 8, each
one unit on an SRAM pin edge (``top_band_d2_groute_congestion.png``), and setup before repair is 495.7 ps better
than run N2's, because the routes no longer detour round a full band.

What this shows
---------------

The band's height, not the spill unit's place, is what the global route follows. At 140 um the band holds its
nets at the top's adjustments, which run N2 at 93 um did not, and at the partition's adjustments the shortage moves
from the band's length to the channel mouths and the SRAMs' pin edges. Both need a die of about 130,000 um2 against
the goal of 110,000 um2, so the band stays at 93 um, and the choice between the die-area goal and an architecture
with fewer nets across the band stays open.

Detailed route of run D2
------------------------

Run D2's global route was routed in detail with the release flow's two passes, as run R1's was:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 55246.
   [INFO DRT-0199]   Number of violations = 25234.
   droute: 23737 violations left after the passes up to 1

==========================================  ==============  ==============
Detailed route, two passes                  R1 (band 93)    D2 (band 140)
==========================================  ==============  ==============
Violations after the first pass             78,279          55,246
Violations left                             27,484          23,737
Shorts                                      6,507           5,283
In the 20 um below the bank row (share)     17,147 (62%)    not binned so
From 9 um below to 11 um above its edge     not binned so   17,064 (72%)
==========================================  ==============  ==============

The wider band takes the violations in the band's body from about 10,000 to about 6,700, but those at the mouths of
the pin channels stay at about 17,000 (M2 to M5, end-of-line keep-out, shorts and spacing), where each SRAM's 525
signal wires leave its 12 um channel and turn onto the band's tracks beside the held write buffers and lane gates.
The global route does not see them: run D2's overflows by 8. So a taller band alone does not close the route. The
mouths need their own fix (the turn spread over each SRAM's width, or more room between the channel and the first
rows of cells), judged by a detailed route, since the global route misses them.
