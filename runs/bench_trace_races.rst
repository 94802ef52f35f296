Bench traces plane_reset, spill and reservation
===============================================

Three of the twelve bench traces disagreed with the reference model and stood in ``signoff/pending``. Every run
below is ``make test-trace`` (Verilator 5.046, RTL of 3016ef9, bench of 53e4d48, three jobs) or the checker alone
on its logs. The RTL is unchanged. Each cause was found in the model or in the checker, and none in the RTL. To see
the design's own cycles, the bench was built a second time into ``build/debug`` with a ``bind`` module that printed
the signals named below every core cycle. That module is not kept. Its trace lines were the same, line for line, as
those of ``make test-trace``.

=====================  =======================================================  =======================================
Run                    Before (model and checker of 5816326)                    After (372d833)
=====================  =======================================================  =======================================
``test=plane_reset``   release 16: expected PSN 322847 (428 B), observed PSN     PASS
                       322848; response 5: ERROR0 0x7 outside [5]
``test=spill``         release 38: PSN 1488249, the other copy; spill tid 4      PASS
                       item 1: PSN 1488247, expected 1,472 B, observed 192 B
``test=reservation``   response 42: RESV_NOW 0x11191002 outside [0x15151002]     PASS
=====================  =======================================================  =======================================

After the changes ``make test-trace`` gives ``12 passed, 0 listed misses, 0 failed`` (30 s on three cores with the
bench already built), and ``make test-model`` 128 passed.

plane_reset
-----------

The interface says that a plane reset resets the FIFO's read side and the cell packer through a synchronized copy,
and that each reset is asserted asynchronously. ``rlb_reset_sync`` asserts ``plane_cut`` in the core domain at once,
so the core side loses every beat that has not passed admission at the first core edge after ``planeP_rst_n``
falls. The model had put that moment one ingress latency (10 core cycles) after the fall, as if the reset travelled
behind the beats. A packet whose last beat came up to about 10 core cycles before the reset was therefore complete in
the model and cut in the design: PSN 322847 ended on plane 1 1 ns before its reset, and two packets of plane 0 ended
1.3 and 2.3 ns before theirs, which gave ERROR0 7 against 5.

The model now applies a plane reset at the first core edge after it starts. It cuts the packet at admission, and
drops without a count a packet whose first cell would reach admission at or after that edge. The interface says this
once, under the plane reset. At the edge itself the trace decides: the packet of plane 0 whose first cell reaches
admission in the cycle of plane 0's reset at 1,798.1 ns (core cycle 2,108) was admitted and cut (ADMIT0 0x37, 55), so
the model counts a first cell in that cycle as passed. The checker takes no race at that edge (see below).

spill
-----

The copies of PSN 1488249 ended 0.26 ns apart on planes 0 and 1. Which descriptor reaches its queue first depends on
the clock phases and on the wait for the last cell's bank slot, and the design released plane 1's copy. The interface
gave only the rule for two queue heads in one cycle. It now says, under Requests that meet, that between copies whose
last beats arrive within 8 core cycles of each other the choice is free. The model offers every copy of E whose
descriptor arrives within the margin of the chosen one, and the checker takes the copy that the trace released.

PSN 1488247 came on planes 0 (2,048 B) and 1 (4,096 B). Plane 0's copy was released and plane 1's was read back late
while the bench held ``spill_tready`` low for 300 cycles from its first late transfer, past SPILL_TIMEOUT (100). The
design's cycles, from the debug build:

::

   MON 10035.971 c11765 push=1 ...                          late packet pushed to the read scheduler
   MON 10037.677 c11767 ready=1 blocked=1 first=1 second=1  late read ready, both lanes taken by release reads
   MON 10065.826 c11800 issue=1 blocked=0 first=0 second=0  first late read issued
   SMON 10070.091 tid=4 last=0 user=1 keep=ffffffff         first late transfer
   TRACE CFG spill_tready 10070.944 0

