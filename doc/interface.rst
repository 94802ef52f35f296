Amur-RLB interface
==================

Amur-RLB lands the packets of one 400 Gb/s host port, which arrive sprayed over four 100 Gb/s network planes, and
releases them to host DMA in sequence order. This document gives what you see at the ports and registers of both levels:
the top ``amur_rlb`` and the plane partition ``rlb_plane``, which the top holds four times (``u_plane0`` to
``u_plane3``). It is the reference for verification. The floorplan, clocking and budgets are in the plan.

Sizes and terms
---------------

====================  ==========================================================================================
Term                  Meaning
====================  ==========================================================================================
beat                  One 128-bit transfer on a plane input (16 bytes)
cell                  256 bits (32 bytes), the unit of buffer storage and of the spill port
bank                  One single-port 256x256 SRAM. The bank count N is 8 (parameter ``N_BANKS``; 6 and 7 are legal)
cell address          {row[7:0], bank[2:0]}; consecutive addresses of a plane step the bank first, then the row
page                  Four rows across all banks (4 x N cells, 32 for N = 8); the buffer holds 64 pages
E                     The expected PSN, the next sequence number the release head waits for
window                [E, E + 512), modulo 2^24
====================  ==========================================================================================

Byte order is little-endian throughout: byte i of a bus is bits [8i+7:8i], and ``tkeep[i]`` qualifies byte i. Packet
byte 0 is byte 0 of the first beat.

Clocks, modes and resets
------------------------

================================  ===========  ============  ================================================
Clock                             func period  shift period  Domain
================================  ===========  ============  ================================================
``core_clk``                      853 ps       10 ns         Everything but the plane input side
``plane0_clk`` to ``plane3_clk``  1280 ps      10 ns         Plane p input side (``plane_clk`` in the partition)
================================  ===========  ============  ================================================

The plane clocks are asynchronous to the core clock and to each other. In mode ``shift``, ``scan_en`` is 1, every
clock runs at 100 MHz and the scan chains shift. In mode ``func``, ``scan_en`` is 0. A plane clock may stop once its
reset has ended, with the plane disabled in CTRL. It must run through every reset that reaches it, the core reset
included.

Each domain has an active-low reset, asserted asynchronously and released synchronously to its own clock inside the
design: ``core_rst_n`` and ``plane0_rst_n`` to ``plane3_rst_n``.

* A plane reset alone resets that plane's input side, drops its packet in progress, and through a synchronized copy
  resets the partition's FIFO read side and cell packer in the core domain. A packet cut by it is discarded: if it was
  admitted, its cells are rewound and no descriptor is written; if it was being spilled, it ends with an errored
  closing transfer whose ``spill_tkeep`` is 0, is counted in ERROR and not in SPILL_CUT, and sends before it the cells
  that had left the cell packer when the reset fell, apart from a second cell that still waited in admission for the
  third, so their number can vary by one with the clock phases. Pages, reservations and queued descriptors are kept.
  The plane side stays in reset after ``planeP_rst_n`` rises until the core side acknowledges, through a synchronizer,
  that its own reset has ended. The synchronized copy is asserted at once, so the FIFO read side and the cell packer
  lose every beat that they hold. Admission takes the cut through two more core clock stages, at the second core clock
  edge after the fall, or the third when its synchronizer resolves late, and until then it goes on with the cells that
  had left the packer. A packet's first or second cell that still waits for the packer's next cell goes no further,
  since the packer has lost that cell. A packet whose last beat arrived before the reset is therefore still cut if its
  last cell had not passed admission by then, which is the case when the reset falls less than 7 to 9 core cycles
  after its last beat at the plane input, or 6 to 8 when the synchronizer resolves late. A packet whose first cell had
  not passed admission by then is dropped, also when that cell was waiting for the second.
* A core reset resets every core-domain register of both levels. E becomes unset, every page is free, every queue is
  empty, counters are zero and the configuration registers take their reset values. Through synchronized copies it also
  holds every plane's input side in reset, so no plane accepts a beat until both of its resets have ended.
* Minimum length: each reset must be held low for 16 cycles of the slowest clock that it reaches, which is 20.5 ns in
  mode ``func`` (16 plane cycles) and 160 ns in mode ``shift``. Any longer length is legal, and the resets may overlap in
  any way.
* While its logic is in reset, no port accepts a transfer: plane beats are dropped, ``rel_tready`` and
  ``spill_tready`` are ignored, and ``rel_tvalid`` and ``spill_tvalid`` are 0 from the first core clock edge of a core
  reset.
