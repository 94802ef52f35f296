Amur-RLB integration notes
==========================

Amur-RLB is delivered as one hard block, ``amur_rlb``, which holds four copies of the hardened plane partition
``rlb_plane`` (``u_plane0`` to ``u_plane3``), eight 256x256 bank SRAMs and four 256x34 descriptor SRAMs. You place
the top alone. The partitions are inside it and are not seen by your floorplan, but their clock trees and budgets
reach the top's ports, so they appear in the figures below. ``make handoff-top`` writes the views that you read:
GDS, LEF abstract, Liberty at SS, TT and FF, the netlist, SPEF and the SDC of modes ``func`` and ``shift``.

The bank count is the top's parameter ``N_BANKS``, which the top passes to every partition. The partition is hardened
at 8 banks only, so a top built with 6 or 7 banks needs a partition built, laid out and signed off with that count.

The block is not signed off. The partition passes the full sign-off (run V1, ``runs/reset_tail.rst``). The top's
latest layout (run B2, ``runs/reset_tail.rst``, with run V1's partition and the descriptor SRAMs' supply bridges)
passes DRC, LVS and the static IR drop, but its detailed route leaves 2 spacing markers, its timing is not repaired,
and it fails slack, clocks and electrical limits. Where the top is not closed, this document gives the partition's figures and
says which of the top's are still open. Every figure names the run record in ``runs/`` that made it. A figure that
rests on the SRAMs' typical-only views is an estimate and is marked so.

Outline and pins
----------------

=============  ===================  ==========  ===============  =================  =========================
Level          Outline (um)         Area (um2)  Routing layers   Supply pins        Record
=============  ===================  ==========  ===============  =================  =========================
``amur_rlb``   442.314 x 294.30     130,172     M1 to M7         M7 straps          ``top_band_140.rst``
``rlb_plane``  101.034 x 68.04      6,874       M1 to M6         M6 straps          ``plane_port_hold.rst``
=============  ===================  ==========  ===============  =================  =========================

The core rows of both levels sit 1.08 um inside the outline. The top's abstract (``amur_rlb.lef``) blocks M1 to M7
over the whole outline, so your routing can cross the block only on M8 and above. Every signal pin is on M5, on the
die boundary, on the south or the north edge. The west and east edges have no pins. No halo has been set around
the block, because the plane MACs are planned to abut the south edge and the host DMA the north edge. The margin
inside the outline holds no cells, and the spacing that your cells need to it has not been checked.

.. list-table::
   :header-rows: 1
   :widths: 34 8 22 36

   * - Ports
     - Edge
     - Position (um from the west edge)
     - Note
   * - ``planeP_*``, ``planeP_clk``, ``planeP_rst_n``, ``scan_in[P]``, ``scan_out[P]``
     - South
     - 40.2 to 54.5 for plane 0, then every 113.0 um
     - Straight below each partition's own pins, in bit order. The MAC of plane P abuts here.
   * - ``core_clk``, ``core_rst_n``, ``rel_*``, ``scan_en``, ``scan_in[11:8]``, ``scan_out[11:8]``
     - North
     - 161.4 to 312.5
     - Over banks 3, 4 and 5, in the middle of the edge. The host DMA abuts here.
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - North
     - 71.1, 184.0, 297.0, 410.0
     - Straight above each partition's core chain
   * - ``spill_*``
     - North
     - 408.7 to 437.1
     - North-east corner, toward the spill DMA

The positions are those of the floorplan of ``runs/top_band_140.rst``. Inside the top, the partitions stand in
R0 along the south edge, 12 um apart, with their pins on their own south and north edges on M5. The top's logic
fills a band of 140.1 um above them, and the bank row stands against the north edge (y = 209.2 to 293.2 um), in MX,
each SRAM behind its own 12 um pin channel, with a 38.9 um placement region at its east end. Only north-south wires
cross the bank row. The routed figures below are those of release 1.0 (run R1, ``runs/top_release_route.rst``),
whose detailed route is unfinished, so the top's timing and clock figures are not yet those of a clean layout.

Power
-----

Both supplies (``VDD`` and ``VSS``) enter on the top's M7 straps, which run north to south across the whole die as
VDD and VSS pairs every 5.4 um (0.544 um wide, 0.192 um apart). The top's grid has rails on M1 and M2, straps on M5
every 5.4 um, M6 pairs every 10.8 um, and over each SRAM M5 straps joined to its M4 supply pins and M6 pairs every
5.4 um that reach the M7 straps. Between banks 3 and 4 the descriptor SRAMs' M6 pairs run on as bridges across both
columns, and two more M7 pairs stand between the grid's own there. The M7 straps land
on each partition's M6 straps, which are the partition's own supply pins (13 per supply). There is one power domain
and no switch.

