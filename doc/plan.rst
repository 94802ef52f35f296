Amur-RLB implementation plan
============================

Amur-RLB is the receive landing buffer of one 400 Gb/s host port. The packets of a message arrive sprayed over four
100 Gb/s network planes, each plane in order but with its own latency. The block checks every packet, lands it in a
shared 64 KB cell buffer and releases the packets to host DMA in sequence order. Packets that arrive after their turn,
or that find no room, leave on the spill port for host memory. There is one block per host port, two per NIC.

The block is built in ASAP7 at two levels. ``rlb_plane`` is the plane partition, hardened once and placed four times.
``amur_rlb`` is the top, with eight 256x256 bank SRAMs and four 256x34 descriptor SRAMs. What you see at the ports and
registers is specified in the interface document; this plan gives the structure, clocking, floorplan, budgets and test
approach, and derives the main sizes and margins.

Clocks and modes
----------------

================================  =========  ==========  ====================  ===================================
Clock                             Period     Shift       Uncertainty (setup)   Source
================================  =========  ==========  ====================  ===================================
``core_clk``                      853 ps     10 ns       26 ps                 NIC PLL, 1.5 times the plane rate
``plane0_clk`` to ``plane3_clk``  1280 ps    10 ns       38 ps                 Forwarded by each plane's MAC
================================  =========  ==========  ====================  ===================================

Hold uncertainty is 8 ps on every clock. The plane clocks are asynchronous to the core and to each other, so every
transfer between them goes through a synchronizer or the plane's asynchronous FIFO. The two modes are ``func`` and
``shift``. In ``shift`` the tester drives ``scan_en`` high and runs every clock at 100 MHz.

Timing is signed off for setup at SS (0.63 V, 100 C) and for hold at SS, TT and FF, in both modes, with 5% on-chip
variation on cells and nets and 10% on the SRAMs, which have only a typical view.

Rates
-----

One plane delivers 128 bits per plane cycle, so a 256-bit cell takes two plane cycles, which is 2.56 ns or 3.0 core
cycles. Four planes at line rate therefore write 4/3 = 1.33 cells per core cycle, and the release must read as many.
With eight single-port banks the bank load is 2 x 1.33 / 8 = 33% (44% with six banks).

The release port moves 512 bits per core cycle, which is 600 Gb/s. A packet of L bytes takes ceil(L/64) beats, so the
port carries 400 Gb/s for every packet of 128 bytes or more. A 65-byte packet takes two beats for 65 bytes, which is
305 Gb/s. The sustained workload therefore uses packets of 128 to 4096 bytes.

The spill port moves one cell per core cycle (300 Gb/s). It serves five sources, the four planes and the buffer's late
packets, so spill is best effort: a packet that finds no room at its first cell is dropped whole and counted.

Bank rotation and reads
~~~~~~~~~~~~~~~~~~~~~~~

Writes never collide because each plane owns one bank per cycle: plane p owns bank (t + o_p) mod N in core cycle t,
with o_p = floor(p N / 4). For N = 8 the offsets are 0, 2, 4 and 6, so the four owned banks of a cycle share one
parity. A read of two consecutive banks would always meet an owned bank, so the read scheduler instead reads any two of
the next four cells in release order whose banks are not written in that cycle. It knows which owned banks are
really written from ``cell_plan``, which each partition sends two cycles ahead. A 4-cell reorder buffer puts the cells
back in order. A cycle model of this rule gives 1.99 cells per cycle at N = 8 and 1.94 at N = 6, against the 1.33
needed.

Buffer and reservations
-----------------------

The buffer holds 256 rows of N cells (2,048 cells, 64 KB at N = 8). It is managed in 64 pages of four rows across all
banks. A plane owns a chain of pages and writes its cells to consecutive addresses, so they are striped over the banks
and every bank sees one plane's writes in turn.