* The plane side's reset ends RESET_END = 16 plane cycles after the later of ``planeP_rst_n`` and ``core_rst_n``
  rises (the reset handshake takes up to 12 of them). A packet whose first beat arrives in that cycle or later is
  accepted. The plane side accepts a beat as the first beat of a packet only if ``rx_tvalid`` was low, or ``rx_tlast``
  high, in the plane cycle before it, so a packet already under way when the reset ended is dropped up to and including
  its ``tlast`` beat, and is not counted.
* A packet cut by a plane reset after its first cell reached the core side is counted in ERROR. A packet dropped by the
  plane side before that is not counted.
* The top's core logic leaves reset at the fourth core clock edge after ``core_rst_n`` rises, or the fifth when its
  synchronizer resolves late, and every unit of the top leaves at the same edge. The core side of each partition leaves
  reset one edge earlier, at the third or fourth. ``rel_tvalid`` and ``spill_tvalid`` stay 0 and the ready inputs are
  ignored until the top has left reset. RESET_END likewise moves one plane cycle later when the plane-domain
  synchronizer resolves late.
* "Reached the core side" above means that the packet's first cell passed the admission decision, also when the
  packet was discarded there for a bad header.

Top ports
---------

All outputs leave a register. Inputs are registered before any logic, except ``rel_tready`` and ``spill_tready``,
which load their stream's output register directly as AXI4-Stream requires and are timed against their budgets.

=========================  =====  ====================  ==========================================================
Port                       Dir    Clock                 Meaning
=========================  =====  ====================  ==========================================================
``core_clk``               in                           Core clock
``core_rst_n``             in     async                 Core reset, active low
``planeP_clk``             in                           Plane P clock, forwarded with its data (P = 0 to 3)
``planeP_rst_n``           in     async                 Plane P reset, active low
``planeP_tdata[127:0]``    in     ``planeP_clk``        Beat data
``planeP_tkeep[15:0]``     in     ``planeP_clk``        Byte enables
``planeP_tlast``           in     ``planeP_clk``        Last beat of a packet
``planeP_tvalid``          in     ``planeP_clk``        Beat valid; there is no tready
``rel_tdata[511:0]``       out    ``core_clk``          Release data, 64 bytes a beat
``rel_tkeep[63:0]``        out    ``core_clk``          Byte enables
``rel_tlast``              out    ``core_clk``          Last beat of a packet or response
``rel_tuser[0:0]``         out    ``core_clk``          1 on a configuration response
``rel_tvalid``             out    ``core_clk``          Beat valid
``rel_tready``             in     ``core_clk``          Host DMA accepts the beat
``spill_tdata[255:0]``     out    ``core_clk``          Spill data, one cell a transfer
``spill_tkeep[31:0]``      out    ``core_clk``          Byte enables
``spill_tlast``            out    ``core_clk``          Last transfer of a spilled packet
``spill_tid[2:0]``         out    ``core_clk``          Source: 0 to 3 plane, 4 buffer (late packets)
``spill_tuser[1:0]``       out    ``core_clk``          Bit 0 late, bit 1 error
``spill_tvalid``           out    ``core_clk``          Transfer valid
``spill_tready``           in     ``core_clk``          Spill DMA accepts the transfer
``scan_en``                in     (static in a mode)    Scan shift enable
``scan_in[11:0]``          in     each chain's clock    Scan inputs (chains 0-3 plane, 4-7 partition core, 8-11 top)
``scan_out[11:0]``         out    each chain's clock    Scan outputs; 0 until the chains are stitched
=========================  =====  ====================  ==========================================================

The release and spill streams follow AXI4-Stream: a transfer takes place in a cycle in which valid and ready are both
1, and once valid is 1 the data and valid hold until that cycle.

The control outputs of both streams are 0 from the first core clock edge of a core reset until the stream first sets
its valid: ``rel_tkeep``, ``rel_tlast`` and ``rel_tuser`` on the release port, and ``spill_tkeep``, ``spill_tlast``,
``spill_tid`` and ``spill_tuser`` on the spill port.

Packet format
-------------

Every packet starts with a 16-byte transport header and ends with a 4-byte CRC. Lengths run from 20 to 4096 bytes.

=========================  ============  ========================================================================
Field                      Bits of beat  Meaning
=========================  ============  ========================================================================
type                       [3:0]         0 data, 1 alignment marker, 2 configuration; other codes are errors
flags                      [7:4]         Message flags (bit 4 first of message, bit 5 last); carried, not used
length                     [23:8]        Packet length in bytes, header and CRC included
PSN                        [47:24]       24-bit packet sequence number
marker number              [55:48]       Marker packets only
reserved                   [63:56]       Ignored
message number             [95:64]       Carried, not used
message offset             [127:96]      Carried, not used
=========================  ============  ========================================================================