Your grid must feed the M7 straps from M8 straps. The IR analysis of the top assumes M8 straps every 54 um from
y = 27 um, each landing on every M7 strap of its net, which gives 411 VDD and 410 VSS feed points at y = 27, 81,
135, 189 and 243 um. ``make feed-points`` writes that list from the top's grid into the ``[power]`` table of the top's
sign-off configuration. If your M8 pitch or offset differs, change them in ``scripts/feed_points.tcl`` and run the
top's IR analysis again, because the drop figures below were computed from these points alone.

The 3% static drop of each rail is shared between the levels, since their drops add:

=============  ======  ===============================================  ======================================
Level          Share   Measured                                         Record
=============  ======  ===============================================  ======================================
``rlb_plane``  1%      Pass (0.265%, run V1)                            ``reset_tail.rst``
``amur_rlb``   2%      Pass, 1.41% on VDD and 1.62% on VSS with the     ``reset_tail.rst``,
                       descriptor SRAMs' bridges (run B2); without      ``queue_supply.rst``
                       them 7.66% and 11.2% (run T4)
=============  ======  ===============================================  ======================================

The partition's figure was taken with ideal supplies on its 13 M6 pins, so the top's drop comes on top of it. The
sign-off adds 6 mW to each 256x256 SRAM and 1.5 mW to each 256x34 SRAM on top of the 3.3 mW that each fakeram view
gives at the workload's clock, so the SRAMs' share of the drop is an estimate. The sign-off power figure is 194.3 mW for the top, its four partitions included (run B2), and 13.6 mW for
the partition (run V1, ``runs/reset_tail.rst``).

Clocks
------

=============================  ===========  ==========  ===================================================
Root                           Period       Shift mode  Reaches
=============================  ===========  ==========  ===================================================
``core_clk`` (north edge)      853 ps       10 ns       Top registers, the 12 SRAM clock pins and each
                                                        partition's ``core_clk`` pin
``planeP_clk`` (south edge)    1280 ps      10 ns       ``u_planeP``'s ``plane_clk`` pin only
=============================  ===========  ==========  ===================================================

The plane clocks are forwarded by the MACs with their data, and are asynchronous to the core clock and to each
other. Each plane clock port is wired straight to its partition's pin (10.3 ps at SS in run R1),
so the whole plane tree lies in the partition. The core tree reaches each partition's ``core_clk`` pin early by the
partition's own insertion, so that the registers of both levels meet.

The limits are 600 ps of insertion and 80 ps of skew inside a level for ``core_clk``, 100 ps of skew across the
levels, and 350 ps of insertion and 80 ps of skew for each plane clock. Insertion is counted from the clock port to
register and SRAM clock pins.

================================  ======  ====================  ==========  ==========================================
Clock and sinks                   Corner  Insertion (ps)        Skew (ps)   Record
================================  ======  ====================  ==========  ==========================================
``core_clk``, partition           SS      154.8 to 165.1        10.3        ``reset_tail.rst`` (run V1)
``plane_clk``, partition          SS      148.7 to 164.2        15.5        ``reset_tail.rst`` (run V1)
``planeP_clk`` from the top port  SS      130.7 to 144.0        13.3        ``level_report_amur_rlb.rst``
``planeP_clk`` from the top port  FF      73.8 to 85.8          12.0        flat timing of run R1
``core_clk``, top registers       SS      558.7 to 872.7        314.0       ``level_report_amur_rlb.rst``
``core_clk``, top registers       TT      414.8 to 690.9        276.1       ``level_report_amur_rlb.rst``
``core_clk``, top registers       FF      335.0 to 586.1        251.0       ``level_report_amur_rlb.rst``
``core_clk``, SRAM pins           SS      562.8 to 644.4        81.5        ``level_report_amur_rlb.rst``.
                                                                            Estimate
``core_clk``, both levels         SS      558.7 to 885.9        327.2       ``level_report_amur_rlb.rst``
``core_clk``, both levels         TT      up to 702.8           288.0       ``level_report_amur_rlb.rst``
``core_clk``, both levels         FF      up to 596.3           261.3       flat timing of run R1
================================  ======  ====================  ==========  ==========================================

The top's routed tree fails its limits, because clock nets detour where the route overflows. The per-level
reports of run R1 (``runs/level_report_rlb_plane.rst`` and ``runs/level_report_amur_rlb.rst``) give every figure at
SS, TT and FF, per level and across levels, and ``make level-reports RUN=...`` writes them for any run.

Port budgets
------------

