Top floorplan with the bank row against the north edge
======================================================

The top's second pass (``runs/top_second_pass.rst``) could not route: the SRAMs block M1 to M4, so M6 was the only
horizontal layer over the bank row, and the row carried 1,343 nets at the cut through bank 2 against about 1,270
usable M6 tracks. The floorplan was redrawn as the plan now describes it: the partitions in the south row, one logic
band of 90 to 93 um above them, and the bank row against the north edge, each SRAM in MX behind its own 12 um pin
channel, with a 38.9 um placement region at the row's east end. The channels have no rows, a hard placement
blockage covers the SRAMs and channels, and global routing gives M6 no capacity over an SRAM.

Each floorplan idea was judged by the diagnostic global route of the placed design (``make groute-top``, scripts of
``flow/amur_rlb/groute.tcl``, 4 threads), on the RTL of 158967f until run E, which has the rule-4 fix of DR-23. The
figures are core setup at SS after placement repair, the router's total overflow, the overflow it reports in the
bank row and in the band, and the nets whose route guides run east and west over an SRAM.

===  ===========================================================  ========  =========  ========  =======  ========
Run  Change                                                       Setup     Overflow   Bank row  Band     Nets over
                                                                  (ps)                                    an SRAM
===  ===========================================================  ========  =========  ========  =======  ========
A    Band 90.4 um, density 0.60, cells left on the row moved      -110.0    102,601    24,931    2,402    5,397
     straight down
B    Band 93.1 um, density 0.50, each bank pair's write select,   -61.9     200,859    30,397    31,292   6,838
     address logic and lane gates held in bit order under its
     channels during global placement
C    As A at band 93.1 um and density 0.50, cells left on an      -81.2     121,169    31,398    867      5,197
     SRAM moved to the mouth of its pin channel
D    C with layer adjustments 0.3 on M2 and 0.1 on M4 and M6      -81.2     110,596    32,369    167      5,043
E    C with global placement kept out of the east region, on the  -137.6    14,243     11,861    1,380    5,113
     RTL with the rule-4 fix
F    E with each pair's write data split at the bank nearer the   -55.6     5,917      5,734     183      5,010
     middle, layer adjustments of D
G    F with the split buffers and each bank's read lane gates     -578.6    189,298    21,251    20,980   6,711
     held under its pin channel during global placement
H    F with those cells moved under their channel after global    -37.4     6,104      5,688     416      5,112
     placement, keeping their height
I    F with no rows in a 3 um strip at the band's north edge      -148.0    2,367      2,355     12       4,675
===  ===========================================================  ========  =========  ========  =======  ========

Run A left the band's middle at 80 to 100% of its tracks while its ends stayed at 30 to 60%, and the router pushed
about a thousand nets east and west over the SRAMs, where it had no capacity. A count of the nets across the band at
the die's middle gave 2,762, of which 249 were the write data of the bank pairs' selects: global placement had drawn
each select toward the middle of its four cell buses, which come from the whole width of the die, and its 256 outputs
then ran back to the banks. The 477 links of the two read lanes and 794 cell-bus nets made most of the rest.

Run B held each bank pair's logic under its pin channels in bit order. It removed the stray write data but made the
cell buses climb the whole band to every pair, and the band overflowed vertically (25,481). Two other attempts at
the same aim failed before placement ended: fences (``dbRegion``) made the global placer diverge at its first
iteration (GPL-0304), and timing-driven global placement had not finished its first repair after 17 minutes.

Run C brought the band to 867 of overflow with the spread of density 0.50 and the 93 um band. Run D shows that lower
layer adjustments take the band to 167 but leave the bank row as it was, so the adjustments stay. The bank row's
overflow in C was read data: the lane gates of banks 4 to 7 stood in the east region, the only rows as high as the
SRAMs' read pins, about 170 um east of bank 4's pins, and the router took their read data east over the SRAMs:

.. code-block:: text

   pin u_bank_4.u_ram/rd_out[0] fakeram7_256x256 at 234.536 246.156 out=1
   pin _68667_/A1 AO21x2_ASAP7_75t_R at 405.202 242.071 out=0
   guide M6 325.47 211.47 372.78 212.04
   groute: reported overflow by net: read data 25565, top logic 4683, write data 1343, repair buffers 673

Run E keeps global placement out of the east region, so that each lane gate stands below its bank's channel.
In run E the band carried its load (1,380) and the bank row's overflow fell to 11,861, most of it write data
(5,754) and read data (4,702). A bank pair's write data net joins both banks' write pins at the same height, and the
router ran it straight across bank 2k to bank 2k+1. Run F gives the bank nearer the middle its own net behind a
buffer, so each write data net has one SRAM pin, and takes the lower layer adjustments of run D. The overflow fell to
5,917. What is left is again write and read data whose cells stand away from their channel: the split buffers of bank
4 stood 35 to 41 um east of its pins, under bank 5's channel beside their pair's select, and the lane gates of bank 7
stood 43 to 51 um west of its pins, between it and the next bank of the lane chain:

.. code-block:: text

   pin wd_split_403/Y BUFx2_ASAP7_75t_R at 275.451 158.355
   pin u_bank_4.u_ram/wd_in[107] fakeram7_256x256 at 234.536 191.052
   pin g_bank_7.u_bank_7.u_ram/rd_out[97] fakeram7_256x256 at 370.142 232.188
   pin _67992_/A AND2x2_ASAP7_75t_L at 319.221 160.785

Run G held those cells, 5,120 of them, in a strip 24 um wide under the mouth of their channel while global
placement ran, and freed them for legalization and repair after it. The wall of held cells pushed the rest of the
band apart: repair added 11,000 more cells, the late-read select of the read scheduler ran 1,301 um of wire, and
the overflow rose to 189,298. Run H moved the same cells along the band to their channel after global placement
instead. It placed 18 ps better than F but left the overflow as it was (6,104): after legalization the split buffers
of bank 4 still stood 5 um east of its channel, below the SRAM's edge, and the router took the short step across
the SRAM's lowest row of routing cells rather than through the band's top row, where the wires of every channel
turn along the band. Run H's step is not in the scripts.

Run I takes the rows out of a 3 um strip at the band's north edge, under the whole bank row, so that the wires of
every pin channel have that strip's horizontal tracks to turn in without the cells' own pins and wires. The overflow
fell to 2,367 (the band's own to 12), at a cost of 92 ps of placed setup against run F, since the lane gates and
split buffers stand further from their pins. The scripts are run I's. Its clock trees came out worse than run F's: before
balancing the leaves spread from 415.8 to 582.0 ps at SS (F: 441.7 to 509.5), and after balancing and repair the
top registers span 458.6 to 645.3 ps, 186.7 ps of skew (FF 124.7 ps), with setup -210.5 ps and hold -2.5 ps at SS
(FF hold -7.9 ps), SRAM write setup -57.0 ps at SS and 1,894 hold buffers (1.41%). The strip moves the registers of
the band's north edge further from the pin channels, and the tree reaches them later. The flow's global route after
run I's tree overflows by 6,279 (run F: 12,272), with setup -258.1 ps and hold -69.6 ps at SS, hold -103.5 ps at FF,
and clock nets reaching 697.2 ps at SS on the route's wires. The table below is run F's, without the strip.

Run F was taken through the clock trees, their repair and the flow's global route (``make
build/amur_rlb/7_groute.odb``, 8 threads for pin access and routing):

=============================================  ============================  ============================
Figure                                         After the tree and repair     Global route after the tree
=============================================  ============================  ============================
Core setup / hold, SS func                     -120.9 / +16.5 ps             -250.5 / -104.3 ps
Core setup / hold, FF func                     +62.5 / +1.1 ps               -6.5 / -112.0 ps
Shift mode hold, SS / FF                       +32.5 / +9.1 ps               not reported
Core insertion and skew, SS                    437.2 to 520.1 ps, 82.9 ps    459.6 to 677.4 ps, 217.8 ps
Core insertion and skew, FF                    256.2 to 325.8 ps, 69.6 ps    269.7 to 452.6 ps, 182.9 ps
SRAM pins, SS: write setup, read setup         +16.3, +11.8 ps               -250.5, -97.9 ps
SRAM pins, FF: write hold                      +9.5 ps                       -8.6 ps
Hold buffers                                   1,648                         repair skipped
Overflow                                       not routed                    12,272
=============================================  ============================  ============================

