Packer wait and reset mutants
=============================

The sign-off's ``mutants`` check on the RTL of a73b59b passed at both levels and left three survivors that the
bench did not catch:

=========  ==================================  =============================================  ==========================
Draw       Place                               Change                                         Outcome
=========  ==================================  =============================================  ==========================
top        ``rlb_cell_pack.sv:67``             ``cell_first`` loaded in every cycle, not      fails the new
                                               only when a cell completes                     ``rewind_wait`` test
partition  ``rlb_admit.sv:336``                ``q_valid`` is 1 while admission is in reset   no port that the interface
                                                                                              defines differs
partition  ``rlb_reset_sync.sv:17`` (control)  ``u_plane_cut.meta`` keeps its value in reset  no port differs
=========  ==================================  =============================================  ==========================

The RTL, unchanged since a73b59b, stays as it is. The ``errors`` run of both levels' bench lists is now
``+test=errors,rewind_wait``, so the bench keeps its twelve runs.

How the mutants were run
------------------------

Each mutant was applied by hand to a copy of the RTL outside the repository, in the RTL's own terms:
``q_valid <= 1'b1`` in the reset branch of the push register; ``u_plane_cut`` made an instance of a copy of
``rlb_reset_sync`` whose reset branch sets only ``rst``; ``cell_first`` assigned outside ``if (complete)``. The bench
was built on each copy with Verilator 5.046 as ``make test-trace`` builds it (unit benches' SRAM and clock gate
models, ``--assert``, ``-O0``, about a minute on two cores), and run with ``+verilator+seed+1`` and
``+period_ns=0.853`` from zeros, ones and a random start (``+verilator+rand+reset+0``, ``1`` and ``2``). Each run
takes 2 to 21 s.

First flag reloaded while a cell waits
--------------------------------------

While a cell waits in the packer (``cell_valid`` high, ``cell_ready`` low) the packer takes no beat, so
``half_valid`` is 0 and the mutant loads ``beat_first``, the flag of the FIFO's read register. That register holds
the waiting cell's own second beat or the next beat. A waiting first cell of a packet of 33 B or more therefore
reaches admission as a middle cell, and admission discards it and the rest of its packet without a decision. A
waiting last cell with the next packet's first beat behind it reaches admission as a first cell.

A cell waits in the packer only while admission holds the cell before it, which needs a full cell queue. A plane's
cells go to consecutive addresses, and the slots of consecutive banks come in consecutive cycles, so at line rate the
queue seldom fills. A probe in a copy of the packer counted 2 waiting cycles and no differing flag over the twelve
runs. A rewind breaks the sequence. It returns the write position to the bad packet's first bank, whose slot comes
back only after a whole rotation, and the packets behind it fill the queue for a few cycles.

The new test ``rewind_wait`` sends eight rounds on each plane, all four planes at once: one admitted packet of 33 to
48 B with a bad CRC, six good ones back to back behind it, and a gap of 20 to 27 plane cycles that steps the slot
phase of the next round. The bad packets carry PSNs 400 and more ahead of E, inside the window, so each is admitted.
The test checks that ADMITp rises by 56 and ERRORp by 8 on every plane, and its final checks hold every good packet
to its release in order. The probe counted 4, 9, 9 and 9 waits with a differing flag on planes 0 to 3 in the run at
seed 1, and 2 to 12 per plane at seeds 1 to 8.

The test stays clear of the listed fault ``bench_rewinds``, which needs bad packets back to back: three on plane 1
overflow its input FIFO (``make test-rewinds``). With one rewind per round the FIFO's write side counted at most 5 of
its 8 entries in the combined run at seeds 1 to 8, against 3 to 4 in the ``short`` run.

On the mutant, from all three starts::

    $ obj_m67/amur_rlb_tb +verilator+seed+1 +verilator+rand+reset+1 +test=errors,rewind_wait +period_ns=0.853
    BENCH FAIL [34189.520 ns, core cycle 40081] plane 0 admitted 55 of 56 packets and counted 8 of 8 errors
    BENCH FAIL [34233.023 ns, core cycle 40132] plane 1 admitted 52 of 56 packets and counted 8 of 8 errors
    ...
    BENCH FAIL [36497.737 ns, core cycle 42787] frame 284 (plane 1, type 0, PSN 13200606, 35 B, good) was not released (outcome 0, source -1)
    ...
    BENCH FAIL

On the RTL the same run reports ``plane 0: ADMIT0 +56, ERROR0 +8`` and likewise for planes 1 to 3, and ends in
``BENCH PASS``.

Push register valid in reset
----------------------------

No port that the interface defines changes, for these reasons:

* Admission and the cell queue take the same core reset, so while it holds, the queue's pointers stay at 0 and the
  set flag leaves nothing behind.