Every output leaves a register, and every input but ``rel_tready`` and ``spill_tready`` is registered before any
logic. Budgets are in ps within the period of the named clock, in mode ``func``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 10 34

   * - Ports
     - Clock
     - Min (ps)
     - Max (ps)
     - Counted from
   * - ``planeP_tdata``, ``tkeep``, ``tlast``, ``tvalid`` (inputs)
     - ``planeP_clk``
     - 60
     - 512
     - The plane clock's edge at the top's port
   * - ``rel_t*`` outputs
     - ``core_clk``
     - 0
     - 341
     - Mean arrival of ``core_clk`` at the top's registers
   * - ``rel_tready`` (input)
     - ``core_clk``
     - 60
     - 341
     - Same
   * - ``spill_t*`` outputs
     - ``core_clk``
     - 0
     - 470
     - Same
   * - ``spill_tready`` (input)
     - ``core_clk``
     - 60
     - 470
     - Same
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``planeP_clk``
     - 40 in, 0 out
     - 400
     - The plane clock's edge at the port
   * - ``scan_in[11:4]``, ``scan_out[11:4]``
     - ``core_clk``
     - 40 in, 0 out
     - 400
     - Mean arrival at the top's registers
   * - ``core_rst_n``, ``planeP_rst_n``
     - own clock
     - no check
     - 853
     - A bound without clock latency

The plane inputs are source-synchronous. The MAC launches them from the clock that it forwards on ``planeP_clk``, and
they may change from 60 ps to 512 ps after that clock's edge at the port. The top has no register on a plane clock,
so the budget counts from the port, and the partition holds its inputs against that edge, about 130 ps ahead of its
own registers (``runs/plane_port_hold.rst``). The budgets apply at the top's ports, so any skew between a plane's
data and its clock outside the block must fit within the MAC's 60 ps and 512 ps.

The release and spill budgets count from the mean clock arrival at the top's registers (719.9 ps at SS in run R1,
whose tree the unfinished route spreads). Your host DMA and spill DMA registers must be balanced to that arrival on the same
core root. ``rel_tready`` has the same budget as the release outputs, since the host DMA is adjacent, and
``spill_tready`` the same as the spill outputs. The resets are bounded to one core period from the port and have no
hold check, because each is released by a synchronizer in its own domain.

Resets
------

Each reset is active low, asserted asynchronously and released synchronously inside the block. They may be asserted
and released in any order and may overlap in any way. No sequence is required, but the plane side of a partition
waits for both of its resets.

===================  ================  ===============================================  ===============================
Reset                Minimum low time  Clears                                           Leaves reset
===================  ================  ===============================================  ===============================
``core_rst_n``       20.5 ns in        Every core-domain register of both levels. E is  Partition core side at the
                     ``func``, 160 ns  unset, every page free, every queue empty,       3rd core edge after the rise,
                     in ``shift``      counters 0, configuration registers at their     top at the 4th (a core edge
                                       reset values. Holds every plane's input side     later if the synchronizer
                                       in reset                                         resolves late)
``planeP_rst_n``     20.5 ns in        Plane P's input side and its packet in           Plane side 16 plane cycles
                     ``func``, 160 ns  progress, the partition's FIFO read side and     after the later of
                     in ``shift``      cell packer. Pages, reservations and queued      ``planeP_rst_n`` and
                                       descriptors are kept                             ``core_rst_n`` rises (17 if
                                                                                        late)
===================  ================  ===============================================  ===============================

The minimum is 16 cycles of the slowest clock that the reset reaches, which is a plane clock for both. The release
edges were checked in the RTL. The partition's core reset passes a two-stage synchronizer and the top's a three-stage
one with one copy per unit (``rtl/lib/rlb_reset_sync.sv``). The plane side counts 12 plane edges after its
synchronized reset falls and then passes two registers (``rtl/plane/rlb_plane.sv``).

===================  ==========================================================================================
Port                 First transfer accepted after reset
===================  ==========================================================================================
``planeP_t*``        A beat sampled at the 16th plane edge after the later of the two resets rises, if it starts a
                     packet. A packet already under way then is dropped up to its ``tlast`` and not counted
``rel_t*``           ``rel_tvalid`` is 0 from the first core edge of a core reset. ``rel_tready`` is ignored until
                     the top leaves reset at the 4th core edge
``spill_t*``         As the release port
===================  ==========================================================================================

Scan
----

Every register but those of the reset synchronizers is a scan flop. Each chain inverts, because the scan flops pass
their scan input on through QN and every chain has an odd length. No chain crosses clocks, so no lockup latch is
needed, and every chain can shift with all clocks at 100 MHz in phase.