The flow's global route overflows by 12,272 after the tree (25,240 in the earlier floorplan), most of it again on
edges of no capacity over the SRAMs: the read data of bank 4 (up to 70 units a net) and the split write data nets,
whose cells stand away from their channel. Repair is skipped while the route overflows, and no detailed route was
run. The core tree's clock nets, estimated on the global route, reach 677.4 ps at SS (600 ps allowed). The figures
after the tree are from the flow's report of stage ``6_cts``; the SRAM clock pins came -4.5 to +70.2 ps from the
top registers' mean at SS before repair (``6_1_cts``), the latest behind the twins of bank 0 and of the upper
descriptor SRAMs, which drive 54 to 73 um of wire from their leaf. The congestion map of the route after the tree is
``top_band_floorplan_cts_groute_congestion.png`` (run I's, after its tree); that of run I's placement is
``top_band_floorplan_congestion.png``.

Not run in this floorplan: detailed routing, the antenna and ECO stages, the sign-off command, the own checks, the
static IR drop of the revised SRAM grid.

The floorplan check (``scripts/check_floorplan.tcl``) passes on the placed design of run F: 15 channels of at most
12 um, each free of cells, every SRAM pin edge on a channel, and the 38.93 um placement region with rows. It failed
on the first placement of this floorplan, whose channels still had rows: 504 taps and end caps stood in each gap
between the partitions and 624 to 709 in each pin channel.

Runs J to K
-----------

Run I's global route after the tree overflowed by 6,279, and 5,963 of it lay on edges over the SRAMs, where M6 had
no capacity. Three causes were read from its congestion report and route guides:

.. code-block:: text

   groute: overflow share after the first route: u_bank_4.rdata\[249\], SIGNAL, 3 pins, 57.0 (57.0 on edges of no capacity)
   overflow by net kind: spill_tdata 2,617, bank read data 2,156, split write data 1,340, wire repeaters 1,262
   port spill_tdata[8] at x 383.6 (over bank 7), its port buffer at (404.6, 244.9) in the east region

- The ``spill_*`` pins stood over banks 6 and 7. Their port buffers need a row, so they stood in the east region, and
  each port net ran west along the die's north margin over the SRAMs. The pins now stand over the east region.
- A 256x256 SRAM has 525 signal pins, about what the vertical tracks of its 12 um pin channel hold, and the
  channel's south half was full. M6 now keeps its capacity over the first 6 um of each SRAM's pin edge, so a pin's
  wire can step onto M5 or M7 over the SRAM's edge. The count of nets east and west over an SRAM leaves that margin
  out.
- The router ran five rounds. It now runs up to 20 and stops at the first without overflow.

The clock-gating checks on the ready ports (-258.1 ps at the release output gate in run I) come from the gate's
clock pin, which the tree builder sets ahead of the gate's 256 to 512 registers by the gate's delay and its branch.
A gate of more than 32 registers is now split into clones beside its registers (409 clones of 41 gates).

Run J tried to put the spill unit into the east region, as the plan asks. A region fence for global placement
stopped the placer at its first step (GPL-0305): it counted the bank row's blockage, and then every held cell under a
blockage, as fixed area inside the region. The unit's registers moved there after global placement, without its
unnamed gates, lost 550 ps (-749.6 ps placed). The spill unit stays where global placement puts it.

Run J2 is run I with the changes above. Run J3 adds three more, each from J2's reports:

- Placed by wire length alone, the read scheduler's late select and the logic behind it lay 200 um apart, with
  single wire stages of 190 ps on the worst path (J2 placed: -393.8 ps). Global placement is now timing-driven. It
  took 40 minutes at the top, against 5 without.
- The north ports, spread evenly over the middle 140 um, took the vertical tracks of the pin channels of banks 3 to
  5, and bank 4's read data overflowed across the SRAMs (J2: 1,252 of 3,712 over bank 4 after the tree). They now
  stand over banks 3, 4 and 5, clear of the channels and of each SRAM's pin-edge margin.
- The M6 supply pairs of the band stand 10.8 um apart from 5.2 um, for the static drop estimated on run I
  (``runs/top_ir_estimate.rst``: 4.29% on VDD at the band's south edge, 1.52% with this grid).

=====================================  ====================  ====================  ====================
Figure                                 Run I                 Run J2                Run J3
=====================================  ====================  ====================  ====================
Placed setup, SS                       -148.0 ps             -393.8 ps             -170.8 ps
Overflow, placed (diagnostic route)    2,367                 494                   3
Nets east and west over an SRAM        4,675 (old count)     191                   13
Core skew after tree and repair, SS    186.7 ps              120.7 ps              105.7 ps
Core skew after tree and repair, FF    124.7 ps              68.8 ps               58.2 ps
Setup after tree and repair, SS / FF   -210.5 / n.a. ps      -282.9 / -34.2 ps     -413.0 / -198.9 ps
Hold after tree and repair, SS / FF    -2.5 / -7.9 ps        +11.4 / +5.9 ps       +9.4 / +7.4 ps
Hold buffers                           1,894 (1.41%)         695 (0.49%)           see below
Overflow after the tree                6,279                 3,712                 see below
=====================================  ====================  ====================  ====================

In J2 the tree builder's leaves spread over 84 ps before balancing (I: 166 ps), and repair widened the skew again.
Its remaining overflow after the tree lies over the middle banks (1,252 over bank 4, 679 over bank 5) and in the band
under them (534), on repair-buffer nets, bank 4's read data and the split write data of the pair 4 and 5. J2's
setup after the tree is set by the ready ports: ``rel_tready`` to the release output gate's clones -281.7 ps, and
``spill_tready`` to the spill output gate -200.5 ps, each crossing 230 to 370 um of the band from its port. In J3 the
spill output gate leads (-413.0 ps): the ``spill_*`` pins moved to the north-east corner, and the spill output
registers still spread over 300 um of the band.

Those ready-port paths, and the read scheduler's late select, are faults of the RTL, found by run J2 (DR-24,
DR-25). Run K takes the fixed RTL with run J3's flow.

Run K is run J3's flow on the RTL with DR-24 and DR-25 (58,404 cells at synthesis). Placed, it misses setup by
161.9 ps at SS (J3: 170.8 ps), and the ready ports now lead only through their D selects (``port -> top``, 767
endpoints at -161.9 ps), no longer through a clock gate's enable. The read scheduler's own loop stays within
143.2 ps. After its trees and their repair it misses setup by 210.9 ps at SS (J3: 413.0 ps), led by 100 and more
paths from ``spill_tready`` to the spill output register's D selects (404 um of wire over a 130 um span), where the
spill pins at the north-east corner meet a spill unit spread along the band; ``rel_tready`` is no longer among the
worst hundred. Hold is +25.8 ps at SS and +7.4 ps at FF with 843 hold buffers (0.66% of the cell area), core skew
91.0 ps at SS (before repair 90.7 ps) and 60.6 ps at FF, and the SRAM clock pins come +18.6 to +78.0 ps from the top
registers' mean at SS. Its diagnostic global route at placement overflows by 4, with 16 nets east and west over an
SRAM. Its global route after the tree overflows by 21 (J3: 132), with setup -563.5 ps at SS and hold -6.3 ps at SS
and -19.6 ps at FF on the route's wires, before any repair there. The worst paths now run from bank 7's read data to
the read lane's registers at the middle (``g_bank_7.u_bank_7.u_ram/rd_out[5] -> buf_data[5]_reg/D``, 501 um of wire
over a 219 um span), then the spill unit (-332.4 ps); on the route's wires the core tree reaches 480.9 to 584.0 ps at
SS (103.1 ps of skew). Run K is on the RTL before DR-26.