From core cycle 11,767 to 11,799 ``late_blocked`` in ``rlb_read_sched`` was 1 while ``first_valid`` and
``second_valid`` read the 72 cells of PSN 1488246 (256 B) and of plane 0's copy, as the interface requires: late
reads never delay release reads. Two cells left before the stall, four more stood in the spill path, and the design
then closed the packet with an errored transfer, 192 bytes in all. The model had read the late packet at one cell a
cycle from its pop, so its cut came after 46 cells.

The model now reads released cells two a cycle from the cycle after their pop, while the read path has room, and
gives late reads only the cycles in which the release reads take fewer than two cells. With that its cut falls after
13 cells. The rest of the gap is the read path's latency from issue to port (5 cycles in the design), which the
interface leaves free, and it now says that the cells that leave before the closing transfer depend on how far the
read had gone. The checker accepts a late packet that the model cut after a stall at any cell, with the error bit,
up to 4 cells beyond the model's cut, and never whole or without the error bit.

The 4 cells replace a chosen margin of 8 and are the late cells that the design can hold between the bank read and
the spill output register, not yet taken by the port, when the spill unit decides to cut. The interface lets the
buffer source read only into free places of its 2-cell queue. ``rlb_spill`` counts a read against its credit
(``buf_credit``) from the cycle after its issue, and ``rlb_read_sched`` issues only while the credit exceeds the read
of the cycle before, so the reads in flight and the queued cells together never exceed 2. Behind the queue the port
holds one cell in its skid register and one in its output register while ``spill_tready`` is low. No cell leaves
during the stall, so the count does not depend on when the cut is decided within it, nor on the two cycles that a new
SPILL_TIMEOUT may take. The closing transfer has ``tkeep`` 0, so it adds no bytes to the trace.

===========================================================  ===========  ==================================
Stage of a late read                                         Cycle after  Late cells at most
                                                             its issue
===========================================================  ===========  ==================================
Issue registers and bank access (``rlb_read_sched``)         1            counted in the queue's 2
SRAM read data, crossbar lane register (``buf_valid``)        2 to 3       counted in the queue's 2
Buffer source queue of 2 (``rlb_spill``)                     4            2, with the reads in flight
Skid register                                                5            1
Output register (``spill_t*``)                               5            1
Total                                                                     4
===========================================================  ===========  ==================================

The cut in the spill run reaches the bound. A second build of the bench with a ``bind`` module, which is not kept,
counted the late cells in these stages every core cycle. It gave, for the spill run and for ``test=random`` at seed
4:

::

   PROBE cut at 10157.097: 4 late cells between issue and the output register (2 in the source)
   PROBE end: 1 cuts, 4476 cycles of spill_tready low, at most 4 late cells in the path, 2 in the source, ...
   PROBE end: 0 cuts, 4584 cycles of spill_tready low, at most 4 late cells in the path, 2 in the source, ...

The ``core_reset`` run and ``test=random`` at seeds 1 to 3 held at most 2 late cells in these stages.

The model's cut already counts the cells in its own 2-cell queue, but that queue can hold fewer at the cut (with a
short SPILL_TIMEOUT, or while release reads take both lanes), so the bound does not subtract them. It does take it
that the design has sent no more of the packet than the model when the stall begins. The model reads up to one cell
a cycle from two cycles after the pop. In the design each of the two credits comes back five cycles after the read
that took it (issue, bank, lane register, queue, pop), so the design reads at most two cells in five cycles. The
spill run agrees (the design cut after 6 cells, the model after 13), but the model's release reads do not follow the
design's cycle for cycle, so the premise is not proven.

With the bound at 4 (bd45261, RTL and bench as above), ``make test-model test-trace`` gives 128 passed and ``12
passed, 0 listed misses, 0 failed`` in 35 s on three cores with the bench already built.

reservation
-----------

The cut sweep writes RESV_FIXED 0x1519_1002 while plane 0 may hold up to six pages of an admitted 4,096 B packet.
Plane 0's count stays 16 for about 16 cycles and then falls to 6, which leaves 26 uncovered pages for planes 2 (target 25)
and 3 (target 21). The plane whose turn comes first takes its target, and the other takes the rest: 25 and 17, or 21
and 21. Eight of the 32 trials were admitted, and in six of them the design served plane 2 first. In the trial at
offset 3:

::

   AMON 44030.580 c51618 booked=2,16,16,16 counted=16,16,16,16 target=2,16,25,21 room=16,16,16,16
   AMON 44045.082 c51635 step=7 turn=1000 counted=6,16,16,16 room=16,16,16,16
   AMON 44045.934 c51636 step=0 turn=0000 counted=6,16,16,16 room=16,26,26,26
   AMON 44051.053 c51642 booked=2,16,25,16 ...
   AMON 44052.758 c51644 booked=2,16,25,17 ...

The count fell in cycle 51,635, the same cycle as in the model, and the rotation's phase is the same in both: plane
3's raise would show in cycle 51,636 and plane 2's in 51,642. Through its ``room`` register the design's raise sees
the counts of two cycles before, where the model takes those of the cycle before, so plane 3's turn found no room in
the design and plane 2 was served first. Neither latency is in the interface, and where the count falls in
the rotation also follows from when the write executes, which the interface does not fix either. The user of the
block cannot know which raised plane is served first, so the interface now says so under Requests that meet: the
turns go in the rotation 0, 1, 2, 3 and any raised plane can come first. The model asks its resolver which plane to
serve first when two or more raises find too few pages, and continues in rotation from it. The checker chooses by the
next RESV_NOW read. The model's own room latency is left as it was.

Checks seen to fail
-------------------

Each checker change has cases in ``tests/model/test_check_trace.py`` that must fail, and they do:

* ``test_copies_of_one_psn_race``: the later of two copies released when they end 12 core cycles apart.
* ``test_late_packet_cut_by_a_stall``: a stalled late packet shown cut 5 cells past the model's cut, whole, or
  without the error bit. With the margin of 8 (checker of c48325f) the case 5 cells past passes, and the test fails.
* ``test_contested_raise_order``: planes 1, 2 and 3 raised out of 57 pages with RESV_NOW showing 20, 16 and 19 pages
  (the order 1, 3, 2) or 18 each. The three rotations pass.

The bench logs were also edited and checked:

::

   $ python3 model/check_trace.py reservation_split_23_19.log     # response 42 set to 0x13171002
   check_trace: FAIL response 42: register value 0x13171002 outside [286855170]
   $ python3 model/check_trace.py spill_cut_18.log                # PSN 1488247 shown cut after 18 cells
   check_trace: FAIL spill tid 4 1: expected data PSN 1488247, 416 bytes, observed data PSN 1488247, 576 bytes
   $ python3 model/check_trace.py spill_cut_17.log                # after 17 cells, 4 past the model's 13
   check_trace: PASS

The two spill logs are the spill run's log of bd45261 with the transfer line of PSN 1488247 edited, checked with the
checker of bd45261. With the checker of c48325f, whose margin was 8 cells, ``spill_cut_18.log`` passes.

The new model tests of the plane reset (``test_plane_reset_cuts_packet_still_crossing_to_the_core_side``,
``test_plane_reset_drops_packet_before_its_first_cell_reaches_the_core_side``) and of the late read
(``test_late_read_waits_for_release_reads``) fail on the model of 5816326.

Not settled
-----------

A first cell that reaches admission within a cycle or so of a plane reset's first core edge can pass or miss the
decision in the design. That changes ADMIT, SPILL or DROP and ERROR by one and nothing at the ports, and the checker
takes no race for it, so such a trace will fail on a counter read. The stall cut's bound of 4 cells rests on the
premise that the design has sent no more of the late packet than the model when the stall begins (see spill).

At SPILL_TIMEOUT 0 the model cut a late packet after its first cell even while ``spill_tready`` stayed high, because
it compared a low count of 0 with 0, while ``rlb_spill`` takes 0 as 1 and cuts only on the first low cycle. The
interface now says that 0 acts as 1, and the model follows it. The model test
``test_zero_spill_timeout_cuts_only_on_a_stall`` failed on the old model (the packet came out cut, with the error
bit) and passes on the new one. No bench run writes 0, so no trace covers it.
