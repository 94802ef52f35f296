Spill stalls, partition bank count and the plane cut
=====================================================

Four faults of the RTL, found at the top's ports and in the partition's crossings, were mended in one change, and
both levels were laid out again on it. Each fault has a test that fails on the RTL before the change (main at
f382744) and passes after it. The bench runs below are ``signoff run signoff/amur_rlb.toml --only design,bench`` and
``make test-banks`` (Verilator 5.046); the figures of the cases come from a scratch driver at the ports that was not
kept.

====================================  ======================  ===============================================  ===========
Fault                                 Test                    Before                                           After
====================================  ======================  ===============================================  ===========
Late packets waiting for a stalled    bench ``late_stall``    20 packets took 547 core cycles beside late      PASS
spill port stop the release head      (cases a and b)         copies, 202 without them; with ``spill_tready``
                                                              low 8 of 16 released, EXPECT stuck at x+9, 9
                                                              late copies left on spill
                                      bench ``late_load``     nothing released for 2,000 core cycles 3,512     PASS
                                      (case c)                into the stall; 550 of 1,200 PSNs never
                                                              released
N_BANKS not passed to the partitions  ``make test-banks``     N = 6: a 64 B packet equal to E not released     PASS at 6
                                      (``banks`` and four     within 200 core cycles; other runs stop on the   and 7
                                      short runs at N = 6     CDC FIFO assertion (``rlb_cdc_fifo.sv:68``)
                                      and 7)
Plane reset asserted asynchronously   sign-off                the entry naming admission's own synchronizer:   PASS 12/12
into admission's next-state logic     ``crossings`` of        no match; with four stages on the chain that
                                      ``rlb_plane``           admission used: ``plane_cut_reg`` feeds 1,342
                                                              loads
A plane-reset close of a spilled      bench ``reset_spill``   ``spill_tkeep`` 0x00000001 on the closing        PASS
packet carries a stale byte           (7 reset points on      transfer at every point and plane, a wrong
                                      each plane)             byte at three of them
====================================  ======================  ===============================================  ===========

Release head and spill stall
----------------------------

The head stopped every rule while any plane's consumption order list held 7 of its 8 entries. A late packet's entry
waits for its read, which waits for places in the buffer source's queue, which only ``spill_tready`` frees, so one
plane's late copies stopped the release of every plane. A held late packet also held every later page of its plane,
and the SPILL_TIMEOUT cut acted once a stall: after it, the closing transfer waited for ``spill_tready`` and the other
held packets were never cut.

Now a full list stops only pops from its own plane (``order_room`` per plane). When ``spill_tready`` has been low for
SPILL_TIMEOUT cycles while late packets are held, the buffer source drops every one: the packet being read closes
with its errored transfer of ``tkeep`` 0, the others are freed without a transfer and their order entries are credited
at once, and until ``spill_tready`` is next high rule 1 frees each late packet at its pop. LATE_SPILLED counts at a
late packet's first cell read, so each late packet counts once, in LATE_SPILLED or LATE_FREED.

===============================================  ===============================  =================================
Case at the ports (SPILL_TIMEOUT 256)            Before                           After
===============================================  ===============================  =================================
(a) 20 originals, 3,000-cycle stall              10 of 21 released in the stall,  21 of 21 in 204 cycles
                                                 the rest after it (3,443)
(a) 12 originals, 12,000-cycle stall             10 of 13 in the stall (12,235)   13 of 13 in 129 cycles
(b) 20 originals, ``spill_tready`` high          487 cycles                       209 (208 without the copies)
(c) 1,200 PSNs, 17,500-cycle stall, 3 seeds      534, 524 and 427 PSNs lost       none lost
Longest late hold in a stall                     up to 17,372 cycles              SPILL_TIMEOUT + 2
===============================================  ===============================  =================================

A long late packet still holds its own plane while ``spill_tready`` is high: with a 4 KB late copy ahead of 40
small packets on one plane, their release took 409 core cycles against 94 without the copy, before and after the
change, since the buffer source reads about 0.4 cells a cycle beside release reads.

Bank count
----------

