A plane reset after a packet's last beat, and the cell queue's fifth place
=========================================================================

The interface specification (Interface, clocks, modes and resets) says that a packet whose last beat arrived before a
plane reset is still cut only if its last cell had not passed admission, which is the case when the reset falls less
than 7 to 9 core cycles after its last beat at the plane input. A reset 9 core cycles or more after a good in-window
packet's last beat therefore leaves the packet complete. On the RTL of 576686c (DR-31) it did not: a good packet of
168 B on plane 2, alone, with ``plane2_rst_n`` asserted 9.38 core cycles (8.0 ns) after the plane edge that took its
last beat, was counted in ERROR2 and never released.

Cause
-----

Admission lets a packet's first cell step only when the packer holds the second, and pushes it held when the packet
has three cells or more. The second cell steps when the packer holds the third, and the release follows a cycle later,
registered. A held cell's bank slot can come round while it is held, and the cell then waits a whole rotation (N core
cycles) after the release. The cells behind it filled the 4-place cell queue and admission's push register, and the
packet's last cell waited in admission until the cut reached it, so the packet was rewound.

A trace of plane 2's admission (A) and cell queue (Q) on the RTL of 576686c at N = 8, for a 175 B packet (six cells)
with a reset 10.12 core cycles after its last beat at 447.2 ns (bench run ``+test=reset_tail +seed=1``, with display
lines added to a scratch copy of the two modules; ``nb`` is the bank whose slot the queue can take, ``cbank`` the
oldest cell's bank, idle cycles left out)::

    A u_admit 445.692 cv=1 first=1 idx=0 last=0 cell_valid=1 step=1 hold=1 cut=0 out_free=1 qv=0
    Q u_cell_queue 446.545 nb=6 push=1 qh=1 rel=0 wp=0 cp=0 rp=0 holding=0 commit=0 cbank=0 ready=1 send=0
    A u_admit 448.251 cv=1 first=0 idx=1 last=0 cell_valid=1 step=1 hold=0 cut=0 out_free=1 qv=0
    Q u_cell_queue 448.251 nb=0 push=0 qh=1 rel=0 wp=1 cp=0 rp=0 holding=1 commit=0 cbank=0 ready=1 send=0
    Q u_cell_queue 449.104 nb=1 push=1 qh=0 rel=1 wp=1 cp=0 rp=0 holding=1 commit=0 cbank=0 ready=1 send=0
    Q u_cell_queue 453.370 nb=6 push=0 qh=0 rel=0 wp=4 cp=0 rp=0 holding=0 commit=0 cbank=0 ready=0 send=0
    Q u_cell_queue 455.075 nb=0 push=0 qh=0 rel=1 wp=4 cp=0 rp=0 holding=0 commit=1 cbank=0 ready=0 send=0
    A u_admit 455.928 cv=1 first=0 idx=5 last=1 cell_valid=0 step=0 hold=0 cut=0 out_free=0 qv=1
    A u_admit 457.634 cv=1 first=0 idx=5 last=1 cell_valid=0 step=0 hold=0 cut=1 out_free=1 qv=1

The first cell's slot (bank 0) comes in the cycle that the second cell steps (448.251 ns), the release reaches the
queue a cycle later, and the cell commits a rotation later (455.075 ns). From 453.370 ns the queue is full with cells
0 to 3, cell 4 waits in the push register, and the last cell waits in admission with no room until the cut reaches it
at 457.634 ns.

Releasing in the step's own cycle does not remove this. A trial with the release taken combinationally from the step
(not kept) still cut 6 of 384 packets of 161 to 187 B at N = 8 (seeds 1 to 4): there the slot passed one cycle before
the second cell's step, while the packer was still assembling the third cell, which a release cannot precede. A packet
that may end bad by its third cell must not take a bank slot (DR-31), so the first cell cannot commit before the third
cell is in the packer, and the wait of up to a rotation after that stays.

Mend
----

The cell queue has five places (``rlb_cell_queue``, ``DEPTH``), enough for the cells that arrive at line rate while
the first one waits, so they no longer keep the packet's last cell in admission. The hold, its registered release and
its cancel are unchanged, so a packet that ends bad within three cells still takes no bank slot (bench ``rewinds``
passes). Pointers count to twice the depth, and each quarter's read select counts modulo the depth.

Probes of the bench test ``reset_tail`` (96 packets a run, seeds 1 to 8, 768 packets a row) on the RTL before the
mend, on a 6-place queue and on the 5-place queue that was kept, all with the registered release. A row with the
reset one plane cycle earlier (``+tail_lead=6``, 7.5 to 9.0 core cycles after the last beat) finds where the cuts
end; the kept test resets 9.0 to 10.4 core cycles after the last beat::

    RTL               N   bytes      reset 9.0 to 10.4: cut   reset 7.5 to 9.0: latest cut
    576686c           8   161-187    55 of 768, up to 10.45   not run
    576686c           8   33-1024    3 of 768, up to 9.75     not run
    576686c           7   161-187    22 of 768, up to 9.92    not run
    576686c           7   33-1024    2 of 768, up to 9.75     not run
    6 places          8   161-187    0 of 768                 8.34
    5 places (kept)   8   161-187    0 of 768                 8.34
    5 places (kept)   8   33-1024    0 of 768                 8.34
    5 places (kept)   7   161-187    0 of 768                 8.39
    5 places (kept)   7   33-1024    0 of 768                 8.34
    5 places (kept)   6   161-187    0 of 768                 8.44
    5 places (kept)   6   33-1024    0 of 768                 8.34

Every other packet of a run follows one of 33 to 512 B on the same plane without a gap. The bench's scratch builds of
these probes are the ``make test-banks`` build at the bank count shown, outside the repository.

Tests
-----

The bench test ``reset_tail`` sends 96 good in-window packets of 161 to 187 B (six cells) over the four planes in
turn, every other one right behind a packet of 33 to 512 B, each followed by a plane reset at minimum length 9.0 to
10.4 core cycles after its last beat at the plane input (6 plane cycles plus 0.02 to 0.98 of one after the edge that
takes it), and a start at a varying core cycle. It fails when a packet is not released, and when the bench's own
timing put a reset earlier than 9 core cycles. It runs in the sign-off's bench run
``+test=plane_reset,reset_spill,reset_tail`` at both levels and in ``make test-banks`` at 6 and 7 banks. On the RTL of
576686c it fails at 8 banks (seed 1: 3 of 96 packets cut, 9.41 to 10.12 core cycles after their last beat); on the
mended RTL it passes at 6, 7 and 8 banks.

The cell queue's unit bench now checks that the queue is full only with five cells held; with four places it fails
(11 errors at the first seed). ``make test-trace`` agrees with the reference model on all twelve runs, the new one
included, and ``make test-banks`` passes every run at 6 and 7 banks.

The partition's core
--------------------

The partition's floorplan sized its core from the synthesized area at 58%, which for this RTL (5,184 flops, 276
more) asks for 101.250 by 67.500 um where the top is drawn around 98.874 by 65.880 um. The floorplan now keeps that
core (``core_size``) and stops if the placed estimate would fill more than 62% of it; this RTL fills 60.5%. The 565
pin shapes at the floorplan are the same as run T4's partition's.