The CRC is the IEEE 802.3 CRC-32 (polynomial 0x04C11DB7, reflected input and output, initial value 0xFFFFFFFF, final
XOR 0xFFFFFFFF) over bytes 0 to length-5. Bytes length-4 to length-1 hold it, least significant byte first, so
``zlib.crc32(packet[:-4]) == int.from_bytes(packet[-4:], "little")`` for a good packet.

The beats of one packet arrive in consecutive plane cycles. Every beat but the last has ``tkeep`` all ones, and the
last beat's ``tkeep`` is contiguous from bit 0 and not zero.

A packet is bad, and is discarded, if any of these holds:

* CRC: the CRC does not match.
* runt: fewer than 20 bytes arrived, or the header length is below 20.
* oversize: more than 4096 bytes arrived, or the header length is above 4096.
* length mismatch: the bytes that arrived differ from the header length.
* tkeep: a beat other than the last has a zero in ``tkeep``, or the last beat's ``tkeep`` is zero or not contiguous
  from bit 0.
* gap: ``tvalid`` fell inside the packet. The beats so far are ended as a bad packet, and the rest of the packet is
  dropped up to and including its ``tlast`` beat.
* type: the type code is not 0, 1 or 2, or a configuration packet is not exactly 32 bytes.

Bad packets are counted in the plane's ERROR counter. An admitted bad packet is rewound and leaves no descriptor. A bad
packet being spilled ends with a spill transfer that has ``tlast`` and the error bit. A spilled bad packet that runs
past its header length sends the cells that its header length spans, each with every byte that arrived in it, and
drops the cells after them. If more cells arrived, an errored ``tlast`` transfer that carries no byte (``spill_tkeep``
0) ends it, and otherwise the last of its cells is the errored ``tlast`` transfer. No ahead report, spill mark, marker
report or configuration command comes from a bad packet.

Normal operation
----------------

Each plane delivers its packets in PSN order, with its own latency. The partition checks a packet as it arrives and
decides at its first cell, from the header's length and PSN, where it goes. It takes the decision once the packet's
second cell, if it has one, has also reached the core side:

================================================  =======================================================
Case at the first cell                            Outcome
================================================  =======================================================
Data, E set, PSN in the window, reservation and   Admitted: cells written to the plane's pages; a descriptor
descriptor queue have room                        written at the packet's end if it is good
Data, E set, PSN in the window, no room           Spilled if the plane's spill source has room, else dropped
                                                  whole; either way a spill mark is queued at the end if the
                                                  packet is good and the descriptor queue had room
Data, E set, PSN behind E                         Late: spilled with the late bit, else dropped
Data, E set, PSN ahead of the window              Spilled, else dropped; reported ahead at its end if good
Data, E unset (``head_valid`` 0)                  Spilled, else dropped; reported ahead at its end if good
Marker                                            Consumed; its number is reported at its end if good
Configuration                                     Sent to the configuration unit as one cell
Bad type, or header length outside 20 to 4096     Discarded: nothing written or spilled, no decision
================================================  =======================================================

Behind, ahead and in the window are judged on d = (PSN - E) mod 2^24: in the window for d < 512, ahead for
512 <= d < 2^23, behind for d >= 2^23. The partition uses its latest copy of E, which lags the head by at most 3 core
cycles. A later E can only make admission milder, and the head's rule 1 catches a packet that became late.

A data packet with a good header (type 0 and a header length of 20 to 4096) takes exactly one decision at its first
cell, which the partition reports with one pulse of ``evt_admit``, ``evt_spill`` or ``evt_drop``. A packet whose
header is bad takes no decision and pulses none of them. It is counted in ERROR like any other bad packet, through
``evt_error`` at its end or at the plane reset that cuts it. Marker and configuration packets take no decision either.

The release head releases packets in PSN order from whichever plane holds the next. A released packet leaves on the
release stream byte for byte as it arrived, header and CRC included, in ceil(length/64) beats. Every beat but the
last has ``rel_tkeep`` all ones, the last has the low ((length - 1) mod 64) + 1 bits set and ``rel_tlast`` 1, and
``rel_tuser`` is 0. Bytes beyond ``tkeep`` are undefined. The spill port carries whole packets, one cell a transfer,
in ceil(length/32) transfers, with ``spill_tkeep`` set for the cell's bytes, ``spill_tid`` naming the source and
``spill_tlast`` on the last transfer.