The top instantiated the partitions without a parameter, so they kept N_BANKS = 8 while the top stepped the bank
slots over N banks. The four instances now take the top's N_BANKS. At N = 7 the crossbar and the read scheduler sized
their row-copy groups as N / 2 rounded down, so bank 6 was never read; both now round up. The partition is hardened
at N = 8 only. Its sign-off tests it in its place, in the top's bench, and the first sign-off of the change failed
there: ``design`` counted the four parameter lines as overrides by the bench, and ``gatesim``, ``power`` and ``ir``
could not build the bench (``%Error-PINNOTFOUND: rtl/top/amur_rlb.sv:233:6: Parameter not found: 'N_BANKS'``),
since the partition's netlist has no parameter. The sign-off's method for levels instantiates a hardened block with
no parameter override. The partition's bench now reads ``tb/amur_rlb_plane_bench.sv``, the top's RTL with the
partitions instantiated without a parameter, which ``scripts/plane_bench_top.py`` writes, and ``make
test-plane-params`` fails unless that copy is current and the top's N_BANKS default equals the partition's (seen to
fail on a copy edited by hand and on a top default of 6). The partition's bench runs are now the top's twelve.

Plane cut
---------

Admission took the plane cut from the reset synchronizer whose output asserts at once, as data of its next-state
logic. It now has a reset synchronizer of its own that feeds only a two-flop synchronizer, so the cut reaches
admission on a ``core_clk`` edge, two or three edges after the fall. The FIFO read side and the cell packer keep the
asynchronous copy, which holds them for many cycles, and the packer's fields now load without reset so that a valid
cell is always whole. A packet is now cut when the reset falls less than 7 to 9 core cycles after its last beat,
against 9 to 11 before (scratch sweep of a 64 B packet: cut from 5.5 to 7.75 ns, released from 8.0 ns, against 7.25
to 9.5 and 9.75 ns). The crossing entries of the partition name every use of ``plane_rst_n``.

Closing transfer
----------------

A plane-reset close, and the last cell of a spilled bad packet that runs past its header length, loaded the push
register with one byte. Both now set ``cell_aux[7]`` (no byte), which the top's spill unit takes as ``spill_tkeep``
0.

Bench and model
---------------

The bench runs stay twelve, the sign-off's limit: the new tests join existing runs (``short,banks``,
``plane_reset,reset_spill``, ``spill,late_stall,late_load``). The reference model and its checker follow the change,
and take as free what the interface leaves free: a packet whose last cell meets the plane cut, the number of cells
before a plane-reset close, and whether a late packet popped while others are read is held. A sweep of seeds 1 to 8
over every run found three bench faults, fixed (a watchdog, a packet dropped whole without a transfer left out of a
count, a core reset that fell on a clock edge), and trace disagreements at seeds other than the listed ones, which
the runs of f382744 show too: the model's plane spill source sends a closing transfer where a first cell finds no
room and closes a cut packet on the cell that found none. Those stand as open items of the model.

The sign-off's ``mutants`` check on the change catches enough (PASS) and leaves one survivor, the cell packer's first
flag reloaded in every cycle (``rlb_cell_pack.sv:67``), which differs only while a cell waits in the packer for
admission. A probe counted no such cycle with a differing flag in the listed runs. A test that makes cells wait,
``rewinds`` (admitted CRC-bad packets of 33 to 48 B back to back, then good ones), found a fault of its own instead:
three such packets on plane 1 overflow the plane's input FIFO (``rlb_cdc_fifo.sv:68`` at 685 ns, seed 1), and the
RTL of f382744 stops at the same place. Each rewind sends the next first cell to the rewound packet's bank, whose
write slot comes every 8 core cycles. The test stays in the bench, outside the sign-off runs, as ``make
test-rewinds``, and the fault stands as ``bench_rewinds`` in ``signoff/pending``.

Layout and sign-off
-------------------

The partition was built again from synthesis on the RTL of a73b59b (``make final-plane handoff-plane``, 33 minutes)
and signed off with ``--record`` at c4b2123:

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed      drop/VSS 0.24171 % (at most 1)
   PASS  mutants      2 of 2 items passed      29 of 30 caught, control 19 of 20
   figures: synth_cells=19939 cell_area_um2=3839.4 power_mw=13.046 setup_slack_ns=0.010498 hold_slack_ns=0.007034
   SIGNOFF PASS rlb_plane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

``lock`` was not applicable because that run's worktree had no locked limits beside it; ``signoff lock`` passes in
the project. The core tree spans 158.2 to 169.3 ps at SS after the tree (11.1 ps of skew). The own checks on the
partition's final views were not run. The top's layout on this RTL is ``top_mends_route.rst``.