The congestion map of run J3's global route after its tree is ``top_band_j3_groute_congestion.png``, drawn by
``flow/amur_rlb/global_route.tcl``.

Runs L to L3
------------

Run K's global route after its tree overflowed by 21, every one of them 6.0 to 7.2 um inside bank 4's pin edge,
and its worst path on the route's wires ran from bank 7's read data to loads that the placer had drawn to the
middle of the band (``rd_out[5]`` loads at x = 238 um, routed round the partitions along y = 0, -563.5 ps). Its
worst path after the tree was ``spill_tready`` to the spill output registers, spread along the band. Each run below
adds to the one before:

- Run L holds the spill unit's output cells (register, port inverter and D driver, 885 cells) FIRM in the east
  region's rows nearest the ``spill_*`` pins during global placement, and widens the SRAM pin-edge margin of the
  global route from 6 to 8 um.
- Run L2 also holds each 256x256 bank's read lane gates (the 4,096 AO21 and AND2 loads of ``rd_out``) in the band's
  top rows, 24 um wide and centred on the bank's pin channel.
- Run L3 is on the RTL with DR-27 (58,813 cells at synthesis). Ahead of design repair at placement, the gates in
  the cones of ``spill_tready`` and ``rel_tready`` up to three levels deep are taken deepest first: one with up to
  16 loads moves to its loads' centroid, and a wider one is cloned for each group of loads. The write-data nets that
  join the write pins of two SRAMs are split again with a buffer of their own (``wd_hold_*``), whose output net
  repair may not touch. Timing-driven global placement's repair had removed every split buffer since run J3, and
  814 to 845 shared nets were found in runs J3 to L2.

==================================  ===========  ==========  ===========  ==========
Figure (SS)                         Run K        Run L       Run L2       Run L3
==================================  ===========  ==========  ===========  ==========
Setup after global placement        -720.4 ps    -601.6 ps   -466.8 ps    -540.0 ps
Setup after placement and repair    -161.9 ps    -200.0 ps   -50.4 ps     -4.4 ps
Setup after tree and repair         -210.9 ps    not run     -133.3 ps    -19.7 ps
Core skew after tree, SS / FF       91.0 / 60.6  not run     65.2 / 44.5  65.3 / 52.3
Overflow, placed (diagnostic)       4            not run     124          147
Overflow, global route after tree   21           not run     not kept     313
Setup on the global route's wires   -563.5 ps    not run     not kept     -819.1 ps
==================================  ===========  ==========  ===========  ==========

