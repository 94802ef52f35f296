Bad packets back to back and the held first cells
=================================================

Eleven admitted 40 B packets with a bad CRC, back to back on plane 1 (three beats each, ``tvalid`` high
throughout), then a good 256 B packet, overflowed the plane's input FIFO on the RTL of a73b59b. The bench run
``+test=rewinds +rewind_case=1`` stops on the FIFO's assertion::

    [171.9 ns] plane 1: 11 bad packets of 40 to 40 B (fault 1), each followed by 0 good, then 8 good of 33 to 48 B, the first of 256 B
    [233000] %Error: rlb_cdc_fifo.sv:68: Assertion failed in amur_rlb_tb.dut.u_plane1.u_fifo: 'assert' failed.

With the assertion off (``+verilator+noassert``) the bench fails on the data::

    BENCH FAIL [284.476 ns, core cycle 334] released packet PSN 10277908 (256 B) matches no packet that was sent: frame 14 has this PSN and length but other bytes
    BENCH FAIL [591.555 ns, core cycle 693] plane 1 admitted 14 of 19 packets and counted 11 of 11 errors

Cause
-----

A bad packet that admission has admitted is rewound at its last cell: the write position returns to its first cell,
so the next packet's first cell goes to the same bank. A 2-cell packet's first cell is in the cell queue, and usually
committed to its bank slot, before the last cell shows the bad CRC. The next slot of that bank comes a whole rotation
later, 8 core cycles at N = 8, while a 40 B packet arrives in 3 beats, 4.5 core cycles. Each such packet therefore
added about 3.5 cycles of backlog. The 4-cell queue, admission's registers and the packer filled, and the FIFO, which
has no backpressure to the MAC, overflowed. The plan had counted the queue against a single slot wait.

A probe of the FIFO's write-side count on the RTL of a73b59b found the same overflow for bursts of 2-cell bad packets
of 33 to 64 B with a bad CRC, a hole in the last ``tkeep`` or a header shorter than the packet, for 3-cell bad packets
of 65 to 80 B (5 beats, 7.5 core cycles, about half a cycle of backlog each, so after some 40 of them), and for bad
2-cell packets each followed by a good 1-cell packet. Bad packets of 81 B or more, and good traffic alone, stayed at 3
to 4 of the 8 entries.

Fix
---

Admission lets a packet's first and second cells step only when the packer already holds the packet's next cell
(a last cell steps at once). At that step it knows whether the next cell ends the packet and whether it ends it bad
(the packer's bad flag, or a cell past the header length). A cell that may still belong to a packet ending bad by its
third cell is pushed with a hold flag. The cell queue commits no held cell. Admission releases the held cells with a
registered pulse when a cell steps that shows the packet good at its end or four cells or longer, and the first
unheld push releases them too. A rewind cancels them one cycle later: the queue's write pointer returns to the first
held entry, and admission empties its push register. A packet that ends bad within three cells thus takes no bank
slot. A longer one takes at least 7 beats, 10.5 core cycles, more than a rotation.

The first-cell decision now waits for the second cell: on the bench's ``random`` run at seed 1 it comes 7 to 10
(mostly 9) core cycles after beat 3, where it came 8 to 11 (mostly 10) after beat 1, so about 2 core cycles later.
The unit benches were adapted where they assumed the old timing: the admission bench cuts a packet after its decision
only when the packet has 5 beats or more, and waits at most 40 cycles for a decision before an early cut.

Tests
-----

The bench test ``rewinds`` now runs six bursts, each on one plane alone and all in the window, and checks that every
bad packet is counted in ERRORp, that ADMITp counts every packet, and that every good packet is released whole. It is
part of the sign-off bench's run ``+test=errors,rewind_wait,rewinds`` at both levels (the bench keeps its twelve
runs, the most that the sign-off takes) and a run of ``make test-banks`` at 6 and 7 banks.

====  =====  ==========================================  =====================  ============  ============
Case  Plane  Bad packets                                 Then                   a73b59b       This RTL
====  =====  ==========================================  =====================  ============  ============
1     1      11 of 40 B, bad CRC                         256 B, 7 of 33-48 B    overflow      pass
2     0      40 of 33-64 B, bad CRC                      8 of 33-48 B           overflow      pass
3     2      40 of 33-64 B, hole in the last tkeep       8 of 33-48 B           overflow      pass
4     3      48 of 65-80 B, bad CRC                      8 of 33-48 B           overflow      pass
5     0      48 of 33-48 B, each then one of 20-32 B     8 of 20-32 B           overflow      pass
6     1      40 of 40-96 B, header shorter than packet   8 of 33-48 B           overflow      pass
====  =====  ==========================================  =====================  ============  ============

