amur_rlb clock trees, hold repair and global route
==================================================

The top's first pass beyond placement, on the RTL of 158967f with the partition's routed views (the partition of
``runs/plane_signoff_pass.rst``). The placed database is the one of ``runs/top_pass4_groute.rst``, placed again
after the change of the M6 to M7 cut pitch (placed setup -15.6 ps at SS, unchanged). All stages ran on 4 threads,
global route on 8.

Pass 1: stock tree, SRAM pins hung afterwards (fd1ca95)
-------------------------------------------------------

The stock tree builder built the core tree with the four partitions as macro sinks, reached early by the insertion
of their views (124.6 to 139.2 ps at SS). The twelve SRAM clock pins were taken off before and hung afterwards, each
through a BUFx12 on the tree net that came nearest 55 ps ahead of the partition registers.

.. code-block:: text

   clock: core_clk   SS  15597 sinks, insertion  428.1 to  571.2 ps, mean  497.4, skew 143.2 ps
   clock: core_clk   FF  15597 sinks, insertion  253.4 to  362.0 ps, mean  300.2, skew 108.6 ps
   clock: core_clk   SS  12 SRAM pins  401.5 to  523.0 ps, -26.1 to  95.5 ps ahead of the partition registers at  497.0
   clock: round 4, worst SRAM pin 82.8 ps from its target

Only half of the SRAM pins came within the plan's 35 to 75 ps. The estimate of each hang matched what the pin got
after the first round (about 1 ps per um of wire from the tap), but no tree net within 100 um of the west banks
and the descriptor SRAMs arrives at the right time, so later rounds chose the same taps again.

Hold repair at the 10% buffer limit stopped the stage:

.. code-block:: text

   [INFO RSZ-0032] Inserted 8652 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With 20% allowed, the repair closed:

.. code-block:: text

   timing: func mode
   timing: SS  setup   -62.1 ps, TNS    -170.4 ps, hold     6.2 ps
   timing: FF  setup   153.9 ps, TNS       0.0 ps, hold   -20.3 ps
   timing: shift mode
   timing: SS  setup   556.6 ps, TNS       0.0 ps, hold    14.3 ps
   timing: FF  setup   612.7 ps, TNS       0.0 ps, hold     5.7 ps
   cells: 84651 cells, 13891.5 um2; 9588 hold buffers, 978.6 um2, 7.04% of the area; SLVT 1.9% of the cells

The setup misses are clock-gating checks (``u_spill.g_buffer[0]`` and ``[1]`` enables, -62.1 and -37.9 ps, and
``rel_tready`` into the release output gate, -29.0 ps): a gate's clock pin is reached about 200 ps before the
registers behind it, so its enable has that much less time.

Of the 9,588 hold buffers, 8,471 sat on scan inputs. The chains were stitched by location before the tree, so
neighbouring flops hang on different leaves, and with 143 ps of skew the next flop's clock often comes later than
its predecessor's. Global route then overflowed far more than on the placed design:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              847560        383253           45.22%            10 /  1 / 51760
   M3             1554468        661670           42.57%             1 /  7 / 28115
   M4             1453079        638749           43.96%             9 /  1 / 44966
   M5             1663804        542353           32.60%             1 /  9 / 10320
   M6             1496127        761188           50.88%             5 /  0 / 11637
   M7             1185118        145570           12.28%             1 /  2 / 59
   Total          8200156       3132783           38.20%            27 / 20 / 146857

The overflow moved from M6 over the SRAMs (20,989 in all before the tree) to M2 to M4, where the hold buffers
crowd in among the flops. The stage was stopped in its repair. An earlier try of the same stage spent its time
taking the tree's non-default rule off one clock net at a time after each overflowing route; the rules are now
taken off before the route.

Fixes for pass 2
----------------

- The register tree's leaves are balanced around their mean: early leaves get BUFx8 stages in series, late leaves
  move one tree level up. A trial on the pass-1 tree narrowed the registers to 107 ps at SS and 81 ps at FF.
- The top's four chains are restitched between their first and last flops by leaf clock net, the latest leaves
  first in 20 ps steps, each leaf's flops together, so that a flop's clock comes no more than one step after its
  predecessor's (the plan's DR-10).

Pass 2: balanced leaves and chains in clock-arrival order (2798fd7)
-------------------------------------------------------------------

