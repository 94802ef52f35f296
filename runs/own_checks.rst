Own netlist checks on the placed databases
==========================================

The project's own checks (``checks.mk``, run by ``make own-checks`` once both levels have final views) were first
run on the placed databases of RTL dd9c88a (``build/rlb_plane/5_place.odb`` and ``build/amur_rlb/5_place.odb``),
because no level had a clock tree or routing yet. The netlists were written by ``scripts/write_sim_netlist.tcl``
without taps and fillers, and simulated in Icarus Verilog with the kit's RVT cell models (the LVT and SLVT names are
made from them at run time by ``scripts/gate_models.sh``, with a 10 ps flop output delay so that a zero-delay
clock tree can't race the data).

=========================================  ==========  =======================================================  ========
Check                                      Level       Result                                                   Time
=========================================  ==========  =======================================================  ========
Four-state reset, control outputs known    rlb_plane   PASS, 400 of 400 core cycles after reset                 15 s
Same, resets never asserted (bad input)    rlb_plane   FAIL, unknown in 400 of 400 cycles                       15 s
Scan shift through every chain             rlb_plane   PASS, chains of 1,663 and 3,005 flops, inverted          4 min
Same, length 1,662 expected (bad input)    rlb_plane   FAIL, chain 0 shifts through 1,663 flops                 4 min
Four-state reset, control outputs known    amur_rlb    PASS, 400 of 400 core cycles after reset                 2 min
Scan shift through every chain             amur_rlb    PASS, 12 chains (4 x 1,663, 4 x 3,005, 4 x 3,581)        39 min
Insertion, skew, hold buffers, SLVT        rlb_plane   FAIL (no clock tree: insertion 2,349 ps, unbuffered)     1 min
=========================================  ==========  =======================================================  ========

Every chain inverts, because each ``SDFHx1`` passes its scan input on inverted and every chain has an odd length.
The shift bench drives all clocks at 100 MHz in phase, which is sound because no chain crosses clocks.

``scripts/level_figures.tcl`` (insertion and skew per clock, hold-buffer share by the hold repair's ``hold<N>``
names, SLVT share of cells) needs routed views with parasitics. It was seen to fail on the placed partition, whose
clock nets are unbuffered.

Flat timing across levels
-------------------------

``scripts/flat_timing.tcl`` times the top's final netlist with four copies of the partition's netlist, the top's
SPEF and the partition's SPEF on each copy, at one corner and in one mode per ``sta`` session. Run
``make -j3 check-flat`` to time SS, TT and FF in both modes, three sessions at a time. The rule takes the
partition's timing view of each corner from ``build/rlb_plane/views`` and its constraints from
``constraints/rlb_plane.MODE.sdc``. Each session writes ``build/checks/flat.CORNER.MODE.txt`` and its log, and
``check-flat`` prints the verdict line of each.

Each level's constraints are read as that level's own sign-off reads them, and written out by ``write_sdc`` so
that every object is named:

- The top's SDC is read on the top alone, with its SPEF and the partition's timing view, after the clock tree. Its
  port budgets then count from the mean clock arrival at the top's registers, and those of its plane ports from
  the plane clock's edge at the port.
- The partition's SDC is read on the partition alone and then applied to each instance in the flat session.

====================================================  ===================================================================
Partition constraint                                  In the flat session
====================================================  ===================================================================
Exceptions (``set_max_delay``, ``set_false_path``)    Applied to each instance, with ``plane_clk`` replaced by the plane
                                                      clock that reaches the instance. A partition port becomes a
                                                      ``-through`` point at the instance's pin.
``set_case_analysis`` on a port                       Applied to the pins that the port drives inside the instance. The
                                                      run fails if the top holds one of them at the other value.
Clock period, uncertainty, global derates             Must equal the top's, because the session holds them once for both
                                                      levels, or the run fails.
Port budgets, drivers and loads                       Left out, because the flat netlist and its parasitics stand in for
                                                      the top around the partition.
====================================================  ===================================================================

The crossings between a plane clock and ``core_clk`` are therefore bounded by the partition's
``set_max_delay 853 -ignore_clock_latency`` and have no hold check, as in the partition's own sign-off. An
exception that names only clocks which the top also uses (``core_clk`` alone) would reach the top's paths, so the
run refuses it.