Each case was run alone with ``+rewind_case`` on both RTLs, with the bench built as ``make test-trace`` builds it.
The FIFO's write-side count stays at 4 or below in the whole run on this RTL. The cell queue's unit bench now pushes
bad runs of bank cells with the hold flag and cancels them, and checks that no cancelled cell leaves and that every
other cell leaves in order in its slot. Taking the hold out of the queue's commit condition fails that bench at its
first bad run.

The packer mutant ``rlb_cell_pack.sv:67`` (``cell_first`` loaded in every cycle), which the test ``rewind_wait``
caught on the old RTL, survives ``rewind_wait`` and ``rewinds`` on this one, since a rewind no longer backs up the
queue. Applied by hand to a copy, it fails the runs ``short,banks`` (``ERROR0 is 1, bad frames sent 0``) and
``spill,late_stall,late_load``, where the first cell's wait for the second now makes cells wait in the packer.

Plane reset while a cell waits for the next
-------------------------------------------

A review of the change found that a plane reset now ends a packet differently when its first or second cell is in
admission, waiting for the packer's next cell. The reset clears the packer at once, and admission takes the cut two
or three core edges later, so that cell never steps. On a copy of the bench, a 179 B packet on plane 0 with
``plane0_rst_n`` falling 7.05 plane cycles after its first beat was dropped without a count (no ``evt_spill`` or
``evt_admit``, ERROR0 +0), where the RTL of 7fef54d took the decision, sent one spilled cell and the errored closing
transfer, and counted ERROR0 +1. With the reset at 8.05 and 8.71 plane cycles the second cell waited for the third,
and the spilled packet sent one cell before its close instead of two. No data is corrupted. The interface document
now states both outcomes (a first cell that waits is dropped with its packet, a second cell that waits is not sent),
and the reference model follows it, so the ``plane_reset`` and ``reset_spill`` traces check it. The bench's own
``reset_spill`` test resets only at beats 10 to 16 and does not reach these points.

Partition run R3
----------------

The partition was laid out again on this RTL by ``make final-plane handoff-plane`` (run R3, RTL of 576686c, built
from its content-identical parent 63000fd, 4 threads, about 37 minutes) and signed off with ``--record`` at 59eb227
in one build folder with the top's run T4 below. Its abstract is byte for byte that of run T1's partition.

=================================  =========================  =========================
Figure                             Before (ec1b44a)           Run R3
=================================  =========================  =========================
Sign-off                           PASS, 27 passed            PASS, 27 passed
Cells at synthesis                 19,939                     20,239
Cell area, routed utilization      3,839.4 um2, 59.3%         3,855.5 um2, 59.6%
Setup, SS func                     +10.5 ps                   +5.7 ps
Hold, FF / TT                      +7.0 / +14.2 ps            +6.8 / +13.9 ps
Static IR drop                     0.24%                      0.26%
Power (bench workload)             13.05 mW                   13.01 mW
Branch coverage                    99.6%                      99.6%
Mutants caught, all / control      96.7% / 95%                86.7% / 95%
=================================  =========================  =========================

The flow's own reports: after the tree setup +10.4 ps and hold +30.0 ps at SS (FF hold +8.7 ps), 23,714 cells;
the ECO found nothing to repair (SS setup +7.5 ps, hold +25.9 ps, FF hold +6.8 ps), and the antenna check no net
over the ratio. The own checks on the final views: core insertion 154.1 to 163.0 ps (8.9 ps of skew), plane
insertion 149.4 to 169.6 ps (20.2 ps), 1,147 hold buffers (2.17% of the cell area), SLVT 0.84%; both scan chains
shift (1,663 and 3,245 flops) and no control output is unknown after reset. The floorplan check fails the routed
utilization, 59.6% against the plan's 58% with 1 point allowed (listed as ``own_plane_utilization``, 59.3% before).
The layout is ``runs/plane_r3_final_layout.png``.

Mutants
-------

The partition's ``mutants`` check drew 30 mutants and 20 control mutants on this RTL and caught 26 (2 more proved
equivalent) and 19. The survivors:

=====================================  ===================================================  ========================
Place                                  Change                                               Why no test catches it
=====================================  ===================================================  ========================
``rlb_cell_queue.sv:140``              bit 3 of ``cell_aux``'s reset value set              ``cell_aux`` changes only
                                                                                            while ``cell_kind`` is
                                                                                            idle, where the
                                                                                            interface gives it no
                                                                                            meaning
``rlb_admit.sv:358``                   ``q_valid`` set in reset (``rlb_admit.sv:336``       as before, only
                                       before this change)                                  ``cell_data`` changes
                                                                                            while ``cell_kind`` is
                                                                                            idle
``rlb_admit.sv:321``                   ``next_in_length`` taken as 1                        same behaviour: the
                                                                                            parser flags every last
                                                                                            beat whose count or
                                                                                            ``tkeep`` differs from
                                                                                            the header, so a last
                                                                                            cell past the header
                                                                                            length carries its bad
                                                                                            flag already
``rlb_admit.sv:322``                   ``!cell_last`` taken as 1 in ``hold_cell``           same data and order: the
                                                                                            first cell is held until
                                                                                            the good last cell
                                                                                            steps, whose release
                                                                                            pulse lets it commit in
                                                                                            the cycle in which it
                                                                                            could commit unheld,
                                                                                            unless the last cell
                                                                                            waits for a page grant
``rlb_reset_sync.sv:17`` (control)     ``u_plane_cut.meta`` never reset                     as before, the plane cut
                                                                                            ends one core edge
                                                                                            early into an empty FIFO
=====================================  ===================================================  ========================

The arguments for the two new survivors in ``rlb_admit`` were reasoned from the RTL and not run as mutants by hand.

Top with the new partition (run T4)
-----------------------------------

The partition's abstract did not change, so run T2's routed top database stands as it was placed and routed. In a
copy of run T2's build folder with run R3's partition, ``make -o build/amur_rlb/final.odb -o
build/amur_rlb/final.def -o build/amur_rlb/final.v -o build/amur_rlb/final.spef final-plane handoff-plane
handoff-top report-top`` at 59eb227 merged run R3's GDS into the top's GDS (KLayout: no orphan cell) and wrote the
top's views and reports again against run R3's views. Nothing of the top's placement or wiring was redone. This is
run T4. A top that ``make`` rebuilds from main is laid out anew against run R3's views; that run has not been made.

The top's figures are those of run T2 but for the partition's port timing: setup -404.7 ps and hold -68.6 ps at SS
(TNS -174.9 ns against -172.9), FF hold -64.8 ps, SRAM write setup -210.8 ps at SS against -198.5, core insertion
540.8 to 692.9 ps at SS.

The top's sign-off at 59eb227 on run T4 gives SIGNOFF FAIL with 23 checks passed: function (bench 19 of 19, mutants
100% and 100%, coverage, gate-level simulation), equivalence, ``rtl``, crossings, constraints, power, routing, DRC
and LVS among them. Open under their rows are ``ir`` (7.66% on VDD, 11.2% on VSS, as run T2), ``slack``,
``clocks``, ``electrical`` and the die-area goal. ``levels`` failed: the partition's sign-off ran beside the top's
and had not ended when the top's began, and ``signoff run signoff/amur_rlb.toml --only levels`` afterwards passes
(``rlb_plane`` judged by its own run on the same GDS and RTL). ``record`` fails because ``runs/signoff.csv`` still
holds run R1's top figures; the top has not been signed off with ``--record`` since.

The own checks on run T4's final views: the gate-level reset and the shift of all 12 top chains (1,663 to 4,105
flops) and both partition chains pass; the top's floorplan check passes; the level figures fail on the top's core
insertion (502.3 to 739.3 ps with SRAM and partition pins) and skew (237.1 ps), as on run T2; the flat timing fails
at every corner and mode on the top's core tree and paths (skew across levels 165.1 ps at SS) and passes the plane
clocks (149.8 to 170.0 ps, 20.2 ps at SS). ``make own-checks`` stops its floorplan check at the partition's routed
utilization, so the top's was run by hand, after ``make build/rlb_plane/rlb_plane.lef`` wrote the placed abstract
that it reads (the same as the routed one).

A local ``.ci/run`` on a clean clone of 59eb227 passed (``test: every step passed``).
