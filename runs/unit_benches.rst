Unit benches in make test
=========================

``make test-unit`` ran two of the benches in ``tests/unit``, those of the admission and the spill unit. The other
twelve were built and run here as the ``unit_bench`` macro builds them (Verilator 5.046, ``--binary --timing
--assert``), and the top's read scheduler got a bench of its own. Every run is on the RTL of 8fc41a5, which was not
changed. A bench is in ``make test-unit`` once it passes four seeds there, and each was also run from further seeds
once.

Faults found
------------

Every failure below was the bench's, judged against ``doc/interface.rst`` and ``doc/plan.rst``. None was the RTL's.

* The release head, skew estimator and partition input benches stopped at the build on lint warnings of their own
  code, which the macro treats as errors. In the partition bench one was real: a byte to corrupt was picked by an
  index with a random call in a compound assignment, which can be evaluated again for the write, so a packet meant
  to be bad could come out good.
* The smoke bench of the top stopped in every run at 426 ps, its first core clock edge, on the read scheduler's
  assertion of its room flags. It held ``core_rst_n`` low from time 0, so the reset synchronizers saw no falling edge
  and left the top's reset copies low with zeroed registers until that edge. Its resets now fall 1 ps after the start,
  as in the top-level bench, and its beats are driven 1 ps after the plane edge, because a nonblocking assignment in a
  task runs as a blocking one in Verilator and raced the input register.
* With that fixed, seeds 5, 8 and 20 of the smoke bench failed in three of its five tests::

     FAIL spill: errored packet from source 3
     FAIL spill: errored packet from source 0
     FAIL PSN 0 left the block 0 times

  These are the first packets, which all four planes spill while E is unset, at 1.33 cells a cycle against the
  port's one. The specification cuts such a packet with an errored ``tlast`` when a later cell finds the plane's
  2-cell queue full, and drops a packet whole when its first cell finds no room. The bench now accounts for every
  copy sent as left whole, cut on spill, dropped (``evt_drop``) or freed as late (``evt_late_freed``).
* Seed 12 of the cell queue bench failed with ``ERROR: a cell waited 25 cycles`` (limit 24), and 2 of 60 seeds did.
  Three bank-0 cells in a row, which the bench sends after a random restart of its bank run, left at cycles 48,713,
  48,721 and 48,729, a rotation apart, as they must. The stay is now bounded by four cells in order, each within one
  rotation of the one ahead, plus the plan two cycles ahead (4 x 8 + 3 cycles), and a new check holds every queued
  cell to leave within 8 cycles of the cell ahead of it.
* Seed 24 of the page allocator bench failed with ``FAIL raise: plane 1 booked 22, expected 28``. A raise is granted
  one plane every second cycle in rotation, so with the report's register, the count and the room a plane can wait
  11 cycles, and the bench allowed 10. With a wait of 10, 7 of 200 seeds failed; with 11 none did. It now waits 12.

Read scheduler bench
--------------------

``tests/unit/rlb_read_sched_tb.sv`` drives ``rlb_read_sched`` as the head, the page allocator, the crossbar, the
release output and the spill unit would, at ``N_BANKS`` 8 and two row copies, and checks:

* every released cell is read once, at the bank and row of its plane's page chain, and lands with its slot, last
  flag, byte count and plane, each packet from an even slot;
* each read is one of the next four unread cells in release order, lands inside the 16-cell reorder buffer, and
  never meets a bank that a plane writes in that cycle;
* ``late_room`` is 1 exactly when fewer than four late packets are held, a packet being held from its pop until its
  last cell lands in the spill unit, or until its cut with no read in flight, so that the packet being read and a
  push on its way both count;
* late cells land in order with their own data and only into free places of the spill unit's 2-cell queue, a cut
  ends the packet, ``late_done`` names each packet's plane once, and ``buf_active`` is low for a cycle between two
  packets, which the spill unit needs to rearm its cut;
* a second instance with the same release traffic and no late packet issues the same release reads in every cycle,
  so late reads never delay release reads.