An early plane's packets must wait in the buffer for the late planes, so its reservation grows with its lead. A lead
of 1 us is 1,172 core cycles, in which one plane delivers 12.5 KB, which is 391 cells or 12.2 pages. A plane also
needs room for one whole packet in flight (4096 bytes, 128 cells, up to 5 pages across page boundaries) and its spare.

The latest plane needs ten pages for itself with packets of up to 4096 bytes back to back. When a packet's first
cell is admitted, the previous packet (up to five pages, the last one partly filled) has not been released yet, the
spare is held, and the new packet will enter up to four more pages, each time taking the spare and asking for
another. An early plane holds its lead's worth of data, one page per 96 core cycles of lead. Its packets also wait
while the latest plane's packet in progress arrives, because a packet is released only after its last cell, and in
that time the early plane takes in up to four pages more. It also holds its partly freed head page, the packet being
admitted (up to four pages, counted at its first cell) and the spare, and the release then works off the backlog at
two cells a cycle. An early plane therefore needs its lead plus about eleven pages, which the release-rate sweep
confirms (``runs/release_arrangements.rst``). The estimator gives each plane R(p) = 10 + floor(24 w(p) / W) pages,
with w(p) its lead in cycles plus 128 and W the sum of the w(p), so the remaining 24 pages follow the leads and a few
cycles of marker jitter move little. The table shows the result for leads spread evenly over 1 us.

=====  ===========  ====  =========================  ======
Plane  Lead (cyc)   R     Needed                     Margin
=====  ===========  ====  =========================  ======
0      1,172        20    12.2 + 11 = 23.2           -3.2
1      781          17    8.1 + 11 = 19.1            -2.1
2      391          14    4.1 + 11 = 15.1            -1.1
3      0            11    10                         1
=====  ===========  ====  =========================  ======

Together the planes need about 43 pages plus one page per 96 core cycles of their summed leads, so the 64 pages hold
the leads only while they sum to at most about 2,000 core cycles. The sweep puts the edge at about 1,920 cycles
(1.64 us), for example one plane 1 us early and the others level, or two planes early by 1 us and 0.64 us. Leads
spread evenly over 1 us sum to 2,344 cycles and need about 67 pages, and three planes 1 us early need about 80. No
split of the buffer holds those, so beyond about 1,920 cycles an early plane's long packet can find its reservation
full and leave on the spill port (DR-21).

With equal leads every plane gets 16 pages. The bookings of all planes, spares included, never exceed 64 pages, so
every page request is granted. A cut keeps the old booking counted until the plane's own report of the pages that it
holds and may still request falls within the new one.

Plane partition ``rlb_plane``
-----------------------------

==================  =========  ==================================================================================
Unit                Clock      Function
==================  =========  ==================================================================================
``rlb_rx_input``    plane      Input register of the 147 plane signals at the south pins, packet boundary tracking
``rlb_crc32``       plane      CRC-32 of 128 bits per cycle with tkeep on the last beat, in two pipeline stages
``rlb_parse``       plane      Header fields, length and tkeep checks, packet type
``rlb_cdc_fifo``    both       8-entry asynchronous FIFO of beats with status, Gray pointers, 2-flop synchronizers
``rlb_cell_pack``   core       Two beats per cell, a packet starting at a new cell
``rlb_admit``       core       Window, reservation and descriptor checks, cell addresses, page requests
``rlb_cell_queue``  core       5-cell queue in front of the output register, waiting for the bank slot and for
                               admission to release held cells
==================  =========  ==================================================================================

The core side reads one beat per core cycle whenever the FIFO holds one. Beats arrive at 2/3 of a beat per core cycle,
so the FIFO stays nearly empty. A cell that is not held waits at most N - 1 = 7 cycles for its bank slot, in which
at most three cells arrive. A packet's held first cell (below) can see its slot pass before its release and then
wait a whole rotation after it, while the packet's next four cells arrive at line rate; the queue's five places take
them all, so that in normal operation the queue stops neither the FIFO nor a packet's last cell in admission (bench
test ``reset_tail``).