With four planes at line rate and packets of 128 to 4096 bytes, every packet is admitted and released in order, so the
release stream carries the offered rate, while the planes' leads on the latest plane sum to at most about 1,920 core
cycles (1.64 us), for N = 8 (Reservations and the skew estimator gives N = 6 and 7). That bound is measured, not proved.
An early plane holds its lead's worth of data (12.5 KB per microsecond) and about eleven pages more, so larger leads can
overfill the 64 pages. An early or middle plane's long packet then finds its reservation full and leaves on the spill
port, and the release stream carries less (377.6 to 399.3 Gb/s in the bench's workload with leads spread evenly over 1
us, against the goal of 396, DR-21). From a packet's last cell in the partition output register to its first cell on the
release port takes at most 11 core cycles when nothing else competes.

Release head
------------

Each plane has a descriptor queue of 256 entries at the top. The head looks at the oldest descriptor of every queue and
applies, each core cycle, the first of these rules that fits. The PSN comparison uses the descriptor's 10 bits:
d = (PSN[9:0] - E[9:0]) mod 1024 is equal for d = 0, ahead for 0 < d < 512 and behind for d >= 512.

1. A queue head behind E is late. It is popped. Its cells go to the spill port with ``spill_tid`` 4 and the late bit
   if fewer than 4 late packets are held at the pop, and are freed otherwise (LATE_FREED). A late packet is held from
   its pop until its last cell has been read from the buffer into the spill unit, or until the buffer source drops it
   after a stall (see Spill port), so the packet being read counts among the 4, and its cells that wait for the spill
   port do not. How many are still held at a pop depends on how far their reads have gone, which release reads hold
   back, so whether a late packet popped while others are being read is spilled or freed is free. While the buffer
   source drops late packets, every late packet is freed at its pop.
2. A queue head equal to E is popped and E advances by one. A packet is released; a spill mark is only passed
   (MARKS_PASSED).
3. If every enabled plane has a queue head and all lie ahead of E, E jumps to the nearest of them.
4. If E has waited at least TIMEOUT core cycles since it last changed, the head drains (below) and E then jumps to the
   nearest queue head. Only a queue head is a target, because its packet has passed its checks. While a partition
   reports a packet that it has admitted but not yet described (``desc_pend`` with ``desc_pend_psn``) at E or nearer
   than every queue head, rule 4 does not act, and with no queue head it waits for any such packet. With no queue
   head and no such packet, E jumps to the nearest PSN reported ahead since E last changed.

A packet still arriving holds rule 4 until its descriptor arrives, and then rule 2 or rule 4 takes it, or until it
fails its checks and leaves none. A packet of 4096 B takes 256 plane cycles (328 ns), so each such wait lasts at
most about one packet time. The wait keeps a corrupted header from moving E. For example, with E = 100 lost and a
packet whose header reads 350 still arriving on one plane, E stays at 100, the packet fails its CRC, and 101 to 349
are released in order as they arrive on the other planes.

Where several queues fit rule 1 in one cycle, the lowest plane goes first and the others wait. Where two queue heads
both equal E, the lowest plane is released and the other becomes late. Nearest means the smallest d, and among equals
the lowest plane.

The top frees a plane's cells in the order in which the plane wrote them. A popped packet's cells are ready to be
freed once its last cell has been read for release, once it is no longer held as late, or at once when rule 1 frees
it, and they are freed when every earlier packet of the plane is ready too. A held late packet therefore keeps every
later page of its plane as well. While ``spill_tready`` stays low, no late packet is held for more than
SPILL_TIMEOUT + 8 core cycles after the later of its pop and the fall of ``spill_tready``. At most 8 popped packets
of a plane wait for their cells to be freed. While 7 or more wait, rules 1 and 2 pass over that plane's queue head
and go on with the other planes, so its late head waits, and its head equal to E holds rule 2.

E is unset after a core reset, and ``head_valid`` is 0 to the partitions. The first ahead report sets E to its PSN,
taking the lowest plane among reports of one cycle. A configuration write of EXPECT also sets E.