Partition run V1
----------------

The partition was laid out again from synthesis on this RTL (394f21f, flow of main, 4 threads) and signed off with
``--record`` at bd1bf7c (``signoff run signoff/rlb_plane.toml --record``): SIGNOFF PASS, 27 checks passed. Its
abstract is the same, byte for byte, as that of run R3's partition, against which run B1's top was placed and routed.

================================  ==========================  ==========================
Figure                            Run R3 (576686c)            Run V1 (this RTL)
================================  ==========================  ==========================
Cells at synthesis                20,239                      20,529
Flops at the floorplan            4,908                       5,184
Core (um)                         98.874 x 65.880             98.874 x 65.880 (kept)
Cell area (sign-off)              3,855.5 um2                 4,047.1 um2 (24,239 cells)
Cell area over the core           59.2%                       62.1%
After the tree (SS setup / hold)  not in this record          +8.2 / +29.2 ps (FF hold +9.4 ps)
Global route (SS setup)           not in this record          -0.5 ps
Detailed route                    0 violations                0 violations; the ECO found nothing to repair
Sign-off setup (SS func)          +5.7 ps                     +2.6 ps
Sign-off hold (worst, FF func)    +6.8 ps                     +8.1 ps
Static IR drop                    0.26%                       0.265% (1.86 mV)
Power (sign-off workload)         13.0 mW                     13.6 mW
Mutants caught, all / control     86.7% / 95%                 90% (27 of 30, 2 more shown equivalent) / 95%
Coverage, lines / branches        100% / 99.6%                100% / 99.6%
================================  ==========================  ==========================