An admitted packet that turns out bad is rewound: its write position returns to its first cell, so the next packet's
first cell goes to the same bank. Had the bad packet's first cell taken that bank's slot, the next one would come a
whole rotation (N cycles) later. A bad packet of two or three cells arrives in 3 to 6 beats, 4.5 to 9 core cycles,
and a burst of them would then fill the FIFO, which has no backpressure to the MAC. Admission therefore lets a
packet's first and second cells move on only when the packer already holds the packet's next cell, and sends them to
the cell queue held while the packet may still end bad by its third cell. The queue commits no held cell. Admission
releases the held cells when the packet is known to end good or to have four cells or more, which take at least
7 beats (10.5 core cycles, more than a rotation at N = 8), and cancels them when it rewinds the packet. A packet that
ends bad within three cells therefore takes no bank slot, and the look at the next cell adds about two core cycles
before the first cell's decision.

Top ``amur_rlb``
----------------

==================== ===========================================================================================
Unit                 Function
==================== ===========================================================================================
``rlb_crossbar``     Per bank, the write of the plane that owns the bank's slot, or the read address
``rlb_bank_ram``     Wrapper of one ``fakeram7_256x256`` bank (8 instances)
``rlb_page_alloc``   Free page list, each plane's page chain, grants, frees and bookings
``rlb_desc_queue``   Wrapper of ``fakeram7_256x34`` with a 2-entry prefetch, a bypass for an empty queue, its own
                     copy of E and E + 1, and the comparison of its next head with them (4)
``rlb_release_head`` Compare, select and advance in one cycle, the skip rules, the drain, the release order queue
``rlb_read_sched``   Two reads per cycle out of the next four cells in release order, and the late reader
``rlb_release_out``  4-cell reorder buffer, beat assembly, 4-beat output queue, ``rel_*`` output register
``rlb_spill``        Per-source 2-cell queues, room reports, round-robin by cell, ``spill_*`` output register
``rlb_skew_est``     Marker time stamps, plane offsets, reservation targets with a sequential divider
``rlb_config``       Configuration packets from plane 0, registers and counters, responses
==================== ===========================================================================================

Pipeline from partition to release
----------------------------------

The requirements bound the trip from a packet's last cell in the partition output register to its first cell at the
release port at 11 core cycles without conflict. The plan spends nine and keeps two for long wires found at
placement.

=====  ===========================================================================
Cycle  Stage
=====  ===========================================================================
0      Last cell in the ``cell_*`` output register, descriptor in the ``desc_*`` register
1      Last cell written to its bank; descriptor in the top's input register
2      Descriptor in the plane's prefetch (bypass of an empty queue)
3      Head selects it and advances E; release order register
4      Read scheduler drives the first two cell reads to the bank pins
5      Bank data through each bank's lane gate and the lane chain into the lane register in the middle of the row
6      Lane register into the reorder buffer
7      Beat assembly into the output queue
8      ``rel_*`` output register drives the port
=====  ===========================================================================

The head-advance loop (compare, select, advance) closes in one cycle because each descriptor queue compares its next
head with E and E + 1 a cycle ahead and registers the result, and the head selects one-hot among the four registered
results. After E is loaded by a jump, by the first ahead report or by a write of EXPECT, the rules wait three cycles
while the queues' copies take the new E and the queues compare their heads with it.

Crossbar clock window
~~~~~~~~~~~~~~~~~~~~~

The crossbar is one register stage, from the partition output register through the bank's write select to the SRAM
pins. In the floorplan below the farthest pair (plane 3 to bank 0, and plane 0 to bank 7) runs about 400 um along the
logic band and then up its pin channel to the SRAM's write pins, and at SS it has little or no setup slack at zero
skew. The bank clocks are therefore balanced with the level's registers, or set late within the level's 80 ps where
the placed window shows that the far pairs need it, and never ahead of them. The nearest pairs then take the SRAM's
hold at FF (55 ps) from HB delay cells on the write data, inside the top's hold-buffer share. The bank read path
(about 220 ps clock to output, the wire down the pin channel and the lane chain) has some 200 ps of slack and pays for
a late bank clock. The flow reports the SRAM pins' arrival against the level's registers, and their setup and hold
slack at SS and FF, after the tree, after repair and at the final report.