Long jumps and writes of E
~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor carries only PSN[9:0], so it must never meet an E that moved more than 511 past the E it was admitted
under. Rule 2 moves E by one. Rule 3 jumps to a queue head of every plane, and a plane's admitted packet still
arriving lies beyond its own queue head. Rule 4 drains first, so that every admitted packet is visible to the head
when it chooses, and then jumps no further than the nearest of them. Without the drain a packet admitted in the cycle
of the jump could be passed unseen and later read as ahead (found by the pipeline model). Ahead reports are kept only
while they lie ahead of E (0 < d < 2^23 on 24 bits), so E never moves back. Rule-4 jumps and configuration writes of E
go through a drain:

1. The head sets ``head_valid`` to 0, so the partitions admit nothing from then on. Every good data packet is then
   reported ahead and spilled or dropped.
2. For a rule-4 jump, it waits until ``head_valid`` has been 0 for 8 cycles, which covers the broadcast and the
   reports, and until every queue that holds a descriptor shows it at its head. For a configuration write, it also
   waits until every partition's ``desc_pend`` is 0 and the descriptor path into the queues is empty. Rules 1 to 3
   keep running during a rule-4 drain, and a change of E by them ends the drain without a jump.
3. For a rule-4 jump: if a queue holds a descriptor, E jumps to the nearest queue head, unless a partition now reports
   an admitted packet nearer than that head, in which case E stays and rule 4 waits for that packet. With every queue
   empty and no admitted packet reported, E takes the nearest PSN reported ahead, reports during the drain included,
   as judged against the old E. For a configuration write: every queued descriptor is popped as late (rule 1, in plane
   order), and E then takes the written value.
4. ``head_valid`` returns to 1 once E has its new value.

A packet whose first cell arrives while ``head_valid`` is 0 is not admitted, so a drain costs the packets that start
in its 8 to 12 cycles a trip to the spill port, and leaves their PSNs for a later rule to pass.

Release stream
--------------

Configuration responses leave on the release stream between packets. A response that is pending when the release
output takes the first beat of a packet goes ahead of that packet. The output takes one beat into a skid register
behind a beat that ``rel_tready`` holds, so a response that arrives while a packet's last beat waits at the port can
follow the next packet as well. At the port this reads: a packet never starts while a response has been pending since
the cycle before the beat ahead of it appeared, or, after an idle cycle, since the cycle before that. Whether a
response leaves before or after a packet that finished arriving at the same time is free.

Spill port
----------

There are five spill sources, each with a 2-cell queue: the four planes and the buffer (late packets read back by the
head, ``spill_tid`` 4). The port sends one cell a cycle, taking the sources in round-robin order cell by cell, so
transfers of different sources interleave and each source's cells keep their order.

* A plane source takes a packet only if its queue had room when the packet's first cell arrived, and reports that room
  to its partition (``spill_room``). A plane cannot be stalled, so when a later cell of the packet finds the queue full
  the rest of the packet is lost: the newest queued cell of the packet becomes its last transfer, with ``tlast`` and the
  error bit, the cell that found no room and all later cells are dropped, and SPILL_CUT counts one. A packet whose first
  cell finds no room (``spill_room`` arrives a few cycles late) is dropped whole without a transfer.
* The buffer source reads a late packet's cells only into free places of its own queue, so ``spill_tready`` low only
  delays it. Only when ``spill_tready`` has stayed low for SPILL_TIMEOUT consecutive cycles while late packets are
  held does the source drop every one of them. The packet being read, if at least one of its cells has been read,
  ends with an errored ``tlast`` transfer, whose ``tkeep`` is 0, and the rest of its cells are freed (SPILL_CUT).
  Every other held packet is freed without a transfer (LATE_FREED), and until ``spill_tready`` is next high, rule 1
  frees every late packet at its pop. The data of the closing transfer is undefined. How many cells leave before it
  depends on how far the read had gone when the stall began, which release reads can hold back. A new SPILL_TIMEOUT
  value applies at most two cycles after the register takes it, and a SPILL_TIMEOUT of 0 acts as 1, so late packets
  are dropped on the first cycle of a stall and never while ``spill_tready`` is high.
* Late reads never delay release reads.
* ``spill_tuser[0]`` is 1 on every transfer of a late packet (late at admission or by rule 1). ``spill_tuser[1]`` is 1
  only on the last transfer of a packet that was bad or was cut.

Configuration
-------------

A configuration packet (type 2, exactly 32 bytes) carries one command in bytes 16 to 27. Only plane 0's are executed.
Those on other planes are dropped and counted (CFG_DROPPED). The configuration unit holds two responses that the release
output has not yet taken; a packet that arrives while it holds two is dropped and counted too. The release output takes
a response into its empty output register at a packet boundary, so with ``rel_tready`` held low three commands in a row
are answered (two waiting and one in the output register) and later ones are dropped until a response leaves. Behind a
packet beat that ``rel_tready`` holds, the two waiting commands are answered and later ones are dropped until a response
leaves. Because a response is taken only into an empty output register, each response can leave the release stream idle
for up to two cycles while ``rel_tready`` is high.

