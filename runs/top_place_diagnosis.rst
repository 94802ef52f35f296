amur_rlb placement diagnosis
============================

The top's first placement reached setup repair at -2,417 ps on ``core_clk`` with 15,042 failing endpoints and was
stopped. The run was taken again from the same floorplan database (committed RTL of 7a6aca2) to global placement and
through design repair, and every failing endpoint was sorted by the units at its two ends. Timing is at SS with
estimated wires, ideal clocks, 5% derates and the specification's uncertainty. The path excerpts are in
``runs/top_place_paths.txt``.

Three causes came from the flow and the floorplan, not from the RTL, and were fixed. The rest is in the RTL and is
listed at the end for the RTL owners.

Partition views
---------------

The partition's Liberty view was written from an SDC that sets a driving cell on every input. Before the clock tree,
``write_timing_model`` then counts that cell driving the whole unbuffered clock net into the clock arcs, so the view
gave ``core_clk`` a clock tree path of 1,660 to 2,224 ps and ``plane_clk`` one of about 925 ps:

.. code-block:: text

                     -924.5  317.5   macro clock tree delay
                      -38.7  278.7   library setup time
   ...
                             -241.7   slack (VIOLATED)        plane0_tvalid -> u_plane0/rx_tvalid

Every top path into or out of a partition was off by that much, and each plane clock failed by 242 ps on a wire of
1 um. The views are now written with the driving cell left out (``timing_view`` in the partition's port
constraints), one corner per session, and the clock arcs read 0 ps. The plane clocks went to +189 ps and better, and
the partition pairs (``top -> u_plane*``, ``port -> u_plane*``, ``u_descq_* -> u_plane*``, 1,100 to 1,660 ps) left
the failing list.

``make views-plane`` writes the typical and fast views the same way, each in a session with its own corner loaded.
At the smallest load, ``cell_data[0]`` leaves 148.8 ps after ``core_clk`` at SS, 101.0 ps at TT and 74.0 ps at FF.
The views come from the placed partition with ideal clocks, so they carry no clock tree yet.

Buffer chains
-------------

Design repair fixed the slew of the wide select nets by stringing buffers along the wire: the worst path has 45
buffers in two chains of about 20 ``BUFx16f`` each, about 40 ps apiece, and 1,063 um of wire for 255 um of span.
``rel_tready`` reached the release output register through the second chain at -727 ps. A fanout limit of 24 during
design repair (``max_fanout`` in the placement repair settings) makes the repair split the wide nets into trees,
which took the same placement from -1,581 to -1,165 ps for 1,700 more buffers. Gain buffering before placement
(``repair_design -pre_placement``) was also tried. It gave -1,561 ps on the first placement with 17,500 more cells,
and on the partition it added 18.8% of area, so it was not kept.

Scan ports
----------

The core-side chain ports of the partitions (``scan_in[4]`` to ``[7]``, ``scan_out[4]`` to ``[7]``) were placed with
the release ports at the middle of the north edge, 280 to 300 um from the partitions' pins, and failed by up to
63 ps in the functional mode. They are now placed on the north edge straight above each partition's chain pins.

Results
-------

==================================================  ========  ========  =========  ========  =======
Run (design repair, before setup repair)            Core WNS  Core TNS  Failing    Plane     Cells
                                                    (ps)      (ns)      endpoints  WNS (ps)
==================================================  ========  ========  =========  ========  =======
7a6aca2, old views, no fanout limit                 -2,422    -11,396   14,983     -242      121,280
Same placement, new views, gain buffering           -1,561    -9,296    15,065     +189      138,782
cab2258, new views, no fanout limit                 -1,581    -7,288    14,628     +189      114,243
cab2258, new views, fanout limit 24                 -1,165    -6,651    13,854     +189      115,902
==================================================  ========  ========  =========  ========  =======

The ``rtl/top`` of cab2258 differs from 7a6aca2 only in ``rlb_skew_est``. The partition, rerun on its committed
RTL with the fanout limit, reached -311.5 ps after design repair and -3.8 ps after setup repair (-6.7 ps in its first
placement), against the -43 ps target, so the limit costs it nothing.

RTL causes
----------

After the fixes above, every remaining failing pair starts and ends on registers of one unit or of two neighbouring
units, and is too deep for one 853 ps cycle at SS. Levels count logic cells, not buffers, and slack is in ps.

========================================  ==========================================================  ======  =======  ===========
Unit                                      Worst path (register to register)                           Levels  Slack    Endpoints
========================================  ==========================================================  ======  =======  ===========
``rlb_spill``                             ``plane_count[0]`` to ``plane_data[3][*]``: round-robin     12      -1,165   2,973
                                          pop decides the write slot of 2 x 256 bits in one cycle
``rlb_release_out``                       ``rob_base`` to ``rel_tdata[*]`` and ``queue[*]``: 16:1     10-11   -1,132   7,595
                                          reorder select of 512 bits, then queue or bypass select,
                                          each select bit fanning out over 512 bits and 250 to 360
                                          um
``rlb_crossbar`` to ``rlb_read_sched``    ``plan_q[0]`` to ``window[3][*]`` and to the spill unit's   16-17   -1,077   203
                                          ``close_wait``: write plan into the read window
``rlb_release_head``, ``rlb_desc_queue``  ``e_now[0]`` to ``best2_distance[*]`` and ``prefetch[*]``:  15-18   -891     707
                                          compare, select and advance, then the prefetch update
``rlb_cell_route`` to ``rlb_config``      ``config_held[0]`` to ``slot_data[1][*]``, over 270 um      8       -764     524
``rlb_page_alloc``                        ``free_head`` to ``page_id[*]`` and ``chain_head[*]``       8-10    -578     1,022
Core reset synchronizer                   ``rst_reg`` to ``free_list[*]``, configuration counters     2-5     -523     not counted
                                          and ``own_next``: one synchronous reset flop drives 17,700
                                          registers across the die
``rlb_skew_est``                          ``plane_en`` to ``arrival[*]`` (17 levels), ``divisor`` to  17-20   -431     230
                                          ``remainder`` (20), ``snapshot`` to ``offset`` (19)
``rlb_config``                            ``decode_data`` to ``timeout[*]``                           17      -218     32
``rlb_spill`` output                      ``spill_tready`` (470 ps budget) to ``spill_tdata[*]``      3       -59      1
========================================  ==========================================================  ======  =======  ===========

Two pairs need both: the cell bus into the spill and configuration capture registers (``u_planeN/cell_kind`` to
``src_data[*]`` and ``u_cell_route.config_data[*]``, 3 levels, up to 458 um, -106 ps) crosses the die from a
partition to logic placed at the far end. A register stage on that bus (the release pipeline has three spare cycles)
or a placement region per plane would close it. No region was added.

Not checked
-----------

Setup repair, hold, the clock tree, the fast and typical corners and the shift mode were not run in this diagnosis.
The partition views of the cab2258 runs came from a partition built from the working tree of that time, which held
edits to ``rlb_parse`` and ``rlb_plane`` not yet committed. They change only the partition's interface paths.