Floorplan
---------

A channel is a routing gap between two hard objects of one row (two partitions, or two SRAMs of the bank row), or
between a hard object and the die's edge. A channel holds no standard cell and is at most 12 um wide. A placement
region that holds a level's own cells, such as the top's logic band, is not a channel.

``rlb_plane`` is 3:2 wide, with a core of 98.874 by 65.880 um and routing on M1 to M6. The core was sized so that
the routed cells fill 58% of it, and it is kept as the RTL changes, since the top is drawn around it; the floorplan
stops if the placed estimate would fill more than 62% of it. Data flows from south to north. The plane pins and
``plane_clk`` are on the south edge in bit order, and the core-side buses with ``core_clk`` on the north edge. The
plane domain fills the southern half, the FIFO lies across the middle, and the core logic and output registers lie
along the north edge.

``amur_rlb`` is built in three bands from south to north, with routing on M1 to M7, and no net runs east and west
over an SRAM:

===============  ==========  =================================================================================
Band             Height      Contents
===============  ==========  =================================================================================
Partitions       68.04 um    ``u_plane0`` to ``u_plane3`` from west to east, all R0, 12 um apart
Logic band       140.1 um    Every cell of the top. Along its south side, next to the partitions' north pins,
                             each plane's page, descriptor and head registers, and each plane's terms of the
                             bank pairs' write selects. The selects' links run east and west along the band
                             toward each pair. Along its north side, the read lane gates under each pin
                             channel and the two lanes toward the middle, then the read scheduler, the release
                             assembly and the ``rel_*`` output registers at the middle, and the spill unit at the
                             east end.
Bank row         84 um       Banks 0 to 3, two columns of two stacked descriptor SRAMs, banks 4 to 7, all MX, each
                             behind its own 12 um pin channel on its west edge, against the die's north edge, and
                             a placement region of 38.9 um at its east end. The lower SRAM of each column stands
                             0.192 um (four M4 tracks) below the upper one.
===============  ==========  =================================================================================