===========  ======================================================================
Bytes        Field
===========  ======================================================================
16           Opcode: 0 read, 1 write
17           Reserved
18-19        Register address
20-23        Write data
24-27        Tag, returned unchanged
===========  ======================================================================

The response is one 512-bit beat with ``rel_tuser[0]`` 1, ``rel_tlast`` 1 and ``rel_tkeep`` 0x0000_0000_FFFF_FFFF. Bytes
0 to 27 repeat the request with bytes 20 to 23 replaced by the register's value after the command. Byte 28 is the
status: 0 done, 1 unknown address or a write to a read-only register, 2 unknown opcode, 3 write refused (a reservation
total above 64). Bytes 29 to 31 are 0. A write whose status is not 0 changes nothing. A command behind a write of EXPECT
does not wait for its drain, so a read of EXPECT during the drain returns the E before the write. An unknown opcode
takes status 2 at any address, and a response to an unknown address carries 0 in bytes 20 to 23.

==========  ===============  ======  ==============  ============================================================
Address     Name             Access  Reset           Contents
==========  ===============  ======  ==============  ============================================================
0x0000      ID               RO      0x524C_4201     Block identifier
0x0004      CTRL             RW      0x0000_000F     [3:0] plane enable; [4] fixed reservations
0x0008      EXPECT           RW      0               [23:0] E; [31] E set (read only). A write drains, then sets E
0x000C      TIMEOUT          RW      2048            [15:0] rule-4 wait in core cycles; values below 64 act as 64
0x0010      SPILL_TIMEOUT    RW      256             [15:0] cycles of ``spill_tready`` low before held late packets drop
0x0014      RESV_FIXED       RW      0x1010_1010     Pages per plane p at [8p+6:8p], used when CTRL[4] is 1
0x0018      RESV_NOW         RO      0x1010_1010     Pages booked to plane p now, same layout
0x001C      MARKER           RO      0               [7:0] last marker number seen on every enabled plane; [31] valid
0x0020+4p   OFFSETp          RO      0               [15:0] plane p's marker arrival after the earliest plane, in cycles
0x0040+16p  ADMITp           RO      0               Packets admitted on plane p
0x0044+16p  SPILLp           RO      0               Packets sent to spill by plane p
0x0048+16p  DROPp            RO      0               Packets dropped whole by plane p for lack of room
0x004C+16p  ERRORp           RO      0               Bad packets on plane p
0x0080      RELEASED         RO      0               Packets released
0x0084      LATE_SPILLED     RO      0               Late packets read from the buffer to spill, at the first cell read
0x0088      LATE_FREED       RO      0               Late packets freed without a transfer, at the pop or when dropped
0x008C      SPILL_CUT        RO      0               Spilled packets cut short
0x0090      CFG_DROPPED      RO      0               Configuration packets dropped
0x0094      MARKS_PASSED     RO      0               Spill marks passed in order
==========  ===============  ======  ==============  ============================================================

Counters are 16 bits wide, read in [15:0], and wrap. Bits that the table does not name read 0, and writes to them are
ignored, so the RESV_FIXED total counts bits [8p+6:8p] alone. The plane enable leaves a disabled plane's traffic as it
is, and only takes it out of rule 3 and out of marker collection, so disable only a plane that carries no traffic: rule
3 may jump past its packets, which then leave as late.

Reservations and the skew estimator
-----------------------------------

A plane may hold only as many pages as are booked to it. The buffer has 64 pages; each plane holds its current page
and one spare at all times, and asks for a new spare as it enters a new page.

The skew estimator stamps each marker report on arrival, counting core cycles from the start of the round (saturating at
65,535). After a core reset the first report starts a round. The first report after a completed round starts a round for
that marker number. A report of a newer number (1 to 127 ahead, modulo 256) from any plane abandons the round and starts
one for the new number, so a plane that missed a marker cannot stop later rounds. A first report of the round's number
from a plane records its arrival. Other reports are ignored, and so are those of disabled planes. Reports of one cycle
are taken in plane order. A CTRL write that disables the last plane that a round waits for completes the round, and
OFFSETp of a disabled plane reads 0. When every enabled plane has reported the round's number, OFFSETp = t_p - min t,
and, unless CTRL[4] is 1, each enabled plane's target becomes

    R(p) = 10 + floor(24 * w(p) / W),  w(p) = min(max t - t_p, 4095) + 128,  W = sum of w over enabled planes