The four mutants that survive are among those listed before (``rlb_admit.sv:358``, ``:321``, ``:322`` and the
control draw's ``rlb_reset_sync.sv:17``); the earlier ``rlb_cell_queue.sv`` survivor, a bit of ``cell_aux`` set in
reset, was not drawn this time. The partition's layout as its final stage draws it is
``runs/plane_v1_final_layout.png``.

Top run B2
----------

Run B1 (``runs/queue_supply.rst``) had laid the top out on the grid with the descriptor SRAMs' supply bridges from
run T4's scan database through the global route, against run R3's partition views. Since run V1's abstract is the same
as run R3's, run B2 took run B1's global route on: the detailed route (24 passes, 1 h 41 min on 8 threads, 30.8 GB at
its peak; 48,919 violations after the first pass, 13,909 after the second, 131 after the twelfth and 2 after the
last), the antenna check
(no net over the ratio), fill, extraction, the ECO stage with the repair off, the final database, GDS, views and
reports against run V1's partition, with the flow of main. Its synthesized netlist is byte for byte that of a new
synthesis of the top at this RTL.

The route leaves 2 markers, an M3 spacing between ``net24879`` and a VDD strap at (147.418, 198.990) and
(147.418, 199.530) um. The ECO stage routes markers again only with its repair, so they stand in the final database.
A trial on the filled database (not kept, 4 threads) unrouted that net and routed it again incrementally: the detailed
route stopped at its first pass on a pin without access point (DRT-1231,
``u_release_out.g_slot[14].data[173]_reg/SE``), and with that pin's net unrouted as well it passed the pin access but
was stopped at 40% of its first pass (18 violations open, 32 GB) to leave memory for the sign-off.

The top's sign-off at bd1bf7c, after run V1's (``signoff run signoff/amur_rlb.toml --record``, 10 jobs, 1 h 54 min):
SIGNOFF FAIL, 23 checks passed. Failed: ``routing`` (the 2 markers) and ``ir``, whose drop items both pass and which
failed only on the pending row of the drop miss, now removed. Open under their rows: slack, clocks, electrical and the
die-area goal. ``levels`` passes, since run V1's sign-off had judged the partition's GDS first, and ``record`` wrote
the top's figures into ``runs/signoff.csv``.

===================================  =====================================  =====================================
Figure                               Run T4 (run T2's route, no bridges)    Run B2 (run B1's route, bridges)
===================================  =====================================  =====================================
Static IR drop, VDD / VSS            7.66% / 11.2% (partitions at 0 mW)     1.41% (9.88 mV) / 1.62% (11.4 mV)
Power (sign-off workload)            132.9 mW (partitions at 0 mW)          194.3 mW
Setup, SS / TT / FF func             -404.7 / -127.9 / -10.5 ps             -306.0 / -67.0 / +34.6 ps
Hold, SS / TT / FF func              -68.6 / -67.6 / -64.8 ps               -80.4 / -72.4 / -68.6 ps
Slew, pins over at SS / TT / FF      390 / 89 / 65                          341 / 61 / 40
Port registers off the mean (SS)     1 of 882                               62 of 882
Core insertion, top registers (SS)   540.8 to 692.9 ps (run T2)             565.4 to 767.5 ps (own check)
Core skew across levels (SS)         165.1 ps                               145.6 ps (TT 119.2, FF 101.1)
Routing markers                      0                                      2
DRC, LVS                             pass, pass                             pass (270 of 1,350 windows), pass
Cell area                            13,475 um2                             13,730 um2
===================================  =====================================  =====================================

The worst setup path runs from ``u_crossbar.select_copy[1][2]`` to ``buf_data[156]`` at SS, and the worst hold path
from ``u_descq_0.input_data[20]`` to the scan input of ``u_release_out.g_slot[10].data[100]``; nothing is repaired
after the tree and global route. The own checks on run B2 and run V1 (``make own-checks`` with the final databases
held): gate-level reset and scan shift pass at both levels (top chains of 1,663 to 4,105 flops, partition 1,663 and
3,521); the partition's figures pass (core 154.8 to 165.1 ps, 10.3 ps of skew; plane 148.7 to 164.2 ps, 15.5 ps;
hold buffers 2.03%; SLVT 1.69%) and its outline check fails on the routed utilization of 62.5% against the plan's
58%; the top's figures fail on core insertion and skew; the flat timing fails at every corner and mode on the top's
core tree and paths and passes the plane clocks (149.1 to 164.6 ps, 15.5 ps at SS). The top's outline check did not
run, since the make recipe stopped at the partition's. The top's layout is ``runs/top_b2_final_layout.png``.
