The top at a band of 140 um (runs F1, F2 and H1)
================================================

Run E5 (``top_channel_mouths.rst``) routed a band of 140 um in detail to 2 violations, both where the two descriptor
SRAMs of a column abut. This record takes that floorplan onto main and through the rest of the flow. Every run here
was built from an empty build folder on a new machine, with the partition built and signed off in the same folder
(partition sign-off with ``--record``: SIGNOFF PASS, 27 checks, the same figures in ``signoff.csv`` as before).

Changes (9170353)
-----------------

- ``band_height`` 140.0 in the floorplan settings. The die is 442.31 by 294.30 um (130,172 um2), 18.3% over the
  die-area goal of 110,000 um2, which stays a listed miss (``amur_rlb:goals:die_area_um2`` in ``signoff/pending``).
- ``queue_gap`` 0.192 um: the lower descriptor SRAM of each column stands four M4 tracks below the upper one
  (``u_descq_0`` at 209.016 to 251.016 um, ``u_descq_1`` at 251.208 to 293.208 um).
- ``place_layer_adjustments`` in the global placement settings, the partition's layer adjustments with M7 at 0.15, as
  run E5 used; the global route keeps the top's own.
- ``droute_passes`` 23: the full 24 passes.
- The global route stage repairs timing when its first route overflows by at most ``repair_overflow_limit`` (20)
  units. Run E5's route overflowed by 4 and went unrepaired to the detailed route at -316.9 ps of setup at SS.

Run F1: the clock tree's balance moved a branch (9170353)
---------------------------------------------------------

Run F1 placed at -60.6 ps (``rel_tready`` to ``rel_tdata[193]_reg``, 569.7 um of wire over a 329.6 um span). After
the tree its core registers spread from 560.8 to 719.9 ps at SS (159.2 ps) against 51.6 ps in run E5:

.. code-block:: text

   clock: balance round 1, registers 510.1 to 626.3 ps, mean 552.1, 6 raised, 1575 delayed (511 at their clock gate)
   clock: balance round 1 widened the spread to 132.4 ps, its 6 raised branches taken back, no more raised
   clock: balance round 2, registers 563.0 to 698.6 ps, mean 579.0, 0 raised, 39 delayed (12 at their clock gate)

The seven latest leaves (672 to 720 ps) all hang under ``clkbalance_870`` to ``clkbalance_872``, a chain of three
balance stages at (116, 139) um behind the level-5 buffer ``clkbuf_5_10_0_core_clk_regs``. That buffer's net drove
one register (``u_crossbar.plan_q[0]_reg``), a dummy load and seven leaf buffers, among them
``clkbuf_leaf_28_core_clk_regs`` at (39.2, 197.4) um, whose 18 registers were already the latest. The balance round
saw the net's one early register and moved every load of the net behind the chain, the leaf buffers too, so the whole
branch came 60 ps later. Fix (5c9d262): the chain takes over only the net's loads that are not tree buffers or clock
gates, as the step's comment had said. Run F1 was stopped in its global route (overflow 9 after the first route,
-255.3 ps of setup at SS before repair).

Run F2: the fixed balance (5c9d262)
-----------------------------------

Run F2 is run F1's placement with the fixed balance.

.. code-block:: text

   clock: balance round 1, registers 510.1 to 626.3 ps, mean 552.1, 6 raised, 1575 delayed (511 at their clock gate)
   clock: balance round 2, registers 530.8 to 616.5 ps, mean 579.3, 1 raised, 43 delayed (12 at their clock gate)
   clock: balance round 3, registers 553.2 to 608.1 ps, mean 579.6, 0 raised, 10 delayed (0 at their clock gate)
   clock: balance round 4, registers 566.3 to 608.1 ps, mean 579.8, 0 raised, 0 delayed (0 at their clock gate)
   after repair:
   clock: core_clk   SS  16417 sinks, insertion  560.8 to  606.5 ps, mean  577.8, skew  45.7 ps
   clock: core_clk   FF  16417 sinks, insertion  339.8 to  397.5 ps, mean  350.5, skew  57.7 ps
   clock: core_clk   SS  12 SRAM pins  588.6 to  605.8 ps, +8.2 to +25.3 ps from the top registers' mean  580.4
   timing: SS  setup   -86.3 ps, TNS   -5126.7 ps, hold    26.2 ps      (func)
   timing: FF  setup    83.0 ps, TNS       0.0 ps, hold     8.3 ps
   timing: SS  SRAM pins: write setup -18.1 ps, write hold 67.2 ps, read setup 0.1 ps
   timing: FF  SRAM pins: write setup 261.3 ps, write hold 9.3 ps, read setup 226.0 ps
   timing: SS  setup   531.7 ps, hold    32.0 ps                        (shift)
   cells: 83914 cells, 13514.7 um2; 1649 hold buffers, 166.5 um2, 1.23% of the area; SLVT 4.2% of the cells