and a disabled plane's target is 10. An early plane waits longest for the others, so it gets the larger share, and
equal offsets give 16 pages each. With CTRL[4] set the targets are RESV_FIXED. Targets after a core reset are 16 each.
A round that completes while CTRL[4] is 1 sets MARKER and OFFSETp but no targets, so when CTRL[4] returns to 0 the
targets are those of the last round completed while it was 0, or 16 each if no such round has completed since the core
reset. If CTRL[4] changes while a round's targets are still being computed, up to 161 core cycles after the report that
completes the round, whether that round sets the targets is free.

Ten pages cover the latest plane's own needs with packets of up to 4096 bytes back to back: the spare and the five pages
of the previous packet until it is released, and the four new pages of the packet being written. The other 24 pages
follow the leads, since an early plane also holds its lead's worth of data. The 128 cycles added to each lead keep a few
cycles of marker jitter from moving the whole shared part to one plane. These figures are for N = 8. At N = 6 and 7 the
latest plane needs 13 and 12 pages for back-to-back 4096 B packets, so its long packets can spill whenever the planes'
latencies differ.

MARKER changes within 11 core cycles of the report that completes a round, OFFSETp within 41 and the targets within
101. A round that completes while the previous round's targets are being computed waits for them, so its offsets can
take up to 101 cycles and its targets up to 161.

The top books pages to a plane (``resv_pages``, readable in RESV_NOW) so that no page request can go ungranted:

* A cut takes effect on ``resv_pages`` at once. The top still counts the old booking against the buffer for 16 cycles,
  and then counts the larger of the new booking and the plane's own report ``resv_held`` (pages held plus pages that its
  admitted packet may still request), until the plane is back within the new booking.
* A raise is granted only out of pages that no plane's count covers, in steps, one plane every second cycle in
  rotation.
* The counts of all planes never exceed 64.

The report ``resv_held`` falls only when a page of the plane is freed or its admitted packet is rewound, so the count
of a cut plane never drops below the pages that the plane holds.

A packet is admitted only if, with no page freed meanwhile, the pages its plane would hold at the packet's end, spare
included, do not exceed ``resv_pages``.

Partition ports
---------------

The partition's core-side ports are registered on both sides: on the top's side by a register or by an SRAM's input
pins. Times below are in core cycles at the partition's ports.

======================  =====  =========================================================================================
Port                    Dir    Meaning
======================  =====  =========================================================================================
``plane_clk``           in     Plane clock
``plane_rst_n``         in     Plane reset
``rx_tdata[127:0]``     in     Plane beat (``planeP_*`` at the top), in the plane domain
``rx_tkeep[15:0]``      in
``rx_tlast``            in
``rx_tvalid``           in
``core_clk``            in     Core clock
``core_rst_n``          in     Core reset
``cell_kind[1:0]``      out    0 idle, 1 bank write, 2 spill, 3 configuration
``cell_last``           out    Last cell of the packet
``cell_aux[10:0]``      out    Bank write: cell address {row, bank}. Spill and configuration: [4:0] bytes - 1 in the cell,
                               [5] error (with ``cell_last``), [6] late, [7] no byte (a closing cell, with [4:0] 0)
``cell_data[255:0]``    out    Cell bytes 0 to 31 (packet bytes 32k to 32k+31)
``cell_plan``           out    1 in cycle t if ``cell_*`` carries a bank write in cycle t+2
``desc_valid``          out    One descriptor in this cycle
``desc_data[33:0]``     out    [33] spill mark, [32:23] PSN[9:0], [22:12] start cell address, [11:0] length - 1
``desc_free``           in     The plane's descriptor path has at least 10 free entries
``desc_pend``           out    An admitted or in-window packet is in progress without its descriptor or mark yet
``desc_pend_psn[9:0]``  out    PSN[9:0] of the oldest such packet, descriptor or mark, valid with ``desc_pend``
``page_req``            out    One pulse: a new spare page is wanted
``page_valid``          in     One pulse: ``page_id`` is granted; grants come in request order within 8 cycles
``page_id[5:0]``        in     The granted page
``slot_bank[2:0]``      in     In cycle t, the bank that the plane may write in cycle t+3
``free_cells[1:0]``     in     Cells of this plane read or freed by the top in this cycle (0 to 2)
``resv_pages[6:0]``     in     Pages booked to this plane
``resv_held[6:0]``      out    Pages held, spare included, plus those its admitted packet may still request
``head_psn[23:0]``      in     E
``head_valid``          in     E is set and admission is open
``spill_room``          in     The plane's spill source can take a new packet
``ahead_valid``         out    One pulse at the end of a good data packet reported ahead
``ahead_psn[23:0]``     out    Its PSN
``mark_valid``          out    One pulse at the end of a good marker packet
``mark_id[7:0]``        out    Its marker number
``evt_admit``           out    Pulse: a data packet with a good header was admitted (at its first cell)
``evt_spill``           out    Pulse: a data packet with a good header was sent to spill (at its first cell)
``evt_drop``            out    Pulse: a data packet with a good header was dropped whole (at its first cell)
``evt_error``           out    Pulse: a bad packet ended
``scan_en``             in     Scan shift enable
``scan_in[1:0]``        in     Chain 0 plane domain, chain 1 core domain
``scan_out[1:0]``       out    0 until the chains are stitched
======================  =====  =========================================================================================

