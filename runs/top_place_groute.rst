amur_rlb placement and global route
===================================

The restructured top (committed RTL of b573001, 52,026 cells at global placement against 95,449 before) was taken from
synthesis through floorplan, scan replacement, power grid, global placement, design repair, setup repair and global
route with ``make groute-top``, on 4 threads. The partition views came from the partition's committed RTL, written
without the input driver. Timing is at SS with 5% derates, the specification's uncertainty and ideal clocks, on
estimated wires after placement and on global-route wires after routing.

Placement
---------

==============================  ===============  ===============  ==========  ================
Stage                           core_clk WNS     core_clk TNS     Failing     Plane clocks
                                (ps)             (ns)             endpoints   WNS (ps)
==============================  ===============  ===============  ==========  ================
After design repair             -1,161.8         -1,232.6         3,372       +268.4 to +420.9
After setup repair (5_place)    -480.9           -640.6           3,232       +268.4 to +420.9
Target                          -43                                           -64
==============================  ===============  ===============  ==========  ================

.. code-block:: text

   [INFO RSZ-0094] Found 3372 endpoints with setup violations.
       final |     132 |    2080 |      276 |     10 |     0 |    +0.0% | -478.411 |  -106608.6 |  -627583.8 |   3232 | u_read_sched.window\[3\]\[20\]_re
   [WARNING RSZ-0062] Unable to repair all setup violations.
   timing: 65106 cells, 11325.0 um2, 13.6% of the core; SLVT 2.7%

The plane clocks meet their target. ``core_clk`` misses it by 438 ps, and setup repair cannot close the rest, because
the failing paths are 15 to 20 logic levels deep. Every failing pair but those from the ``spill_tready`` input starts
and ends in the top's own logic. No path into or out of a partition and no chain port fails any more. The worst path of
each pair:

.. code-block:: text

     slack levels buffers wire_um span_um fanout  startpoint -> endpoint
    -480.9     15      17   674.3    63.5     21  _85622_/QN -> u_read_sched.window[3][20]_reg/D
    -454.6      8      19   826.8   290.9     11  u_spill.buffer_count[0]_reg/QN -> spill_tdata[202]_reg/D
    -436.2     17      13   329.5   122.9     19  e_now[1]_reg/QN -> u_descq_0.prefetch[1][1]_reg/D
    -425.2     18      18   296.9   133.2     16  u_crossbar.own_next[3][0]_reg/QN -> u_read_sched.window[2][21]_reg/D
    -418.2      6      21   869.9   266.9     12  u_spill.buffer_count[0]_reg/QN -> u_spill.skid_data[174]_reg/D
    -372.6      9      12   501.2   231.8     24  u_descq_2.prefetch_count[1]_reg/QN -> u_head.best3_distance[23]_reg/D
    -366.3     20       1    67.5    33.4     24  u_page_alloc.uncovered[1]_reg/QN -> u_page_alloc.counted[3][0]_reg/D
    -359.6     16       3    86.4    44.6     24  plane_en[3]_reg/QN -> u_skew_est.arrival[3][9]_reg/D
    -347.9     19       5   396.0   114.7     11  u_skew_est.divisor[1]_reg/QN -> u_skew_est.remainder[14]_reg/D
    -320.3      5      11   419.8   170.9     11  rst_reg/QN -> u_page_alloc.counted[0][6]_reg/D
    -310.8      5      20   947.4   234.3     18  u_config.read_slot_reg/QN -> release_done[3]_reg/D
    -224.8     20       3   129.0    35.9     21  u_config.decode_data[9]_reg/QN -> u_config.timeout_written[2]_reg/D
     -94.9      3       5   162.5    18.2     14  spill_tready -> spill_tid[2]_reg/D

The full list is in ``runs/top_place_paths.txt``. The release output register, which led the first placement at -2.4 ns
through the reorder select, now fails by 302 ps, from the configuration response slot (``u_config.read_slot`` to
``rel_tkeep[7]``), and the reorder slots by 83 ps.

Global route
------------

The global route overflows everywhere the top has to run east and west, so the stage stops (FLW-0030) after writing its
maps and reports. The clock nets and ``scan_en`` were left out of the route (``core_clk`` with 4,948 terminals,
``scan_en`` with 14,228), because they get their trees later.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              589100        276335           46.91%             7 /  1 / 21373
   M3             1101324        514426           46.71%             1 /  6 / 4819
   M4             1024695        520409           50.79%             7 /  1 / 45303
   M5             1258963        495994           39.40%             1 /  5 / 1288
   M6             1200772        725235           60.40%             8 /  1 / 35069
   M7             1093268        134872           12.34%             1 /  4 / 283
   Total          6268122       2667271           42.55%            25 / 18 / 108135

   groute: cell-bus wires on M6 across u_bank_3.u_ram: 511
   groute: most cell-bus wires on M6 across one bank 511 (limit 850)
   groute: all nets east-west over the bank row by layer: M2 17893 M3 2 M4 9753 M5 34 M6 8321 M7 10

The cell buses themselves stay within the M6 budget: at most 511 of their wires cross one bank on M6, against about 850,
and the count falls to 0 at the outer banks. The overflow comes from the other traffic. In a route that stopped after
three extra iterations, half of the overflow lay over the bank row and ran east and west, and a third lay along the
partitions' north edges. The nets named there most often were repair buffers, ``ram_wdata``, the read data of banks 0 to
3 and, along the partitions, ``head_psn``, ``cell_data`` and ``resv_pages``.

Two floorplan premises do not hold:

- ``fakeram7_256x256`` has every pin on its west edge on M4, in MX too. Its 256 read-data bits leave in the 12 um
  channel beside it, not northward, so the read data of all eight banks (2,048 wires) run east and west to the read
  select and the release logic. Over the SRAMs only M6 runs east and west (they block M1 to M4, and M5 and M7 run
  north and south), and M6 is also the cell buses' layer.
- The partition abstract blocks M1 to M6 over the whole partition, so every top net to the partitions' north-edge
  pins must turn in the 12 um channel above them.

With global-route parasitics ``core_clk`` reads -785.5 ps (TNS -1,416 ns), 305 ps worse than at placement, and the plane
clocks +293.8 to +668.7 ps. The worst pairs are the read scheduler's (``u_read_sched`` to the release logic,
-785.5 ps), whose wires cross the congested row.

Neither premise was changed in this run. Candidates for the next floorplan are a read select placed in each bank's
channel, so that only the two 256-bit read lanes cross the row, and an abstract that blocks only what the partition
uses, which lets the top route over the partitions on M5 and M6.

.. image:: top_groute_congestion.png

Not checked
-----------

Hold, the clock tree, the fast and typical corners and the shift mode were not run. The later commits that change
``rtl/top`` (a5a9999, c25d23f and 4e4f0a4) were not run. The congestion map was scaled to 640 pixels for this record.
