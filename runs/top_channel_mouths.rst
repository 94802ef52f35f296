Mouths of the pin channels (runs E1 to E5)
==========================================

Run D2's two-pass detailed route (band 140 um) left 23,737 violations, and run R1's (band 93 um) 27,484. This record
finds where the violations at the mouths of the bank row's pin channels come from, and judges two layouts of the cells
there by placement, global route and detailed route. The second layout is on main from ebbc095.

Where the violations stood
--------------------------

Each violation of the router's report is binned by its centre, in y from the bank row's south edge (``dy``) and in x
from the west edge of the nearest 256x256 SRAM (``dx``; its channel spans -12 to 0 um). The scratch binning script is
not kept. Run D2 (row edge at 209.208 um):

.. code-block:: text

   total 23737, within dy -12..14 and dx -30..34 of a mouth: 18197
   dy\dx   -22   -18   -14   -10    -6    -2     2     6
    -4      18    80   275   529   495   376   310    10
    -6      23   338   660  1081  1367  1058   830    25
    -8      34   411   603  1313  2761  2027   992    24
   -10       9    13     6    74   911   723   171     0

None stood in the channels (dy above 0) or in the 3 um strip without rows under the bank row (dy -3 to 0). They stood
in the first 8 um of rows below the strip, from 18 um west to 6 um east of the SRAM's edge: the 24 um window, centred
on the channel, in which global placement holds each bank's 512 read lane gates at half density, and the point 3 um
west and 3 um south of the SRAM's pin where ``place.tcl`` set all 256 held write buffers of that SRAM and legalization
left them in a wedge at full density. The layout picture of run D2 at bank 2 shows both. About 770 cells and every one
of the SRAM's 525 signal wires met in 24 by 8 um, mostly end-of-line keep-out (7,880), shorts (4,691) and spacing on
M2 to M4.

First layout: spread during global placement (runs E1 and E2)
--------------------------------------------------------------

The first change held the lane gates during global placement across the bank's pitch (channel and SRAM, 45.25 um)
centred on the channel at one cell in three cell widths, kept the write buffers' rows free with a hard blockage while
global placement ran, set the buffers there afterwards, and widened the strip without rows from 3 to 5 um. Run E1 is
that change at a band of 140 um, run E2 at 93 um; both ran from 97c059f with the change on a local branch.

.. code-block:: text

   E1: [WARNING GPL-0999] Revert to iter: 2220 overflow: 0.188 HPWL: 2541614946
       [INFO GPL-1014] Final placement area: 17186.89 (+32.12%)
   E1 placed: core_clk setup -883.2 ps (rel_tready -> rel_tdata[487]_reg/D, 18 buffers, 1,731.5 um of wire over 300.3 um)
   E2 placed: core_clk setup -277.9 ps (u_plane3/cell_aux[7] -> bank 7 addr_in[4], 830.0 um of wire over 100.9 um)

Global placement of run E1 diverged (``GPL-0323``), ran to iteration 2,220 and ended at twice run D1's wire length;
run E2 placed at -277.9 ps against run R4's -20.6 ps on the same synthesis and floorplan. Held cells across the whole
bank row, with blockages between, changed what global placement does with the rest. Both runs were stopped after
placement and the change was not kept.

Second layout: spread after global placement (run E3, band 93 um)
-----------------------------------------------------------------

The second change (ebbc095) leaves the floorplan and global placement as they were. After global placement,
``place.tcl`` gives every write data pin its held buffer and sets each bank's 256 buffers and then its 512 lane gates
in the band's top rows across the bank's pitch, centred on the channel, each with 4 free sites on either side; every
stage that legalizes sets that padding again (``flow/amur_rlb/mouth.tcl``). Run E3 is ebbc095 with 24 detailed-route
passes, on a copy of run R4's database after global placement, which the change does not touch.

.. code-block:: text

   place: 2048 write data pins given a held buffer, 6144 cells spread over the banks' mouths
   mouth: 4 sites of padding on either side of 6144 cells
   placed:     core_clk setup -20.6 ps (run R4: -20.6)
   after tree: func SS setup -28.3 ps, TNS -517.8 ps, FF hold 7.0 ps; core skew 63.9 ps SS, 55.9 ps FF
               (run R4: -28.3 ps, -73.0 ps, 7.0 ps; 63.9 and 56.0 ps)
   groute: OVERFLOW 278 after the first route (largest 5 horizontal, 6 vertical)
   timing: SS  setup  -757.4 ps, TNS -517607.8 ps, hold  -265.9 ps

The global route overflows about as run N2's did (269), since the band is the same; its largest shares are now held
write buffers' nets, 3 to 7 units each on edges of no capacity over the SRAMs' pin edges.

The detailed route ran on 8 threads and wrote its markers after every pass. It was stopped after the third pass, to
free the memory for run E5's route:

=====================================  ==========  ==========  ==========
Detailed route at band 93 um           R1          E3          E3
=====================================  ==========  ==========  ==========
Passes                                 2           2           3
Violations after the first pass        78,279      70,338
Violations left                        27,484      21,493      20,693
Shorts                                 6,507       3,619       3,683
Within the mouths' bins (see above)    15,223      5,494       5,752
Rows 140 to 160 um (the band's top)    17,147      7,904       8,448
Rows 60 to 140 um (the band's body)    10,241      13,490      12,196
=====================================  ==========  ==========  ==========

At the mouths the spread layout leaves about a third of the violations (5,494 against 15,223). In the band's body,
where the global route overflows, the count rose from 10,241 to 13,490, and 14,249 of run E3's violations after two
passes stand between 200 and 320 um, the band's busiest cuts. The third pass took off 800. Run E5 below shows that the
router's fourth pass, which run E3 did not reach, is where most violations went at 140 um, so whether more passes
clear the band of 93 um is not known from this run.

Second layout at a band of 140 um (runs E4 and E5)
--------------------------------------------------

Run E4 is ebbc095 at a band of 140 um. Its global placement, at the top's layer adjustments, placed at -992.6 ps
(``spill_tdata[220]_reg`` to its port over 1,140.5 um of wire and a 24.3 um span; write selects of bank pair 0 over
1,845.1 um of wire and 70.1 um), and it was stopped after placement. Run D1 had placed the band of 140 um at the
partition's layer adjustments (M2 0.5, M4 to M6 0.2) at -37.4 ps. Run E5 is run E4 with those adjustments in global
placement alone (a local change, not on main); the global route keeps the top's own.

.. code-block:: text

   placed:     core_clk setup -190.4 ps (u_head.ahead_psn_q[0][5]_reg -> scan_out[8], 493.4 um span; then rel_tready)
   after tree: func SS setup -178.0 ps, TNS -14699.5 ps, FF hold 8.7 ps; core skew 51.6 ps SS, 46.6 ps FF
   groute: OVERFLOW 4 after the first route (largest 2 horizontal, 0 vertical)
   timing: SS  setup  -316.9 ps, TNS  -53272.4 ps, hold     9.4 ps
   timing: FF  setup   -32.6 ps, TNS     -32.6 ps, hold    -5.4 ps

Its detailed route ran with up to 24 passes on 8 threads and wrote its markers after every pass (row edge at
209.208 um for the bins):

=====================================  ==========  ==========
Detailed route at band 140 um          D2          E5
=====================================  ==========  ==========
Passes                                 2           2
Violations after the first pass        55,246      42,597
Violations left                        23,737      12,485
Shorts                                 5,283       1,870
Within the mouths' bins (see above)    18,197      5,834
=====================================  ==========  ==========

The route went on through all 24 passes (1 h 40 min on 8 threads, 30.4 GB at its peak) and left 2 violations:

.. code-block:: text

   violations after each pass, from the first
   42597 12485 9674 1431 661 476 436 389 351 351 234 85 41 25 16 11 10 10 10 2 2 2 2 2
   droute: 2 violations left after the passes up to 23

   violation type: Metal Spacing
   	srcs: inst:u_descq_1.u_ram net:u_descq_0.ram_rdata\[0\]
   	bbox = (192.7600, 251.1600) - (192.7840, 251.2080) on Layer M4
   violation type: Metal Spacing
   	srcs: inst:u_descq_3.u_ram net:u_descq_2.ram_rdata\[0\]
   	bbox = (213.6420, 251.1600) - (213.6660, 251.2080) on Layer M4

Both are the same fault: the two descriptor SRAMs of each column are stacked with no gap, and the wire on the lower
SRAM's topmost pin (``rd_out[0]`` of ``u_descq_0`` and ``u_descq_2``, at 251.16 to 251.208 um) leaves it 0 to 48 nm
below the upper SRAM's edge, too close to the upper SRAM's M4 obstruction. A gap of a few M4 tracks between the two
SRAMs of a column would remove it; it has not been run. The route stopped there, so run E5 has not been taken through
the antenna, fill, ECO and final stages, and its timing after the route is not known (the global route, before any
repair, was at -316.9 ps of setup at SS).

Pictures
--------

``top_mouth_d2_cells.png`` and ``top_mouth_e5_cells.png`` show the cells after the tree of runs D2 and E5 from 75 to
150 um in x and 185 to 212 um in y: bank 1's east end, bank 2 and bank 3's west end at the top, with the channels of
banks 2 and 3 between them (``scripts/mouth_picture.tcl``, on each run's ``6_cts.odb``). In run D2 each channel has
its wedge of held write buffers and its window of lane gates; in run E5 the spread rows run unbroken along the row,
and the dense triangle left under bank 3's edge is the buffer trees named below.

What is left at the mouths
--------------------------

Of run E5's 5,834 at the mouths after two passes, about 1,300 stand within 2 um of each SRAM's west edge, 6 to 12 um
below the row, and about 3,500 across the window 4 to 8 um below it, in the lower spread rows and the rows under
them. Under bank 3, in the 4 um west of the SRAM's edge and 7.7 to 12.2 um below the row, stand 149 cells, 123 of
them buffers that timing-driven global placement inserted (``placeN``) on the write data nets to the held buffers of
both banks of the pair and on the read lanes' links. Global placement set them under the channel, beside the lane
gates' window and the pairs' split buffers, and the spread does not move them. The next change would spread or pad
those buffer trees too; it has not been run.

What this shows
---------------

Spreading the mouths' cells removes about two thirds of the violations there at either band, without changing global
placement or the placed slack (run E3). At a band of 93 um the band's middle then holds most of what is left, and
three passes leave 20,693. At 140 um, where the global route overflows by 4, the full route of 24 passes leaves 2
violations, both at the abutment of the stacked descriptor SRAMs, so the mouth fix and the taller band together give
the top its first nearly clean route. The band of 140 um needs a die of 130,172 um2 against the goal of 110,000 um2.
Main keeps the band of 93 um until a full route of run E3's global route (24 passes) shows whether the band of 93 um
routes too; that route was started after run E5's and is not part of this record.
