Release rate across plane-latency arrangements
==============================================

The testbench's ``workload`` run streams packets of 128 to 4096 bytes on all four planes at line rate for about 8 us.
It places plane 2 at latency 0 and plane 1 at 781 plane cycles (1 us, the skew that the plan states), and draws the
latencies of planes 0 and 3 between them from its own generator, so the seed picks the arrangement. Seed 1 draws 521,
781, 0 and 456 plane cycles. The rate is the bytes released with PSNs between two alignment points on the latest
plane, sent 7 us apart, divided by the time between the releases of those two points. The bench now also takes
``+latencies=L0,L1,L2,L3`` in plane cycles, which replaces the drawn latencies and keeps the seed's packets. Without
it the run is unchanged: the sign-off ``bench`` check on this tree passes 19 of 19 items with
``bench_release_gbps=398.4``.

``make release-sweep`` ran the RTL of 158967f in Verilator, three runs at a time, over every distinct arrangement of
the latency sets in ``tests/cases/release_arrangements.txt`` (62) and 90 arrangements drawn within the 1 us skew,
each with the packets of seed 1 and of seed 2. It took 298 s, of which about 230 s is the build. Every run's figures
are in ``runs/release_arrangements.csv``, which the script writes. The lead of a plane is its latency behind the
latest plane, and the table groups the runs by the sum of the three leads in core cycles (1.5 per plane cycle).

.. code-block:: text

   release_sweep: seed 1 latencies    521 781 0 456  leads  2049     398.4  unreleased   0  PASS
   release_sweep: seed 1 latencies    456 781 521 0  leads  2049    393.92  unreleased   1  FAIL
   release_sweep: seed 1 latencies    0 260 521 781  leads  2343    385.68  unreleased   3  FAIL
   release_sweep: lowest 323.84 Gb/s, median 396.15 Gb/s, highest 400.25 Gb/s over 304 runs
   release_sweep: 149 runs below 396 Gb/s, 0 without a figure, 155 bench failures

=======================================  =====  ===========  =========================  =========================
Arrangements (latencies, plane cycles)   Runs   Leads        Seed 1: lowest / median    Seed 2: lowest / median
                                                (cycles)     Gb/s, below 396, lost      Gb/s, below 396, lost
=======================================  =====  ===========  =========================  =========================
Bench's own set, 521 781 0 456           24     2,049        393.92 / 397.48, 6, 6      389.73 / 395.68, 13, 7
Spread evenly, 0 260 521 781             24     2,343        377.56 / 388.87, 23, 24    381.88 / 387.66, 23, 23
One plane 1 us early, 0 781 781 781      4      1,172        397.58 / 398.01, 0, 0      395.63 / 395.68, 3, 0
Two planes 1 us early, 0 0 781 781       6      2,343        377.02 / 380.70, 6, 6      375.77 / 380.96, 6, 6
Three planes 1 us early, 0 0 0 781       4      3,514        333.62 / 336.36, 4, 4      323.84 / 330.35, 4, 4
Drawn                                    35     up to 1,500  396.18 / 397.96, 0, 0      395.44 / 397.94, 5, 0
Drawn                                    22     1,501-1,920  396.57 / 399.32, 0, 0      390.00 / 397.89, 7, 1
Drawn                                    16     1,921-2,304  390.83 / 396.65, 6, 10     381.05 / 393.62, 10, 10
Drawn                                    17     above 2,304  365.23 / 381.45, 16, 17    365.55 / 376.45, 17, 17
All                                      152                 333.62 / 396.57, 61, 67    323.84 / 395.63, 88, 68
=======================================  =====  ===========  =========================  =========================

"Lost" counts runs in which a good packet was not released. The bench's own arrangement gives 398.40 Gb/s at seed 1
and 394.33 Gb/s with the packets of seed 2, where plane 2 spills one packet.

Cause
-----

Every run at seed 1 below 396 Gb/s lost a packet: an early or middle plane's long packet found its reservation full at
its first cell and left on the spill port. For the evenly spread arrangement, the bench's log reads:

.. code-block:: text

   [11427.2 ns] marker round 1: offsets 0 390 782 1172, reservations 0x0b0e1114
   BENCH FAIL [19071.801 ns, core cycle 22358] frame 61 (plane 0, type 0, PSN 76, 2169 B, good) was not released (outcome 2, source 0)

The reservations follow the plan's table (20, 17, 14 and 11 pages), and the bench finds RESV_NOW equal to the
specification's formula. The plan's need is short. An early plane holds more than its lead's data and seven pages. Its
packets also wait while the latest plane's packet in progress arrives, because a packet is released only after its
last cell, which is up to 4 pages more. On top of that come the partly freed page at its head, the packet being
admitted (up to 4 pages, counted at its first cell), the spare and the backlog that the release works off at two cells
a cycle. A probe of the partition's admission count, run on a scratch copy and not committed, showed plane 0 at 559
cells (17.5 pages) when it refused the 2,169 B packet, 5.3 pages beyond its lead. So an early plane needs its lead
plus about 11 pages, and the four planes about 43 pages plus one page per 96 core cycles of summed lead, which 64
pages hold up to about 2,000 core cycles. The runs put the edge at about 1,920 cycles (1.64 us): at seed 1 none of the
58 drawn arrangements up to 1,923 cycles lost a packet, and 27 of the 32 above did. With seed 2's packets one
arrangement at 1,816 cycles lost a packet. Leads spread evenly over 1 us sum to 2,343 cycles and need about 67 pages,
and three planes 1 us early need about 80.

No split of the 64 pages holds those arrangements, so the RTL is not changed and the specification now states the
bound (plan, Buffer and reservations; interface, Normal operation; DR-21). A weight offset of 16 cycles instead of 128
in the estimator, which gives the earliest plane about one page more and the latest plane 10 pages instead of 11, was
tried on a scratch copy with the 62 arrangements of the case file at seed 1. It moved the misses between
arrangements rather than removing them, and was not taken.

=================================  ==========================  ==========================
Runs below 396 Gb/s, seed 1        Offset 128 (RTL)            Offset 16 (trial)
=================================  ==========================  ==========================
Bench's own set (24)               6, lowest 393.92            2, lowest 395.42
Spread evenly (24)                 23, lowest 377.56           16, lowest 381.37
One plane 1 us early (4)           0, lowest 397.58            2, lowest 393.31
Two planes 1 us early (6)          6, lowest 377.02            4, lowest 386.10
Three planes 1 us early (4)        4, lowest 333.62            4, lowest 333.62
=================================  ==========================  ==========================

With the packets of seed 2 a second effect shows. 20 of the 84 runs that lost no packet measure 395.44 to 395.82 Gb/s.
The window offers about 398.6 Gb/s (348,776 bytes in 7 us), and its end point is released 23 to 90 ns after it arrives
in the probed runs, depending on the backlog that the packets before it leave (37.7 ns at the start and 90.0 ns at the
end for latencies 0, 155, 535 and 399, from the same scratch probe). That moves the figure by up to about 1%, which is
more than the 0.65% between the offered rate and the goal. The figure of one run therefore carries the spread of its
end point as well as the design's rate.

The 90 drawn arrangements were also run at seeds 3 and 4, on the same build and outside the CSV
(``scripts/release_sweep.py --reuse --random 90 --seeds 3,4`` with an empty case file). None of the 114 runs with
leads up to 1,920 cycles lost a packet, and the first losses came at 1,971 and 2,154 cycles. Of the 132 runs without a
loss, 23 measured 394.61 to 395.84 Gb/s, so the spread of the end point shows at every seed but the first.

Not run
-------

Only the RTL was run, not the synthesized or final netlists on which DR-21 was first seen. Seeds other than 1 to 4,
spreads above 1 us, and other packet mixes were not run. The sign-off ``lock``, ``mutants`` and ``coverage`` checks
were not run, because the RTL is unchanged; ``design`` and ``bench`` were. The bound of 1,920 cycles rests on the
drawn arrangements at four seeds, not on a proof.