Run L's worst placed path was ``spill_tready`` through three gates ahead of each spill output register, which
synthesis had merged with the register's hold (DR-27). Run L2's placed diagnostic global route overflows by 124,
123 of them in the bank row: 91 on write data from nets joining two SRAM write pins (the lost split buffers), the
rest on escapes 8 to 10 um past the pin edges of banks 3 to 6. After its tree and repair run L2 misses setup by
133.3 ps at SS, on ``spill_tready`` alone, with hold +25.5 ps at SS and +8.3 ps at FF and 1,752 hold buffers (1.35%
of the cell area). Its core insertion reaches 592 ps at SS, within 8 ps of the limit of 600.

The session that ran L3 first ended during its tree, and its databases were lost with the machine. Run L3 was
built again from a clean build folder at 5c0a398 (the flow of 18271c9 on the RTL with DR-27, 58,813 cells at
synthesis). The cloning took seven gates of the two ready ports' cones (one of them, in ``rel_tready``'s cone, into
103 clones of at most 16 loads) and moved 2,262 narrower ones beside their loads, and 845 write-data nets were split
again. Placed, it misses setup by 4.4 ps at SS, on the farthest write pairs (``u_plane0/cell_data[39] ->
u_bank_3.u_ram/wd_in[39]``); ``spill_tready`` is no longer among the worst hundred paths.

The tree came out as the balancing meant it to::

  clock: balance round 1, registers 483.0 to 543.7 ps, mean 516.5, 0 raised, 3 delayed (0 at their clock gate)
  clock: 4 SRAM pins hung one level up the tree
  clock: core_clk   SS  16282 sinks, insertion  483.8 to  545.6 ps, mean  516.8, skew  61.8 ps
  clock: core_clk   SS  12 SRAM pins  502.9 to  545.5 ps, -14.0 to +28.7 ps from the top registers' mean  516.8, partition registers at  527.6

After repair in both modes it misses setup by 19.7 ps at SS (FF +131.7 ps), led by ``rel_tready`` to the release
output registers of the bits farthest from its pin (-20.2 ps, 344 um of wire over a 264 um span). Hold is +24.8 ps at
SS and +8.3 ps at FF with 1,228 hold buffers (0.97% of the cell area), core skew 65.3 ps at SS and 52.3 ps at FF,
insertion 480.9 to 546.2 ps at SS, no slew or capacitance miss, and shift mode passes (+415.6 / +31.2 ps at SS). At
the SRAM pins write setup is -12.5 ps and write hold +56.2 ps at SS, and write hold +9.9 ps at FF. These are the
first figures after a tree in this floorplan that come near every target of the placed design.

The global route after the tree overflows by 313 (M4 150, M6 139, the rest on M2, M5 and M7), every unit of it on
edges of no capacity over banks 3 to 6, and mostly over banks 4 and 5. With the overflow the router detours: setup
on the route's wires is -819.1 ps at SS, led by ``u_plane3/cell_aux[7]`` to bank 7's address (613 um of wire over a
101 um span, 653.9 ps on its last wire), and the core tree reaches 517.6 to 690.2 ps at SS (172.6 ps of skew, 690.2
against the limit of 600). The placed diagnostic route already overflows by 147, with 149 nets whose guides run
east and west over an SRAM (M4 29, M6 130), 109 units of it on write data. The route's overflow lies in three
places: just past bank 4's pin-edge margin (x = 235 to 255 um, 162 units), just past bank 5's (x = 285 to 290 um,
7), and up to 8 um inside bank 4's far edge, beside bank 5's pin channel (x = 260 to 268 um, 94), where bank 5's
wires stepped west onto vertical tracks over bank 4. Across the bottom of the bank row, at y = 170 um, the guides
show 397 of bank 4's wires in its channel (M3 211, M5 149, M7 37), 75 in its margin and 50 beyond it, where the
vertical tracks are shared with 173 north-port wires; 24 north-port wires run in bank 5's channel. In the band the
global route's use is 88 to 94% from x = 220 to 300 um, against the plan's 70%
(``top_band_l3_groute_congestion.png``).

A route trial on run L3's tree with a margin of 4 um of M6 capacity along each SRAM's far edge as well (4 threads,
not a flow run) overflowed by 192 (M4 87, M6 76): the overflow inside bank 4's far edge fell from 94 to 37, all of
it 4 to 8 um inside the edge, and the overflow past bank 4's pin-edge margin fell from 162 to 137. Run L4 takes a far margin of 8 um, with the RTL of DR-28
and DR-29. The overflow past the pin-edge margins of banks 4 and 5, where the north ports share the vertical tracks
over the SRAMs, is not yet addressed; moving the ports over banks 2 to 6 would take ``rel_*`` more than 80 um from
the middle of the north edge, which the plan and the floorplan check do not allow.

Run L4
------