Bank slots
~~~~~~~~~~

The banks' write slots follow a fixed rotation. In core cycle t, plane p may write bank (s(t) + o_p) mod N, with
o_p = floor(p * N / 4) and s(t) a counter of the top that steps by one every cycle from 0 after a core reset. Cycle t
is the cycle in which the cell is in the partition's ``cell_*`` register; the bank takes it at the end of that cycle.
Two planes never own one bank in one cycle. A plane writes a cell only in its own slot for that cell's bank, and says
so with ``cell_plan`` two cycles ahead. The top's read scheduler never reads a bank in a cycle in which a plane writes
it. Spill and configuration cells use any cycle without a bank write.

Cells and pages
~~~~~~~~~~~~~~~

A packet starts at a new cell; a cell holds two beats, and a packet's last cell may hold only one (its upper half is
then undefined). A plane's cells go to consecutive cell addresses within its current page, then continue at row 0,
bank 0 of its spare page, which becomes current. The top links each page granted to a plane after the previous one, so
the reader follows the same chain. A packet never writes more cells than its header length needs
(ceil(length/32)). When an admitted packet turns out bad, the write position returns to its first cell, and the pages
it entered are written again, in the same order, before a new spare is used. Until then those pages stay held by the
plane and count against its reservation. A packet that turns out bad within its first three cells leaves none of them
on ``cell_*``, so it takes no bank slot. A longer one may have written cells before it turns out bad.

Descriptors
~~~~~~~~~~~

A descriptor or spill mark is written only at a good packet's end, never before its last cell has left the
``cell_*`` register. A spill mark has bit 33 set and no cells; its start and length fields are 0. A plane writes at most
one descriptor every two cycles, and only for a packet whose first cell saw ``desc_free`` high. A plane holds at most
eight descriptors or spill marks whose last cells have not yet left, and admits a packet only while it holds seven or
fewer, so packets of 20 B and more at line rate are admitted back to back.

Requests that meet
------------------

===========================================  ===========================================================================
Meeting                                      Outcome
===========================================  ===========================================================================
Bank write and bank read, one bank           Cannot happen: reads avoid banks written in that cycle
Two planes, one bank, one cycle              Cannot happen: the rotation gives each bank one owner per cycle
Several head rules                           The first that fits, in the order 1, 2, 3, 4
Rule 1 on several planes                     Lowest plane first that may pop, one pop a cycle
Copies of one PSN on several planes          The copy that reaches its queue head first while it equals E is
                                             released and the others leave as late, the lowest plane first in one
                                             cycle. The time from a last beat to the queue varies with the clock
                                             phases and the wait for a bank slot, so between copies whose last
                                             beats arrive within 8 core cycles of each other the choice is free.
Spill sources                                Round-robin by cell over the sources that hold a cell
Configuration response and packets           The response goes at the next boundary whose packet is not yet taken
Configuration write of E and traffic         Drain, then E is set (see above)
Reservation cut and an admitted packet       The packet keeps the pages it was admitted with
Page requests of several planes              Each plane's grants come in order; order between planes is free
Raises of several planes, too few pages      Each raise takes what its plane's turn finds uncovered, up to the
                                             target, in the rotation 0, 1, 2, 3. Which raised plane's turn comes
                                             first is free, so the pages can go in any rotation of that order
                                             (with planes 1, 2 and 3 raised: 1, 2, 3 or 2, 3, 1 or 3, 1, 2, but
                                             never 1, 3, 2).
===========================================  ===========================================================================