=========  ========================  ===========================  ==============  =========================
Chains     Ports                     Shift clock                  Flops           Record
=========  ========================  ===========================  ==============  =========================
0 to 3     ``scan_in/out[P]``,       ``planeP_clk``               1,663 each      ``top_release_route.rst``
           south edge
4 to 7     ``scan_in/out[4+P]``,     ``core_clk``                 3,237 each      ``top_release_route.rst``
           north edge
8 to 11    ``scan_in/out[11:8]``,    ``core_clk``                 4,067 each      ``top_release_route.rst``
           north edge middle
=========  ========================  ===========================  ==============  =========================

The shift of every chain and the four-state reset pass on both levels' final netlists (own checks of run R1).
Mode ``shift`` runs every clock at 10 ns. ``scan_en`` is held at 1 by case analysis
in ``constraints/amur_rlb.shift.sdc`` and at 0 in ``func``, so it is never timed. You must change it only while the
clocks are stopped, and let it settle through its buffer tree in both levels before the first shift edge. The scan
ports keep their ``func`` budgets in ``shift`` (40 ps least and 400 ps most at the inputs, 400 ps at the outputs,
against each chain's clock). After the trees, before routing, shift mode met setup at SS by 556.6 ps and hold at FF
by 9.5 ps (``runs/top_first_cts.rst``, pass 2). The routed top's shift-mode slack is part of its sign-off ``slack``
check, which fails (26 of 42 items passed), and the record does not list the shift items.

SRAM models
-----------

The SRAMs (``fakeram7_256x256`` and ``fakeram7_256x34``) have a typical view only, with an abstract LEF. The block's
SDC gives them a 10% derate, twice that of the cells. Every figure that rests on them is an estimate:

* the top's setup and hold at SRAM pins, among them the worst setup path (-640.8 ps at SS, into
  ``u_bank_0.u_ram/wd_in``) and the crossbar's hold window at FF,
* the clock arrival at the 12 SRAM clock pins, and the top's skew counted with them,
* the top's IR drop and power, which take 6 mW and 1.5 mW per SRAM as given rather than from a model.

The SRAMs also stay LEF abstracts in the top's GDS, so its DRC and LVS do not see inside them.

The partition has no SRAM, and none of its figures rests on them.

Per-level reports
-----------------

``make level-reports RUN=name`` reads the final views of both levels as they stand (``build/rlb_plane/final.*``,
``build/amur_rlb/final.*`` and the partition's Liberty in ``build/rlb_plane/views``) and writes
``build/reports/rlb_plane.rst`` and ``build/reports/amur_rlb.rst``. Each gives the hold buffers (count, area and share
of the level's standard-cell area) and the least, mean and largest clock arrival and the skew of every clock at SS, TT
and FF, within the level and across levels. The partition's report includes its registers as seen from the top's
ports through each instance. The reports name the run and the commit. The target fails when a view is missing or a
figure cannot be read. It rebuilds nothing, so you should run it only on views that belong to the named run.

Known limits
------------

Each item below stands in ``signoff/pending`` or among the README's open items.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Limit
     - Figure
     - Record
   * - Top global route overflows
     - 269 after the tree, in the band's middle (run N2, best of five runs)
     - ``top_band_floorplan.rst``
   * - Top detailed route unfinished
     - 27,484 violations, 1,309 shorts in LVS, 17 of 20 DRC items fail, most at the pin channels' mouths
     - ``top_release_route.rst``
   * - Top setup and hold
     - SS -701.4 ps setup, -201.8 ps hold; TT -522.0 / -190.1; FF -413.9 / -185.4; output hold -2.3 ps at FF on
       ``spill_tvalid``. Estimate at SRAM pins
     - ``top_release_route.rst``
   * - Top register skew
     - 314.0 ps at SS (558.7 to 872.7 ps), 62.7 ps after the tree on the placement estimate (run N2)
     - ``top_release_route.rst``
   * - Port registers about the mean
     - 146.7 ps at SS against 42.7
     - ``top_release_route.rst``
   * - Bank clocks against the top registers' mean
     - 75.5 to 157.1 ps before the mean at SS, against the level's 80 ps. Estimate
     - ``top_release_route.rst``
   * - Slew and capacitance, top
     - 1,217 pins over their slew limit at SS, 8 over their capacitance limit
     - ``top_release_route.rst``
   * - Core skew across levels
     - 261.3 to 327.2 ps against 100, every corner
     - ``top_release_route.rst``
   * - Final netlist against the RTL
     - 1,561 registers unmatched by name; equivalence with the synthesized netlist passes
     - ``top_release_route.rst``
   * - Release rate with some latencies
     - 333.6 Gb/s at worst over 152 arrangements within 1 us, 61 below 396
     - ``release_arrangements.rst``
