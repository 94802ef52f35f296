Admission unit bench
====================

The unit bench ``tests/unit/rlb_admit_tb.sv`` drives ``rlb_admit`` with the cell packer in front and the cell queue
behind, and models the top's side of the partition ports. After a directed booking case and 400 short packets at the
plane rate it sends 6,000 random packets with bad packets, plane-reset cuts and one core reset among them. It had not
been part of ``make test``. Every run below is on the RTL of 158967f, which is unchanged, built with Verilator 5.046.

The stall
---------

The run that showed the fault was the bench as committed at c979d9b, with the default seed:

.. code-block:: sh

   verilator --binary --timing -j 2 --top-module rlb_admit_tb -Mdir build/unit/rlb_admit \
     tests/unit/rlb_admit_tb.sv rtl/plane/rlb_admit.sv rtl/plane/rlb_cell_pack.sv rtl/plane/rlb_cell_queue.sv
   build/unit/rlb_admit/Vrlb_admit_tb

::

   rlb_admit_tb: 4000 packets sent: 2426 admitted, 1079 spilled, 439 dropped, 219 cuts
   ERROR at cycle 147531: no beat taken for 5000 cycles
   FAIL rlb_admit_tb: stalled

The packet in progress was serial 7849, a data packet of 94 bytes whose header gave a length of 19. The bench cut it
early with a plane reset. Its first cell had passed admission (``busy`` was 1), and the bench waited for the decision
event of that packet before cutting. The partition discards a packet with a bad header at its first cell and pulses
no ``evt_admit``, ``evt_spill`` or ``evt_drop`` for it, so the wait never ended.

The interface document named the three events for data packets only and did not say whether a data packet with a bad
header takes one. The reference model ran admission for it like any data packet, so it counted one of ADMIT, SPILL and
DROP and could send the packet to the spill port. The partition's choice was kept, because admitting a packet on a
length outside 20 to 4096 bytes would book pages on a length that the partition cannot enforce. The interface
document now states that only a data packet with a good header takes a decision event (DR-22), and the model was
changed to match, with a test of a header length of 18 and of 4100. The RTL was not changed.

Bench faults found on the way
-----------------------------

With the wait corrected, runs from other seeds (``+verilator+seed+N``) showed three more faults of the bench:

* A configuration cell was missed, and every later one then differed (seeds 1, 5, 23 and 40 with the bench of
  c979d9b, and 3, 5 and 6 once the first wait was corrected). An early cut waited only while ``busy`` was 1, so a one-cell packet still in the packer or the admission
  register ahead of the cut packet was cleared too. The bench now waits until the last cell of the packet whose last
  beat entered the packer has passed admission. A miss of one error event at seed 7 went away with this fix, and its
  cause was not traced separately.
* The directed booking case failed with "directed packet left the window" (seeds 4 and 32), because the bench's
  process that moves E made E invalid during the case. That process is now held for the length of the case.
* Seed 84 stalled after the first fix, because the packets of the plane-rate phase were not counted as sent. The
  bench now follows the packets at the beat port.

The bench also gained a check that every data packet with a good header takes exactly one decision event, in the
cycle after its first cell passes admission, and that no other packet takes one, and a check that at least one data
packet with a bad header reached admission.

Results
-------

======================================  ==================================  ==================================
Run                                     Bench of c979d9b                    Bench after the fix
======================================  ==================================  ==================================
Default seed                            stalled at cycle 147,531            PASS, 73 bad headers without event
Seeds 1 to 40 (with ``--assert``)       10 pass, 25 stall, 4 configuration  40 pass
                                        misses, 1 window miss
Seeds 1 to 300 (with ``--assert``)      not run                             300 pass
``N_BANKS`` 6 and 7, seeds 1 to 3       not run                             6 pass
``make test-unit`` (seeds 1 to 8)       not a target                        pass in 14 s (build 10 s)
======================================  ==================================  ==================================

Each new check was seen to fail on a bad input, through ``make test-unit`` with ``ADMIT_SOURCES`` pointed at an
edited copy in the build folder:

=====================================================================  ==============================================
Edited copy                                                            Failing line
=====================================================================  ==============================================
``evt_drop`` on ``header_type == TYPE_DATA``, not ``type_data``        packet 3864 of kind 0 and header length 4 took
                                                                       1 decision events
``evt_drop`` tied to 0                                                 packet 306 of kind 0 and header length 37 took
                                                                       0 decision events
``evt_spill`` on ``current_valid`` in place of ``step``                decision event without a first cell
Bench without header lengths below 20 or above 4096                    no data packet with a bad header reached
                                                                       admission
Bench of c979d9b                                                       stalled (seed 2), configuration cell differs
                                                                       (seed 1), so ``make test-unit`` fails
=====================================================================  ==============================================

The bench is not part of the sign-off command's ``bench`` check, whose benches must have the design's top, so its
runs count toward neither coverage nor mutants. ``make test`` runs it at ``N_BANKS`` 8 only. The top's bench and the
sign-off checks were not rerun, since neither the RTL nor the top's bench changed.
