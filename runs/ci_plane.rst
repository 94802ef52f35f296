rlb_plane CI flow
=================

``make ci-plane`` takes the partition from synthesis through floorplan, scan replacement, power grid, global
placement and chain stitching, writes ``build/rlb_plane/5_1_gplace.odb`` and runs ``scripts/check_floorplan.tcl`` on
it. The same database is the one that the early sign-off checks read:

.. code-block:: sh

   make ci-plane
   signoff run signoff/rlb_plane.toml --early build/rlb_plane/5_1_gplace.odb

The full placement (``make place-plane``) continues from that database, so CI runs a prefix of the real flow.

Stage reruns
------------

Each stage has a stamp (``build/LEVEL/STAGE.stamp``) that holds a hash of its scripts, its own settings file, the
constraints, the tool version and the previous stage's checkpoint. The stamp is rewritten only when a hash changes,
and the stage's checkpoint depends on the stamp alone, so a fresh checkout with new file dates reruns nothing. The
settings are split by stage under ``flow/settings/LEVEL/``. These cases were run on the partition:

=========================================================  ==============================================
Change                                                     Stages rerun
=========================================================  ==============================================
Every flow script, setting and SDC touched, content kept   none
``place_density`` changed                                  global placement and placement
An RTL file of the partition edited                        all, from synthesis
=========================================================  ==============================================

A stage whose input file is missing stops at its stamp, which was seen with a script name that does not exist.

Timing of a clean run
---------------------

From an empty build folder, with the committed RTL and 4 threads:

=======================================  ========
Step                                     Time
=======================================  ========
``make ci-plane`` (synthesis to check)   2 min 6 s
``signoff run ... --early`` on it        1 min 14 s
=======================================  ========

.. code-block:: text

   timing:   core_clk     setup  -7486.3 ps
   timing:   plane_clk    setup  -1995.4 ps
   timing: 18816 cells, 3166.5 um2, 51.1% of the core; SLVT 0.0%
   check_floorplan: 0 failed
   PASS  placement    2 of 2 items passed, 5 s
   PASS  exceptions   3 of 3 items passed, 71 s
   PASS  constrained  19 of 19 items passed, 71 s
   PASS  sdc          21 of 21 items passed, 72 s
   SIGNOFF PARTIAL rlb_plane (not signed off): 5 passed

Slack at global placement is taken before design repair, with unbuffered nets, and judges nothing. The floorplan
check passed all 14 of its items on the database.

Not checked
-----------

The flow stops were shown to fail on bad inputs in the first placement run and were not repeated here. CI time
was measured on an otherwise busy machine.
