Hand-off views of both levels and their load check
===================================================

``make handoff`` and ``make handoff-check`` were run on copies of two final databases: the partition as signed
off in ``runs/plane_port_hold.rst``, and the top of ``runs/top_second_pass.rst``, which was built on the partition
of the previous budgets. The top's views therefore pair its own netlist and parasitics with the newer partition's
Liberty, which serves to exercise the scripts but is no consistent hand-off. Every session ran on 3 cores.

Partition views written with the wrong corner
---------------------------------------------

The first run wrote ``rlb_plane_default.lib`` and no abstract:

.. code-block:: text

   views: wrote build/rlb_plane/views/rlb_plane_default.lib

The partition's constraints loop over the timer's corners in a global variable named ``corner`` to find the
latest plane-clock insertion, and ``flow/open.tcl`` keeps the session's corner in the same variable. Once the
tree is built the loop runs, so every session took the name ``default``, skipped the abstract and wrote the same
file. Both ``views.tcl`` scripts now keep the corner under a name of their own before they read the constraints,
and each view rule fails when its file was not written.

The stage chain behind the views
--------------------------------

``make handoff-top`` walks the top's stages, whose stamps hold the partition views that the top was built on.
With the newer partition, the top's clock-tree stamp records another ``rlb_plane_ss.lib`` (4bf10183 against
761b1190 now), and its floorplan stamp needs the placed partition's abstract, which the copied build lacks, so
make would rebuild the top. ``make handoff`` passes each final file to make with ``-o`` and so writes the views
from the final databases as they stand. A second ``make handoff`` with nothing changed took 2.6 s and ran nothing.

Load check
----------

.. code-block:: text

   handoff_check: rlb_plane.netlist has 4899 scan flops and 2 scan inputs
   handoff_check: rlb_plane.netlist SPEF read, 23 drivers without parasitics, 23 of them drive nothing
   handoff_check: rlb_plane.netlist worst slack at SS in the functional mode, setup 7.3 ps, hold 28.1 ps
   handoff_check: amur_rlb.netlist has 4 instances of rlb_plane, 564 signal pins in LEF and Liberty alike
   handoff_check: amur_rlb.netlist worst slack at SS in the functional mode, setup -640.8 ps, hold -304.4 ps
   handoff_check: amur_rlb.views ss Liberty, 1495 pins, 886 clock-to-output arcs from 318.59256 ps
   handoff_check: amur_rlb.views tt Liberty, 1495 pins, 886 clock-to-output arcs from 231.58769 ps
   handoff_check: amur_rlb.views ff Liberty, 1495 pins, 886 clock-to-output arcs from 181.34265 ps
   handoff_check: amur_rlb.gds instances in amur_rlb: {'fakeram7_256x256': 8, 'fakeram7_256x34': 4, 'rlb_plane': 4}
   handoff_check: every view loaded

All ten sessions passed, and the four SDC views read back equal to the project's constraints. The setup slack at SS
equals the routed figure that the README gives for each level (+7.3 and -640.8 ps). The drivers without
parasitics are the outputs of the clock tree's dummy loads, which connect to no net.

========================================  =====================================  ===========
Step                                      Result                                 Wall time
========================================  =====================================  ===========
``make handoff``, both levels             every view written                     15 min 6 s
Partition Liberty, one corner             ``rlb_plane_ss.lib`` and the abstract  about 1 min
Top Liberty, one corner                   ``amur_rlb_ss.lib`` and the abstract   about 2 min
SDC of one mode, partition / top          every constraint resolved              1 / 3 min
``make handoff-check``, views up to date  pass in ten sessions                   2 min 31 s
========================================  =====================================  ===========

Each session of the check was also run once on a bad input, in a copy of the views under
``build/checks/handoff/bad`` (``VIEWS_ROOT``), and failed:

=====================  ==================================================  ==========================================
Session                Bad input                                           Verdict
=====================  ==================================================  ==========================================
``amur_rlb.func``      ``rel_tready`` spelt ``rel_tredy`` on two lines     FAIL: warning 366, two delays missing
``amur_rlb.func``      one added ``set_load`` on ``spill_tvalidd``         FAIL: warning 366 alone, read-back equal
``rlb_plane.func``     ``core_rst_n`` spelt ``core_rst_nn``                FAIL: warning 366, one delay missing
``rlb_plane.views``    the SS Liberty renamed as the FF view               FAIL: clock-to-output out of corner order
``amur_rlb.netlist``   partition LEF pin ``evt_drop`` spelt ``evt_dropp``  FAIL: ORD-2001, ORD-2002, pins differ
``rlb_plane.netlist``  the SI pin of scan flop ``_34406_`` left open       FAIL: one scan pin open, STA-1651
``amur_rlb.gds``       the ``rlb_plane`` cell cleared in the top's GDS     FAIL: empty cell, partition layout missing
=====================  ==================================================  ==========================================

Not checked
-----------

The views were not given to the sign-off command, and no DRC or LVS was run on the copied GDS. The hold slack
from the netlist session is at SS only. The partition's SDC view takes the largest plane-clock insertion of the
three corners for its least input delay on the plane side, where the sign-off command takes each corner's own,
so at TT and FF that budget is stricter in the view than at sign-off.