Run L4 is run L3's flow with a far-edge margin of 8 um of M6 capacity along each SRAM, on the RTL with DR-28 and
DR-29 (58,770 cells at synthesis), built at 595d635 on the partition of DR-29. Placed, it misses setup by 2.6 ps at
SS on the farthest write pairs. Its tree builder left the leaves later than run L3's (504.5 to 589.8 ps at SS in
the first balancing round, against 483.0 to 543.7), so after balancing and the partitions' delay stages the core
tree reaches 527.0 to 587.4 ps at SS after repair (60.4 ps of skew; FF 48.2 ps), and the SRAM clock pins 552.7 to
596.7 ps before repair, within 4 ps of the insertion limit on the placement estimate. After repair it misses setup
by 19.7 ps at SS, again on ``rel_tready`` to the release output registers farthest from its pin, with hold +23.8
ps at SS and +7.5 ps at FF, 1,612 hold buffers (1.26% of the cell area), and write setup -4.5 ps and write hold
+10.0 ps (FF) at the SRAM pins.

Its global route after the tree overflows by 302 (M6 125, M4 97, the rest on M2, M3, M5 and M7), against 313 in run
L3, so the far margin did not settle the bank row: inside bank 4's far edge the overflow fell to 21 (x = 260 to 268
um), but 173 units stay just past bank 4's pin-edge margin (x = 235 to 255 um), 38 lie over bank 2 and 22 over
bank 6, and only 158 of the 302 units are on edges of no capacity, the rest in the band below banks 3 and 4. On the
route's wires setup misses by 696.4 ps at SS, write hold at the SRAM pins by 142.8 ps at FF, and the core tree
reaches 560.8 to 827.0 ps at SS (266.2 ps of skew). The route's detours in the band's top rows, under the banks
whose pins, lane gates, write split buffers and release output registers meet there, are the cause to work next;
the margins of M6 over the SRAMs only move the overflow.
Runs M and M2
-------------

Run L4's global route after the tree left 80 nets on edges of no capacity over the bank row. Traced to their drivers
(``7_groute_congestion.rpt`` read back into the routed database), 52 carried write data and 5 bank addresses. Banks 2k
and 2k+1 share one write select, so each of its 256 nets joins both banks' write pins: the selects of banks 4 and 5
stood anywhere from 228 to 278 um, under either bank's pin edge, and bank 4's write data left from under bank 5 and
the other way round, about 45 um along the band's top rows. The same held for the addresses: bank 6's address gates
stood at 100 um, 225 um west of its pins.

Run M gave each bank its own write select in the RTL (60,913 cells at synthesis, 2,143 more), on a branch, with the
flow of run L4 and the write split buffers dropped. The bench, coverage and mutants passed on it, and the 12 bench
traces came out as before (9 agree, the same three listed misses). Placed, it missed setup by 1.1 ps at SS, but global
placement drew the final gates of each bank's select along the cell buses toward the sending partitions: their median
stood 80.9 um east of bank 0's pin edge and 53.9 um west of bank 7's, and buffers carried the nets to the pins. Its
diagnostic global route of the placement overflowed by 327 (bank row 310, band 17; 238 units on write data), with 142
nets east and west over an SRAM, against 147 units for run L3's placement. After the tree and repair it missed setup by
60.1 ps at SS (``rel_tready`` to the release output registers, 12 buffers over 260 um), with the core tree at 511.7
to 578.2 ps at SS (66.5 ps of skew) and 1,344 hold buffers (1.02%). Its global route after the tree overflowed by
1,115, with setup -1,289.5 ps on the route's wires; the run was stopped there.