Each seed runs about 51,000 cycles in under a second: traffic near line rate, long spill-port stalls with and
without cuts (timeouts 12 and 1), short late packets back to back, a saturated release, a reset of 3 cycles in
mid-traffic with a packet and a late packet offered in the first cycle after it, and a drain after each part. Seed 1
reads 51,922 release and 2,475 late cells, spills 952 late packets, frees 4,423 and cuts 801, and holds four late
packets, one of them being read, for 28,465 cycles. With every plane writing in every cycle it reads::

   FIGURE read_cells_per_cycle 1.980
   FIGURE oldest_cell_wait_max 3

The requirement is 1.33 reads a cycle. The oldest unread cell is read within 3 cycles of its request or its reorder
room, the bound that the bench checks: two cycles to the bank pins and one more when its bank is written, which the
rotation allows in every other cycle only.

Results
-------

=========================  =================  ==================================  =========================================
Bench                      Seeds in make      Before                              After (seeds run once)
=========================  =================  ==================================  =========================================
``rlb_cell_pack_tb``       1 to 4             pass, not in make test              pass (1 to 40)
``rlb_cell_queue_tb``      1 to 4             pass 1 to 4, seed 12 fails          pass (1 to 60)
``rlb_crc32_tb``           1 to 4             pass, not in make test              pass (1 to 40)
``rlb_config_tb``          1 to 4             pass, not in make test              pass (1 to 40)
``rlb_crossbar_tb``        1 to 4             pass, not in make test              pass (1 to 40)
``rlb_desc_queue_tb``      1 to 4             pass, not in make test              pass (1 to 40)
``rlb_page_alloc_tb``      1 to 4             pass 1 to 4, seed 24 fails          pass (1 to 200)
``rlb_release_out_tb``     1 to 4             pass, not in make test              pass (1 to 40)
``rlb_release_head_tb``    1 (fixed cases)    build error                         pass
``rlb_skew_est_tb``        1 to 4             build error                         pass (1 to 40)
``rlb_plane_tb``           1 to 4             build error                         pass (1 to 40)
``amur_rlb_smoke_tb``      1 to 4, five       stops at 426 ps                     pass (1 to 40 of each test)
                           tests
``rlb_read_sched_tb``      1 to 4             no bench                            pass (1 to 40)
=========================  =================  ==================================  =========================================

``make test-unit`` from an empty ``build/ci/unit`` passes all 77 runs in 3 min 10 s (4 min 54 s of CPU, two
Verilator threads), most of it in the builds.

Each bench fails on a bad input
-------------------------------

Each bench was run through its own target with one RTL file replaced by an edited copy in a scratch folder outside
the repository, for example::

   make test-unit-read-sched UNIT_DIR=<scratch>/unit \
     READ_SCHED_SOURCES="tests/unit/rlb_read_sched_tb.sv <scratch>/rlb_read_sched.sv"

=======================  ==============================================================  ===================================================================
Bench                    Edited copy                                                     First failing line (seeds failing of 4)
=======================  ==============================================================  ===================================================================
``rlb_read_sched_tb``    ``late_room`` as before a2d1083 (``late_count < 3``)            ``late_room 1 with 4 late packets held`` (4)
``rlb_read_sched_tb``    write plan ignored in the pick                                  ``lane 1 reads bank 3 in a cycle in which a plane writes it`` (4)
``rlb_read_sched_tb``    reorder room ignored                                            ``issue_slot 12 on lane 0 names no unread cell at the bank and row
                                                                                         read`` (4)
``rlb_read_sched_tb``    second pick withheld while a late read is ready                 ``release reads differ from those without late packets`` (4)
``rlb_read_sched_tb``    late read beside a second pick                                  ``a lane reads several banks`` (4)
``rlb_read_sched_tb``    late read ignores the write plan                                ``lane 1 reads bank 0 in a cycle in which a plane writes it`` (4)
``rlb_read_sched_tb``    packets start at odd slots                                      ``issue_slot 15 on lane 1 names no unread cell ...`` (4)
``rlb_read_sched_tb``    late cursor keeps its next page at a crossing                   ``late cell 33 of packet 6 read at bank 0 row 252, its cell is at
                                                                                         bank 0 row 64`` (4)