The plane ports sit on the die's south edge abutting each partition's pins. ``rel_*``, ``core_clk``, ``core_rst_n``
and the scan ports sit at the middle of the north edge, over banks 3, 4 and 5, clear of the pin channels and of each
SRAM's pin-edge margin, whose vertical tracks belong to the SRAM's own wires. ``spill_*`` sit over the east region at
the north-east corner, so that their port buffers stand beside them in the region's rows. Only north-south
wires cross the bank row, on M5 and M7 over the SRAMs or in the pin channels: ``rel_*`` and ``spill_*`` to their
pins, and ``core_clk``, ``core_rst_n`` and the scan ports into the band. Each pin channel carries only its own SRAM's
wires. Every pin of ``fakeram7_256x256`` lies on its west edge in MX, with the clock, address, enables and write data
in the south half (up to 44.3 um above the row's edge) and the read data in the north half, so the write pins, whose
path from the farthest plane has the least slack, are the nearer to the band.

The ten hard objects of the bank row take 283.86 um of the core's 440.15 um. Ten pin channels take 120 um, and the
other 38.9 um are a placement region at the east end (FP-1). The channels and the gaps between the partitions have no
rows, so no cell, tap or end cap can stand in them. A hard placement blockage keeps global placement off the SRAMs and
the channels, and global routing gives M6 no capacity over an SRAM, so every east-west wire runs in the band. The
exception is a margin of 6 um along each SRAM's pin edge, where M6 keeps its capacity so that a pin's wire can step
onto M5 or M7 over the SRAM's edge and run south there: a 256x256 SRAM has 525 signal pins, about what the vertical
tracks of a 12 um channel hold. Global placement is also kept out of the east region while it runs: as the only rows
as high as the SRAMs' read pins, it drew the lane gates of banks 4 to 7 away from their channels, and their read data
then ran east over the SRAMs. The spill unit therefore stands at the band's east end, and the legalizer and repair may
use the region. The spill output registers, with the inverter to each pin and the gate in front of each D input, are
the exception: they are held in the region's rows nearest the ``spill_*`` pins while global placement runs, so that
``spill_tready``, which selects all of their D inputs in one cycle, stays short. Before repair, each gate in
``spill_tready``'s cone with more than 16 loads is cloned beside each group of 16, and each narrower one moves beside
its loads. The gates that take each bank's read data are held in the band's top rows under the mouth of its pin
channel, 24 um wide, while global placement runs. A cell that global placement leaves over an SRAM is moved to the
mouth of that SRAM's pin channel. Banks 2k and 2k+1 share one write select, and pair k stands over partition k. The
select merges the planes' cells from both ends of the partition row toward that partition, each plane's term where
its cells leave the partition, and each link is a net of its own (DR-30), so that each pair's data crosses every cut
of the band once. The bank's row address is merged the same way. Every SRAM write data pin gets a buffer of its own
below its pin channel after global placement, so that each select net ends at two buffers in the band and every
write data wire climbs its own channel, and the net from each buffer to its pin is held through every later repair.
After global placement each bank's 256 write buffers and 512 lane gates are spread over the band's top rows across
the bank's pitch (its channel and its SRAM, 45.25 um) centred on the channel, the buffers first, each cell with 4
free sites on either side, which every later legalization keeps. Set at one point and in the 24 um window, they had
left about 770 cells in 24 by 8 um under each mouth, where each SRAM's 525 signal wires leave the channel, and run
D2's detailed route left 17,064 of its 23,737 violations there (``runs/top_band_height.rst``). A strip of 3 um at the band's north edge, under the whole bank
row, has no rows, so that the wires of every pin channel turn along the band on tracks free of cells' pins.

The band's height follows from the nets across its worst vertical cut. East of the middle it carries the four cell
buses (1,080 nets), the two read lanes (512), the late-packet read data on its way to the spill unit (256), the
descriptor, page, head, reservation and marker nets of planes 2 and 3 (about 310), and the repair buffers' share of
the first build, about 2,600 nets in all. Against them stand the horizontal tracks of M4 (20.8 per um), M6 (15.6 per
um, less the power pairs) and a third of M2, used to at most 70%, about 28.6 nets per um, which needs 91 um. The top's
cells (11,100 um2 at the placed estimate) fill 25% of the band and the east region. The band was first set at 93 um,
which gives a die of 442.31 by 247.32 um (109,392 um2) against the goal of 110,000 um2, which allows a band of about
94 um (FP-4). A band of 90.4 um left the
band's middle at 80 to 100% of its tracks at the first global routes (``runs/top_band_floorplan.rst``).

The count above is short. After the tree, runs N1 and N2 carry 3,822 nets across the band at 240 um, against 2,976
at 160 um and 3,175 to 3,334 at the middle (``runs/top_band_floorplan.rst``). The count left out the spill unit's
registered copy of every plane's cells, four times 256 bits from the partitions to the spill unit at the east end,
and the release output logic, which spreads over 120 to 350 um of the band. At 28.6 nets per um the measured count
needs a band of about 134 um, and the die-area goal allows about 94 um, so at 93 um the band's middle runs at 90 to
95% of its tracks and the global route after the tree overflows (269 units in run N2). A band of 140 um, with a
die of 130,172 um2, overflows by 8 at the top's layer adjustments and by 1,661 at the partition's, most of it at the
mouths of the pin channels (``runs/top_band_height.rst``). The spill unit's copies of the planes' cells do not add
to the middle's count: held at the band's east end, they left the cut at 240 um unchanged. With the mouths' cells spread (above), the
two-pass detailed route leaves 21,493 violations at 93 um, most in the band's middle, and 12,485 at 140 um,
where all 24 passes leave 2 (``runs/top_channel_mouths.rst``).

At 93 um no run reached a global route without overflow after the tree (269 at best in run N2, 278 in run E3 with
the mouths' cells spread), and the detailed route stalled: run R1's two passes left 27,484 violations, run E3's three
left 20,693, most in the band's middle. The band is therefore set at 140 um, the height that the measured count needs
at 70% of its tracks with some margin, and the core is rounded up to whole rows: a band of 140.1 um (139.9 um under the lower descriptor SRAMs) and a die of
442.31 by 294.30 um (130,172 um2), 18.3% over the die-area goal. That goal is missed and stays a listed miss of the
sign-off; the other way to meet it, fewer nets across the band's middle, would change the block's buses and is not
planned. At 140 um global placement weighs congestion at the partition's layer adjustments (M2 0.5, M3 0.3, M4 to M6
0.2, M7 0.15), at which it placed at -190.4 ps (run E5), where the global route's own adjustments placed at -992.6 ps
(run E4); the cause of that difference has not been found. The two descriptor SRAMs of each column, stacked abutting,
left the lower one's topmost read pin wire too close to the upper one's M4 obstruction, which was the only fault left
by run E5's full detailed route; the lower SRAM now stands four M4 tracks lower, in the band's free strip.

Clock trees
-----------

The core clock enters at the middle of the north edge, crosses the bank row once, and is distributed in the band.
Partition registers, top registers and SRAM clock pins must meet within 80 ps inside a level and 100 ps across
levels, with at most 600 ps of insertion. A clock gate that drives more than 32 registers is split before the tree
is built into clones of the same gate, each beside its group of registers and sharing the gate's enable and test
enable, because the tree builder sets a gate ahead of its registers by its own delay and its branch's depth.

The SRAM clock pins are taken off the tree while it is built, because the tree builder would put them on one macro
tree with the partitions. The register leaves are then balanced in rounds. A leaf that comes early gets buffers of
known delay in series (20 ps each at SS) up to a window of 60 ps below the first round's latest register, and
never past that register. A late branch moves up one level of the tree, and a round whose raised branches widen the
spread is taken back. Each SRAM pin is then hung on a twin of its nearest leaf buffer: a buffer of the same master
on the same input net, standing beside the leaf and driving only the SRAM pin, so the pin is clocked with that
leaf's registers, later only by its own wire. A pin that still comes after every register takes its twin's input
one level up the tree, and early register leaves are then delayed into a window of 70 ps below the latest SRAM pin
(FP-2, FP-3). Last, each partition whose registers (its pin's arrival plus the insertion of its timing view) come
before the top registers' mean gets stages of the same known delay in front of its ``core_clk`` pin. The delay
stages add to the insertion, which came within 8 ps of the limit of 600 ps at SS in run L2.

Each plane clock goes straight from its south port into its partition, with at most 350 ps of insertion and 80 ps of skew.

Power
-----

The partition's grid runs on M1 to M6 with its pins on M6. The top adds M5 straps over each SRAM, joined to its M4
supply pins, M6 pairs over each SRAM every 5.4 um, and M7 straps across the die, joined to the SRAMs' M6 pairs and to
the partitions' M6 straps. In the band, rails on M1 and M2 are joined by M5 straps and M6 pairs every 10.8 um to the
M7 straps. With the pairs 21.6 um apart, the pair over the band's south edge fell on the partitions and was left out,
and the band's lowest 20 um, fed through the thin M5 straps alone, was estimated at 4.29% of drop
(``runs/top_ir_estimate.rst``). The M6 pairs over the SRAMs take tracks that no signal uses in this floorplan. With pairs
every 21 um a descriptor SRAM, which draws its power on 8.9 um of width, dropped 3.4% behind the few M6 to M7 cuts.
Its own M6 pairs cross only one M7 strap of each net, so the four descriptor SRAMs' pairs are continued as bridges
across both columns and the pin channels beside them, from bank 3 to bank 4, and two more M7 straps of each net stand
between the grid's own over that span (``runs/queue_supply.rst``).
The static drop limit of 3% is shared as 1% in the partition and 2% at the top, because the drops add. The SRAMs are
taken at 6 mW each (256x256) and 1.5 mW each (256x34), 54 mW in all. The top is fed at the points where the chip's
grid would reach its M7 straps, not over their whole length.

Test
----

Every register but those in reset synchronizers is a scan flop (SDFH, which has only QN, so chains invert). Clock
gates are ICG cells behind a wrapper, with their test enable on ``scan_en``. No chain crosses a clock tree, so no
lockup latch is needed, and no chain ends on a synchronizer's first stage.

=========  ===================================================
Chains     Contents
=========  ===================================================
0 to 3     Plane-domain registers of ``u_plane0`` to ``u_plane3``
4 to 7     Core-domain registers of ``u_plane0`` to ``u_plane3``
8 to 11    Top registers, in clock-arrival order
=========  ===================================================

Sizes
-----

=============  ==================================  ===========  ======================================
Level          Cells at synthesis                  Planned      SRAMs
=============  ==================================  ===========  ======================================
``rlb_plane``  19,993, placed four times           20,000       none
``amur_rlb``   55,702                              56,000       8 x fakeram7_256x256, 4 x fakeram7_256x34
Total          135,674                             136,000
=============  ==================================  ===========  ======================================

The partition is on the requirements' estimate. The top's own count exceeds the requirements' estimate of 19,000.
Its reorder buffer, spill queues, cell registers and output registers hold about 11,000 of its flip-flops, and the
crossbar's write selects and the two read lane chains about 6,000 cells. At the first synthesis N = 6 gave no smaller
top (the bank pairs' shared write select needs eight banks), so N stays 8 and the top's planned size is its count,
about 56,000 cells. The sign-off's size check allows 1.5 times the planned count of each level. The counts come from
the synthesis record in the runs folder.

Verification
------------

The interface document and a Python reference model come first. The release head's ordering rules, and the pipeline
that reads E late, are model-checked in Murphi (``make model``). The self-checking top-level testbench is written from
the interface document alone. Its workload run drives all four planes at line rate, with plane latencies offset by up
to 1 us and packets of 128 to 4096 bytes, and prints ``FIGURE release_gbps``, which must reach 396. The run draws its
latencies from its seed, and ``+latencies`` sets them. ``make release-sweep`` runs the workload over 152 arrangements
within 1 us at two seeds, outside CI, and fails while any of them is below the goal. Other runs cover resets alone and
together, errors, spill, reservations, the stuck-E cases, markers and configuration. The partition is tested where it
stands in the top (``dut.u_plane0``). Its admission unit is also tested alone, with the cell packer and the cell
queue, by a unit bench (``tests/unit/rlb_admit_tb.sv``) that ``make test`` runs from eight seeds. That bench checks
every decision against the inputs it saw, and checks that each data packet with a good header takes exactly one
decision event and every other packet none.

RTL freeze
----------

The RTL is frozen at its state of commit 158967f (the fix of DR-20). At that RTL the partition passes the full
sign-off, and the top's testbench reaches 99.6% of lines and 99.1% of branches with no exclusion. From here the RTL
changes only to fix a fault that a run has shown, and the change names that run in its commit and in the design
review. The die outlines are goals of the sign-off (``die_area_um2``).

=============  ===================  ==========  ==========  ============================================
Level          Die (um)             Area (um2)  Goal (um2)  Basis
=============  ===================  ==========  ==========  ============================================
``rlb_plane``  101.034 x 68.04      6,874       6,875       3:2 core sized for 58% after routing, then kept
``amur_rlb``   442.31 x 294.30      130,172     110,000     Bank row against the north edge, 140 um band (missed)
=============  ===================  ==========  ==========  ============================================