Run M2 held each bank's write select and address cone (the gates whose loads all lie in it or on the SRAM's inputs,
550 or 551 a bank) in the rows right below the bank's lane gates, in the same 24 um window, while global placement
ran. Placed it missed setup by 127.3 ps (``spill_tready``, whose gates the held cones pushed away). The cones drew
every cell bus into the band's top rows: a global route of the placement with three congestion rounds overflowed by
52,177 (band 29,540, over the whole band's length), against 14,751 for run M and 5,502 for run L4 with the same three
rounds. The diagnostic route was stopped in its fourteenth round.

Neither run is kept. The shared select's nets across a pair are one cause of run L4's overflow, but a select of each
bank, placed freely or at its channel, costs more of the band's top rows than it frees, because the four cell buses
then run to eight places there instead of four in the band's middle.

Runs M3 to M5
-------------

Each of these placements was also routed globally with three congestion rounds alone (``global_route
-congestion_iterations 3`` with the route stage's layer and region settings), which takes about eight minutes, so
that placements can be set side by side before the full route of twenty rounds; run L4's placement gives 5,502 there
(5,222 in the bank row), run M's 14,751 and run M2's 52,177.

Run M3 keeps the shared write select of run L4 and holds the release output registers while global placement runs.
In run L4's placement 206 of the 578 stood more than 40 um from their pins, 93.6 to 394.1 um along the band and 20 um
below its top, so their wires ran along the band's top rows to the pins over banks 3 to 5, and ``rel_tready``, which
selects all of their D inputs, spread over 280 um. In run M3 each output port's register, the cells between it and
its pin, and the cell that drives its D input (1,737 cells) stand in the band's top rows within 0.5 um of the span of
pins that the port belongs to, at half density, and are movable again afterwards. Its three-round route overflowed
by 4,187 (3,739 in the bank row), 2,889 of it at 240 to 260 um, over bank 4: the nets that carry bank 5's write data
from the split buffer at bank 4's pin edge, 45 um along the band's top rows to bank 5's pins, and the write data
nets of bank 4 that the placer's own buffers had split off, driven from under bank 5. Placed, it missed setup by
123.5 ps at SS (TNS -15.9 ns), on plane 3's cell addresses to the addresses of banks 4 to 7, whose gates stood up to
200 um from the banks (700 to 800 um of wire over spans of 100 to 240 um).

Run M5 is run M3 with a held buffer at every SRAM write data pin (2,048), each at the mouth of its own pin channel,
so that the select's net ends at two buffers in the band and every write data wire climbs its own channel. Its
three-round route overflowed by 2,557 (2,064 in the bank row): 1,342 at 240 to 260 um, now on the read lane links
from bank 5's lane gates to bank 4's, on bank 5's addresses (driven from 194 to 211 um) and on the release output
registers' own nets, which run between the two banks' lane gates in the same top rows; and 539 at 300 to 320 um on
the release outputs over bank 5. Placed, it misses setup by 123.5 ps at SS as run M3, on the same address paths.

After its tree and repair, run M3 misses setup by 184.2 ps at SS (TNS -10.3 ns), on the same address paths from plane
3 to banks 6 and 7 (784.5 um of wire over a 100.9 um span), with hold +22.9 ps at SS and +8.2 ps at FF, 1,205 hold
buffers (0.92% of the cell area) and a core tree of 492.7 to 572.7 ps at SS (80.1 ps of skew; FF 293.8 to 347.0 ps,
53.2 ps). The release hold moved the address gates, which no hold keeps near their banks, and run L4's
``rel_tready`` paths are no longer the worst.

Run M3's global route after the tree, with the full twenty rounds, overflowed by 5,911 (largest 22 horizontal and
24 vertical on one edge), against 302 for run L4, with setup -1,138.2 ps at SS and hold -187.2 ps on the route's
wires. The three-round route of the placement had ranked run M3 ahead of run L4 (4,187 against 5,502), so that
figure does not predict the full route after the tree, and run M5, whose route after the tree was still running when
this record was written, is judged only by it. Neither flow change is kept: the flow stays that of run L4. Run M5's
remaining overflow points at the next causes: the read lane links from bank 5's lane gates to bank 4's, which share
the band's top rows with the held release registers; the address gates, which no hold keeps near their banks; and
the strings of fan-out-1 rebuffer cells that repair leaves on ``rel_tready`` (four in a row, about 60 ps, in run M).


Runs N1 and N2
--------------

Run N1 is run L4 with a held buffer at every SRAM write data pin (2,048, each at the mouth of its own pin channel),
restarted from run L4's global placement. Placed it misses setup by 3.0 ps at SS. Its diagnostic global route of the
placement overflows by 46, all of it one unit at a time on edges just past the SRAMs' 8 um pin-edge margins (47
nets east and west over an SRAM, M6 46 and M4 1), against 147 for run L3's placement. After the tree and repair
it stands where run L4 stood (setup -19.7 ps at SS on ``rel_tready``, hold +23.8 ps at SS and +7.5 ps at FF, 1,613
hold buffers, core tree 527.0 to 587.4 ps at SS, 60.4 ps of skew). Its global route after the tree overflows by
360 (M6 166, M4 119), with setup -1,216.7 ps at SS on the route's wires::

  groute: OVERFLOW 360 after the first route (largest 6 horizontal, 6 vertical)
  clock: core_clk   SS  16284 sinks, insertion  587.5 to  886.3 ps, mean  721.6, skew 298.9 ps

The diagnostic route leaves out the clock nets, which the route after the tree carries, so the two figures do not
compare. Averaged over the band's height, the route after the tree uses 30 to 40% of the tracks at the band's ends and
91 to 95% from 220 to 280 um, the same profile as run L4's. Every overflow lies there: 110 units on the band's own
edges and the rest on detours over banks 4 and 5. Counted from the pins of the placed nets after the tree, the
band's vertical cuts carry 2,976 nets at 160 um, 3,334 at the middle and 3,822 at 240 um, against the plan's 2,600.