The skew is within the level's 80 ps at both corners, but the latest register at SS stands at 606.5 ps against the
insertion limit of 600 ps: the stock tree's latest leaves (626.3 ps before balancing) set the anchor, and the balance
only adds delay. The worst setup paths after the tree all start at ``rel_tready``: its pin stands at the east end of
the release pins (311.4 um), and the 512 release output registers spread from 106.6 to 368.0 um in x, so its cone
spans up to 357 um (-87.6 ps to ``rel_tdata[193]_reg``).

Run H1: ``rel_tready`` amid the release pins (diagnostic, not on main)
-----------------------------------------------------------------------

Run H1 is 5c9d262 with ``rel_tready`` set in the north pin order just before ``rel_tdata[256]``, amid the release
data pins, built from synthesis. Its placement:

.. code-block:: text

   placed:  core_clk setup -216.8 ps (u_head.ahead_psn_q[0][18]_reg -> scan_out[8], 490.3 um span)
            next: -25.6 ps rel_tready -> rel_tdata[342]_reg (170.3 um span), then -2.8 ps
   run F2:  -60.6 ps rel_tready -> rel_tdata[193]_reg (329.6 um span), -11.7, -5.1, then -3.0 ps

The ``rel_tready`` paths fall from -60.6 to -25.6 ps and their spans halve. The worst placed path of run H1 is the
last register of scan chain 8 to its port, which the scan restitching after the tree reorders (run E5's placement
had the same kind of path at -190.4 ps, and its tree stage none).

After the tree and repair (same flow as run F2):

.. code-block:: text

   clock: core_clk   SS  16417 sinks, insertion  530.7 to  609.4 ps, mean  549.2, skew  78.7 ps
   clock: core_clk   FF  16417 sinks, insertion  319.9 to  385.0 ps, mean  333.5, skew  65.1 ps
   timing: SS  setup   -52.4 ps, TNS  -12358.6 ps, hold    21.4 ps      (func)
   timing: FF  setup    91.9 ps, TNS       0.0 ps, hold     7.0 ps
   timing: SS  SRAM pins: write setup -41.6 ps, write hold 64.1 ps, read setup 3.1 ps
   worst:  -52.5 ps rel_tready -> rel_tdata[342]_reg (533.8 um of wire over a 170.3 um span)
           -41.6 ps u_plane3/cell_data[96] -> u_bank_0.u_ram/wd_in[96] (542.1 um span)
   cells: 83763 cells, 13498.7 um2; 1527 hold buffers, 1.15% of the area; SLVT 4.6% of the cells

The worst slack improves from -86.3 to -52.4 ps, but the total grows (-5.1 to -12.4 ns), the skew comes to 78.7 ps
against run F2's 45.7 (the tree is built again on a different placement) and the next paths are the farthest write
pairs, plane 3 to bank 0 across the die. The ``rel_tready`` path still runs three times its span in wire, through
the clones of its cone. Run H1 is a diagnostic; the change is not on main, and it was not routed.

Run F2's global route (53447b9)
-------------------------------

The first try of the route stage's repair (9170353) repaired setup and then hold on the global route's estimate.
The setup repair took about 12 minutes; the hold repair found 4,739 endpoints short, by up to 58 ps at SS and 59 ps
at FF, where the tree stage's estimate had left every one met, and had not ended after 25 minutes, so it was stopped.
From 53447b9 the stage repairs setup alone and leaves hold to the ECO stage's extracted wires.