``rlb_read_sched_tb``    ``late_done`` always plane 0                                    ``late_done 0001 in cycle 9, expected plane 1 in cycle 9`` (4)
``rlb_read_sched_tb``    spill credit not reduced by the last cycle's read               ``late cell lands in a full spill queue (3 cells)`` (4)
``rlb_read_sched_tb``    places 4 and 5 always eligible                                  ``seq 7 read with 4 earlier cells unread`` (3)
``rlb_cell_pack_tb``     ``cell_last`` tied to 0                                         ``ERROR: cell 3 differs at 105: first 0/0 last 0/1`` (4)
``rlb_cell_queue_tb``    write pointer steps by two                                      ``ERROR: q_ready low with 2 cells held at cycle 5`` (4)
``rlb_cell_queue_tb``    no commit in the cycle after a bank write                       ``ERROR: cell 16 left 9 cycles after the cell ahead of it`` (4)
``rlb_crc32_tb``         polynomial 0xEDB88321                                           ``FAIL: packet 1 verdict 0, expected 1`` (4)
``rlb_config_tb``        SPILL_TIMEOUT resets to 255                                     ``FAIL cycle 1: register outputs differ from the model`` (4)
``rlb_crossbar_tb``      slot counter one bank early                                     ``FAIL cycle 0: plane 0 slot 2, expected 3`` (4)
``rlb_desc_queue_tb``    read pointer steps by two                                       ``FAIL pop 4: got 098483aff`` (4)
``rlb_page_alloc_tb``    a page links to itself                                          ``FAIL chain: plane 0 page 1 links to 1, expected 5`` (4)
``rlb_release_out_tb``   low half's keep one byte short                                  ``FAIL beat before cell 2: keep ffffffff00000001`` (4)
``rlb_release_head_tb``  rule 2 ahead of rule 1                                          ``FAIL wrap: 7 events, expected 4`` (1 of 1)
``rlb_skew_est_tb``      reports of disabled planes taken                                ``FAIL cycle 1031802: burst 51: plane 1 offset 0, expected 2`` (4)
``rlb_plane_tb``         header length of 19 accepted                                    ``FAIL at 23148786 ps: beat 13238: ... bad 0, expected ... bad 1`` (4)
``amur_rlb_smoke_tb``    release keep one byte short                                     ``FAIL release: unknown PSN 7850617`` (4)
=======================  ==============================================================  ===================================================================

A cut that the late reader ignores was stopped first by the read scheduler's own room assertion, so the bench's own
check of it was not seen to fire. The write pointer stepping by two passed the cell queue bench as it stood, since
the unwritten places leave as idle cells; the bench gained the check of the queue's four places for it. The
``late_room`` of a2d1083's parent passes the smoke bench, which never holds four late packets.

What is not covered
-------------------

* The read scheduler bench models the head, page allocator, crossbar, release output and spill unit by their side
  of each interface, not by their RTL. The units together are covered by the top-level bench and the smoke bench.
* It runs at ``N_BANKS`` 8 with two row copies only.
* It does not check in every cycle that two reads are made whenever two of the next four cells have free banks
  apart. It checks the rate with every plane writing and the oldest cell's wait instead.
* The 11-cycle trip from a packet's last cell to the release port is not checked by any unit bench.
* The plan names a 4-cell reorder buffer, while ``rlb_release_out`` holds 16 cells and the read scheduler admits
  reads up to 16 cells ahead of ``rob_base``. The bench follows the RTL's 16 cells. The documents were not changed.
* The smoke bench accepts a packet cut by a plane's spill source. Whether each cut was due is checked by the spill
  unit's bench only.
* None of these benches is part of the sign-off command's ``bench`` check, so their runs count toward neither
  coverage nor mutants.