The last gate of each pair's write select stood far from the pair: for banks 0 and 1, whose pins stand at 12 and
57 um, at a median of 180 um and up to 289 um, and for banks 6 and 7 at 285 um. The select merged the four planes'
cells in one tree, and global placement put each bit's tree where the planes' cells meet. DR-30 merges each
pair's write data, and each bank's row address, from both ends of the partition row toward the partition that the
pair stands over, with every link a kept net, as the read lanes are. Run N2 is built from synthesis on that RTL
(61,157 cells, 2,387 more than run L4) with run N1's flow. The 12 bench runs with ``+trace`` log the same lines as on
the RTL before (apart from the simulator's run-time lines), and the sign-off's ``bench``, ``coverage`` and
``mutants`` checks and every unit bench pass.

=====================================  ===============  ===============  ===============
Figure (SS unless named)               Run L4           Run N1           Run N2
=====================================  ===============  ===============  ===============
Setup placed                           -2.6 ps          -3.0 ps          -26.6 ps
Setup after tree and repair            -19.7 ps         -19.7 ps         -54.9 ps
Hold after tree, SS / FF               +23.8 / +7.5     +23.8 / +7.5     +25.0 / +7.5
Hold buffers after tree                1,612 (1.26%)    1,613 (1.25%)    1,228 (0.94%)
Core tree after repair, SS             527.0 to 587.4   527.0 to 587.4   488.4 to 551.1
Core skew after repair, SS / FF        60.4 / 48.2      60.4 / 48.2      62.7 / 58.9
SRAM write setup / FF write hold       -4.5 / +10.0     -4.4 / +10.0     +8.6 / +10.9
Overflow, placed (diagnostic)          not run          46               not run
Overflow, global route after tree      302              360              269
Setup on the route's wires             -696.4 ps        -1,216.7 ps      -671.4 ps
Core tree on the route's wires         560.8 to 827.0   587.5 to 886.3   528.3 to 811.3
=====================================  ===============  ===============  ===============

In run N2 the last gates of banks 0 and 1 stand at a median of 79 um, but those of the other three pairs still stand
with each bit's merged select near plane 2's pins (medians 262, 271 and 291 um), where the spill unit's registered
copy of each plane's cells also leaves for the east end. The cut at 240 um still carries 3,822 nets (lanes 614, the
rest mostly buffered long nets of 30 to 120 um), the band from 220 to 280 um still runs at 90 to 95%, and the route
overflows by 269 (M4 118, M6 103, M2 42): 128 units on the band's own edges from 220 to 280 um, 102 over bank 4,
mostly on the read lane links from bank 5's gates to bank 4's, and the rest over banks 2, 5 and 6
(``top_band_n2_groute_congestion.png``). Setup after the
tree misses by 54.9 ps at SS on one ``rel_tready`` path (eight buffers, 368.6 um of wire over a 148.4 um span; TNS
-63.0 ps).

The plan's count of the worst cut left out the spill unit's copy of every plane's cells (``src_data``, four times
256 bits from the partitions to the spill unit at the east end) and the release output logic, which spreads over
120 to 350 um of the band. With them the cut at 240 um carries about ten nets for each of the 256 data bits (four
for the pairs' write data, two read lanes, the late-packet read data, the planes' cells to the spill unit and the
release data), 3,822 in all with the repair buffers, which needs a band of about 134 um at the plan's 28.6 nets per um (70% of
the tracks); the die-area goal of 110,000 um2 allows 94 um. Run N2's flow and RTL are kept, as the lowest overflow and the best setup
on the route's wires so far; the band's height is the open cause.

Run N3
------

Run N3 is run N2 with a global placement density of 0.40 in place of 0.50, to spread the release, spill and
crossbar logic out of the band's middle, where 770 of the nets across the cut at 240 um were shorter than 30 um.
It was not kept. Placed it misses setup by 6.2 ps at SS, and after the tree and repair by 56.4 ps (TNS -158.6 ps),
with hold +5.6 ps at FF, a core tree of 513.4 to 575.4 ps at SS (61.9 ps of skew; FF 38.8 ps) and 1,270 hold buffers. The cut at 240 um
still carries 3,768 nets (658 shorter than 30 um), and the spread-out placement asks 4% more of the route: the
global route after the tree uses 36.3% of the tracks (run N2 34.9%) and overflows by 560. On the route's wires
setup misses by 476.1 ps and the core tree spans 558.4 to 703.0 ps at SS, both less than in run N2, but the
overflow decides. A lower density does not lower the count of nets across the middle, which is the cause.