.. code-block:: text

   groute: OVERFLOW 8 after the first route (largest 1 horizontal, 0 vertical)
           all on wd_hold_*_net, 2-pin nets from a held write buffer to its SRAM pin, on edges of no capacity
   timing: SS  setup  -246.3 ps, TNS  -98274.6 ps, hold   -58.0 ps
   timing: FF  setup    -0.2 ps, TNS      -0.2 ps, hold   -59.3 ps
   timing: SS  SRAM pins: write setup -181.6 ps, write hold 60.2 ps, read setup -246.3 ps
   repair_timing -setup: -241.4 -> -124.4 ps (1,362 cells resized, 32 buffers added, 29 removed)
   groute: OVERFLOW 13 after repair (largest 2 horizontal, 0 vertical)
   timing: SS  setup  -271.4 ps, TNS  -84514.3 ps, hold   -38.7 ps      (estimate after the incremental route)
   timing: FF  setup    28.4 ps, TNS       0.0 ps, hold   -45.6 ps

   -271.4 ps  g_bank_7.u_bank_7.u_ram/rd_out[211] -> buf_data[211]_reg/D   (332.4 um of wire, 142.5 um span)
   -202.0 ps  u_plane0/cell_data[193] -> u_bank_5.u_ram/wd_in[193]         (389.0 um, 382.4 um span)
   -171.3 ps  u_plane0/cell_data[232] -> g_bank_7.u_bank_7.u_ram/wd_in[232] (463.4 um span)

The estimate after the incremental route reads worse than the repair's own last figure: the repair's resized cells
were legalized and their nets routed again. The worst paths are the bank row's far read data and the write data
from plane 0 to banks 4 to 7, across most of the die's width. ``top_band_140_f2_groute_congestion.png`` is the
stage's congestion map: the band's upper middle, under banks 2 to 5 and the descriptor queues, is the busiest.

Run F2's detailed route
-----------------------

All 24 passes on 8 threads took 1 h 59 min, at most 30.8 GB.

.. code-block:: text

   violations after each pass, from the first
   46522 13575 11576 1937 1116 777 608 455 448 384 305 133 97 68 62 49 49 48 30 30 30 3 2 2
   droute: 2 violations left after the passes up to 23

   violation type: Metal Spacing
   	srcs: net:VSS net:net36349
   	bbox = (239.0250, 201.9430) - (239.0400, 201.9770) on Layer M3
   violation type: Short
   	srcs: net:net26745 net:net36149
   	bbox = (236.4250, 201.7980) - (236.4710, 201.8160) on Layer M2

The descriptor SRAMs' abutment, which held run E5's last 2, is clean with the gap of four M4 tracks. The last 2 stand
7 um below the bank row, 2 to 4.5 um east of bank 4's west edge, in the spread rows of its mouth. The antenna check
found no net over the ratio. The ECO stage had waited for a route without markers; from 899d62f it routes the signal
nets that up to 20 markers name again, together with its repair's nets.

Run F2's ECO (899d62f), stopped
-------------------------------

The ECO stage read the filled route's extracted wires at SS, TT and FF, named the 3 signal nets of the 2 markers,
and repaired:

.. code-block:: text

   before:  SS setup -396.9 ps, TNS -184029.2 ps, hold -65.2 ps; FF setup -45.6 ps, hold -63.3 ps; 384 slew pins
   eco: 2 markers left by the route, 3 signal nets named by them routed again: net36349, net26745, net36149
   repair_design: 306 slew violations, 121 buffers in 305 nets, 88 cells resized
   repair_timing -setup: 3,164 endpoints, -201.7 ps left (rel_tdata[193]_reg/D), 1,038 cells resized
   repair_timing -hold: 5,206 endpoints, 6,311 hold buffers (+0.7% of the area), hold +10.0 ps
   after:   SS setup -201.7 ps, TNS -160201.0 ps, hold 25.5 ps; FF setup -15.7 ps, hold 10.0 ps; 69 slew pins
   eco: 17005 nets rerouted

On the extracted wires hold at SS and FF misses by 65.2 and 63.3 ps, as the global route's estimate had said (58.0
and 59.3 ps) and the tree stage's placement estimate had not (+26.2 and +8.3 ps): the estimate that the tree and its
repair are judged on understates the routed clock wires' spread. The repair's 6,311 hold buffers and resized cells
left 17,005 nets to route again. The incremental global route of those nets (``global_route -end_incremental
-allow_congestion``, on one thread) had printed nothing after 60 minutes, and the stage was stopped there with the
session, so run F2 has no ECO database, final database, GDS, views or sign-off. The next runs should judge hold on
the global route's estimate after the tree, or route the clock nets before the tree's repair, so that hold is
repaired before the detailed route, and bound the incremental route's congestion rounds.