.. code-block:: text

   clock: balance round 1, leaves 429.4 to 571.0 ps around 496.8, 13 raised, 49 delayed
   clock: balance round 2, leaves 462.6 to 593.8 ps around 498.3, 16 raised, 2 delayed
   clock: balance round 3, leaves 464.1 to 553.6 ps around 498.2, 15 raised, 0 delayed
   clock: balance round 4, leaves 464.1 to 558.8 ps around 498.8, 27 raised, 0 delayed
   scan: chain scan_in[8] to scan_out[8] restitched in clock-arrival order, 3896 flops
   ...
   clock: core_clk   SS  15597 sinks, insertion  440.4 to  559.9 ps, mean  496.1, skew 119.5 ps
   clock: core_clk   FF  15597 sinks, insertion  259.7 to  351.3 ps, mean  299.9, skew  91.5 ps
   timing: func mode
   timing: SS  setup  -128.9 ps, TNS    -323.4 ps, hold    15.6 ps
   timing: FF  setup   149.3 ps, TNS       0.0 ps, hold     4.5 ps
   timing: shift mode
   timing: SS  setup   556.6 ps, TNS       0.0 ps, hold    16.9 ps
   timing: FF  setup   612.6 ps, TNS       0.0 ps, hold     9.5 ps
   cells: 77617 cells, 13185.7 um2; 2368 hold buffers, 241.7 um2, 1.83% of the area; SLVT 2.3% of the cells

==========================  ===================  ===================
Figure (after repair)       Pass 1               Pass 2
==========================  ===================  ===================
Register skew SS / FF       146.4 / 109.8 ps     119.5 / 91.5 ps
Hold buffers                9,588 (7.04%)        2,368 (1.83%)
Cells                       84,651               77,617
Func setup SS, TNS          -62.1 ps, -0.17 ns   -128.9 ps, -0.32 ns
Func hold FF                -20.3 ps             +4.5 ps
Shift hold FF               +5.7 ps              +9.5 ps
==========================  ===================  ===================

Balancing reached 107 ps in the trial but 120 ps here, because its later rounds move late leaves up a level and so
load the nets above them. The worst setup paths are still the spill buffers' gating checks, now -128.9 and
-107.3 ps. Their launching register arrives at 574 ps (523 ps in pass 1), because leaves raised onto
``clkbuf_3_5_0_core_clk_regs`` left it driving 16 loads (64.8 fF), while the gate's clock pin stays at 257 ps on
the macro tree. One SRAM pin
also came later (570.8 ps at SS, 73.8 ps behind the partition registers), since delaying a leaf moves every load
of the leaf net to the new buffer, the SRAM's hang buffer included.

Global route of pass 2 still overflowed, by about as much as pass 1:

.. code-block:: text

   M2              847639        403143           47.56%            10 /  1 / 52237
   M3             1554468        667853           42.96%             1 /  7 / 28431
   M4             1453079        661775           45.54%            10 /  1 / 45675
   M5             1663804        568130           34.15%             1 / 10 / 10203
   M6             1496127        793308           53.02%             5 /  0 / 13128
   M7             1185118        151858           12.81%             1 /  3 / 126
   Total          8200235       3246067           39.59%            28 / 22 / 149800
   timing: SS  setup  -402.3 ps, TNS -376159.1 ps, hold  -382.6 ps

So the hold buffers were not the cause. Of the 42,427 units of overflow that the router's report lists edge by
edge, 37,643 lie on edges of no capacity, nearly all in the south band over the partitions (summed in 40 by 30 um
bins, the rows below y = 60 um hold 36,000 of them). The nets there are plane inputs such as ``plane1_tdata[102]``:
``buffer_ports`` in the repair after the tree had put a buffer on each of the 602 inputs, and a buffer beside a
partition joins its port and its pin, both at the partition's south edge, by wires over the partition's blocked
layers. Before the tree, in ``runs/top_pass4_groute.rst``, those ports reached the pins directly.

Fix for pass 3: the port buffers are taken off again where a port joins only partition pins (604 of them). The
stage was stopped in its repair.

Pass 3: port buffers taken off at the partition pins (5e129ff)
--------------------------------------------------------------

The repair after the tree ended as in pass 2 (func SS setup -128.9 ps, FF hold +4.5 ps, 2,368 hold buffers,
77,013 cells), with 604 port buffers taken off again. Global route did not change:

.. code-block:: text

   M2              847641        405784           47.87%            10 /  1 / 54555
   M4             1453079        654915           45.07%             9 /  1 / 42103
   Total          8200237       3241631           39.53%            27 / 20 / 147450
   timing: SS  setup  -405.3 ps, TNS -374759.3 ps, hold  -181.4 ps

The diagnosis of pass 2 was therefore incomplete. Edges of no capacity still carry 38,642 of the 43,743 units that
the report lists, and the plane inputs themselves (``planeN_tdata``, 13,797 edge entries) are among their nets
although they now join port and pin directly. The diagnostic route of the placed design, which overflowed by 20,989,
differs from this stage in running no ``pin_access`` before the router, so the access points that the detailed
router chose on the partitions' pins are the next suspect. That has not been tested. The stage was stopped in its
repair, and the top has no detailed route, GDS or sign-off run.