In shift mode ``scan_en`` is held at 1 and all five clocks run at 10 ns, as ``constraints/*.shift.sdc`` state. Each
clock gate then passes every edge. OpenSTA drops the ICG cell's unconditional arc, which carries the rising edge,
whenever the condition of its falling arc is true, so with its test enable at 1 the registers behind it would get no
clock. The run sets the test enable of each such gate (88 at the top) to an unknown value, which keeps both arcs.

The figures below are judged in every session. The skew is the spread of the late rising arrival over every
register and SRAM clock pin of the clock, in both levels.

==============================================================  ===============
Figure                                                          Limit
==============================================================  ===============
``core_clk`` insertion, largest                                 600 ps
``core_clk`` skew across levels                                 100 ps
Insertion of each plane clock, largest                          350 ps
Skew of each plane clock                                        80 ps
Worst setup and hold slack, per capturing clock                 0 ps
Driven nets without parasitics                                  none
Clock pins reached by no clock, by two, or by no rising edge    none
Top registers on a plane clock                                  none
==============================================================  ===============

The last line of each session's log is ``flat_timing: PASS`` or ``flat_timing: FAIL`` with the corner, the mode
and the count of failed figures. A session also fails when a file is missing, when a step stops with an error,
when the reader meets an SDC command that it has no flat form for, or when a line of the parasitic annotation
report can't be parsed. ``check-flat`` fails on any FAIL and on a session that gave no verdict.

Flat timing of the top's second pass
------------------------------------

The check was run with ``make -j3 check-flat`` on the final views of the top's second pass (flow c49ae78,
``runs/top_second_pass.rst``) and of the partition of the previous budgets that it was built on, with that
partition's timing views. The netlists were those written for the own checks of that run. Every session fails, on
the top's own figures:

==========  ==========  =========  ===========  ==========  ====================  =====================  =======
Run         core setup  core hold  plane setup  plane hold  core insertion, skew  plane insertion, skew  Failed
==========  ==========  =========  ===========  ==========  ====================  =====================  =======
SS func     -649.0      -304.4     +314.6       -71.9       950.6, 485.5          143.9, 13.4            8 of 27
SS shift    +342.1      -304.4     +342.8       -71.9       950.6, 485.5          143.9, 13.4            7 of 27
TT func     -501.0      -297.2     +433.1       -47.1       786.2, 420.8          107.0, 12.0            8 of 27
TT shift    +431.9      -299.1     +433.1       -47.1       786.2, 420.8          107.0, 12.0            7 of 27
FF func     -396.9      -301.2     +483.9       -33.3       694.2, 389.8          86.8, 12.0             8 of 27
FF shift    +482.9      -301.2     +483.9       -33.3       694.2, 389.8          86.8, 12.0             7 of 27
==========  ==========  =========  ===========  ==========  ====================  =====================  =======

Slack, insertion and skew are in ps, and the plane columns give the worst of the four planes. The worst setup path runs from the
top's ``page_id`` register to ``u_plane3``, and the worst hold path is the top's scan path into ``cfg_data``, as in
the top's sign-off (-304.4 ps at SS). The plane hold misses are at ``scan_in[0]`` to ``scan_in[3]``, whose budget
counts from the plane clock's edge at the port while the partition of the previous budgets counts it from its
registers. The four partitions' core registers are clocked at 628.5 to 739.9 ps at SS, and the top's registers and
SRAMs at 465.1 to 950.6 ps. The crossings now meet their bound with room: at SS the worst path from a plane clock to
``core_clk`` has 530.9 ps of slack and the worst from ``core_clk`` to a plane clock 342.8 ps.

Before the partition's constraints and the open clock gates were taken in, the same material gave these figures at
SS:

====================================  ==========================  ==========================
SS figure                             Top's SDC alone             Both levels' constraints
====================================  ==========================  ==========================
Worst plane clock setup, func         -798.5 ps (crossings)       +314.6 ps
``core_clk`` hold, func               -575.7 ps (``scan_in[7]``)  -304.4 ps
``core_clk`` insertion, shift         -inf to 834.0 ps            465.1 to 950.6 ps
``core_clk`` skew, shift              infinite                    485.5 ps
====================================  ==========================  ==========================

The earlier -575.7 ps came from the scan inputs' budgets counted from the ideal clock edge, because the top's SDC
was read before any clock arrival was known.

A session took 3.0 to 3.5 minutes in func mode and 4.5 to 5.5 minutes in shift mode, and about 2.5 GB. The six
sessions of ``make -j3 check-flat`` took 10.0 minutes.

Two bad inputs were tried at SS in func mode. In a copy of the partition's SPEF, every capacitance of the plane
clock's leaf net ``clknet_leaf_0_plane_clk`` was multiplied by 100 (3.0 fF to 303 fF). The session then failed on
16 figures instead of 8:

.. code-block:: text

   FAIL plane0_clk hold slack -323.8 ps, scan_in[0] to u_plane0/u_parse.beat_data[2]_reg/SI
   FAIL plane0_clk insertion 366.6 ps at most (limit 350)
   FAIL plane0_clk skew 236.1 ps across levels (limit 80)
   FAIL SS func, 16 of 27 failed

In a copy of ``constraints/rlb_plane.func.sdc`` (``bad/rlb_plane.func.sdc``) with ``set_multicycle_path 2
-setup`` from ``core_clk`` to ``core_clk`` added, the session stopped before timing:

.. code-block:: text

   flat_timing: FAIL SS func, could not run: applying bad/rlb_plane.func.sdc to u_plane0 u_plane1 u_plane2 u_plane3: '-setup -from {{clocks core_clk}} -to {{clocks core_clk}} 2' names only clocks that the top shares, so it would reach beyond u_plane0

The check has not been run on the partition of HEAD, because the top has not yet been built on it.