* In the first cycle after the reset the flag is still 1 and the empty queue is ready, so the queue takes one entry of
  kind 0 (idle) with ``q_last`` and ``q_aux`` at their reset values of 0, and admission clears the flag in the same
  cycle. An entry that is not a bank write commits at once and raises no ``cell_plan``. It leaves three cycles later
  as ``cell_kind`` 0, ``cell_last`` 0 and ``cell_aux`` 0, which the output register holds after reset anyway. Only
  ``cell_data`` changes, taking ``q_data`` in an idle cycle. The interface gives ``cell_data`` only for a cell, and the
  top loads it only for a bank write (by ``cell_plan`` and the slot), a spill cell or a configuration cell.
* The entry holds a place in the queue for three cycles. No cell can arrive then, because a core reset holds every
  plane side in reset until RESET_END, 16 plane cycles after ``core_rst_n`` rises, while the partition's core side
  leaves reset at the third or fourth core clock edge. The queue's indices run one place on, which changes no order,
  and ``cell_last`` stays 0, so the descriptors' send targets do not move.

Plane cut released one edge early
---------------------------------

The mutant keeps ``meta`` at its value after the last release, 0, so the plane cut falls at the first core clock edge
after ``plane_rst_n`` rises instead of the second. Its assertion does not change. No port changes, because:

* The cut resets only the FIFO's read side, the cell packer and ``read_ready_ack``. Admission takes its own cut from
  its own synchronizer, and a core reset holds the same logic through ``core_rst``.
* A plane reset is held for at least 16 plane cycles, and the write side enters reset at the second plane edge after
  the fall and leaves at RESET_END. When the read side leaves reset, the write pointer is 0 and stays 0 for more
  than 12 plane cycles, so the FIFO is empty and the read side and packer are in their reset state one cycle longer
  either way.
* ``read_ready_ack`` rises a cycle earlier. The plane side waits for both the acknowledgment and its count of 12 plane
  cycles after its own reset ends, and the acknowledgment arrives within about six, so the count sets RESET_END
  either way.

A plane reset shorter than the minimum, for which the interface gives no behaviour, was not tried. It could leave the
write side out of reset, and the early release would then pop a beat a cycle early.

Port comparison
---------------

To back both arguments, copies of the top were given a monitor that prints the release and spill ports, the
partitions' other ports, and their ``cell_kind`` and ``cell_data`` whenever they change. The twelve runs of the
RTL and of each mutant were compared line by line from all three starts.

==========================  ===================  ==========================  ===========================================
Build                       Release and spill    Partition ports other       Partition ``cell_data``
                            ports                than ``cell_data``
==========================  ===================  ==========================  ===========================================
``q_valid`` set in reset    same in 36 runs      same in 36 runs             differs only while ``cell_kind`` is 0:
                                                                             after each core reset of ``core_reset``,
                                                                             and from the random start until a plane's
                                                                             first cell
``meta`` not reset          same in 36 runs      same in 36 runs             same in 36 runs
==========================  ===================  ==========================  ===========================================

A probe at the cut's release in ``plane_reset,reset_spill`` found the mutant's cut released 0.853 ns earlier at 64
of the partitions' releases (at all of them from zeros, and all but the first from ones or the random start, where
``meta`` starts at 1). At every release of the RTL and of the mutant the write side was in reset and the FIFO's
pointers, its synchronized write pointer and its read register were empty, and the plane sides left reset at the
same times.

Results
-------

==============================  ================================  ==============================================
Build                           Bench of 41e1702, twelve runs     This bench, twelve runs
==============================  ================================  ==============================================
RTL                             pass (ones)                       pass from zeros, ones and a random start
``cell_first`` reloaded         pass (ones)                       ``errors,rewind_wait`` fails from all three
                                                                  starts (``rewind_wait`` alone also fails)
``q_valid`` set in reset        pass, 36 of 36                    pass, 36 of 36, ports as above
``meta`` not reset              pass, 36 of 36                    pass, 36 of 36, ports as above
==============================  ================================  ==============================================

``make test-trace`` passed all twelve runs on this change, each trace agreeing with the reference model and each run
ending in ``BENCH PASS`` (1 min 54 s on three cores, build included). The ``errors,rewind_wait`` run takes 6.8 s in
that build against 5.8 s for ``errors`` alone, and simulates 36.0 us against 33.2 us.
The sign-off's own build passes the partition's runs with the new one among them (13 min 22 s with 4 jobs, most of
it the bench's build):

.. code-block:: text

   $ signoff run signoff/rlb_plane.toml --only design,bench --out build/so/rlb_plane -j 4
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 800 s
   figures: bench_release_gbps=398.4

In that build the ``errors,rewind_wait`` run takes 1.3 s and all twelve runs 16 s together. The sign-off's
``mutants`` check was not run on this change, so its own verdict on the packer mutant is not yet seen. The top's
``design,bench``, coverage and gate-level simulation were not run either.
