rlb_plane with its plane-side hold budgets counted from the port
================================================================

The top's first global routes after its clock tree (``runs/top_second_pass.rst``) missed hold by about 50 ps at
SS on every plane input: at the top the plane clocks reach no register of the top, so the budgets of the plane
ports count from the clock's edge at the port, while the partition had held its inputs against its own registers'
mean arrival, about 130 ps later. Hold buffers placed by the top on those nets landed in the channels and routed
back over the partitions.

Change (``constraints/rlb_plane.ports.sdc``): the least input delay of ``rx_*`` (60 ps) and ``scan_in[0]`` (40 ps)
is taken back by the latest mean insertion of ``plane_clk`` at any corner, so that the partition holds them from
the port's edge. The most input delay and every other budget are unchanged.

The partition was rebuilt from synthesis with ``make final-plane handoff-plane`` on the RTL of 158967f and signed
off in full with ``signoff run signoff/rlb_plane.toml -j 4 --record``:

.. code-block:: text

   cells: 23248 cells, 3811.7 um2; 890 hold buffers, 64.9 um2, 1.70% of the area; SLVT 0.5% of the cells
   figures: bench_release_gbps=398.4 synth_cells=19993 die_area_um2=6874.4 core_area_um2=6513.8 cell_area_um2=3816
     wire_length_um=1.2953e+05 power_mw=12.918 period_ns=0.853 setup_slack_ns=0.007299 hold_slack_ns=0.006447
   SIGNOFF PASS rlb_plane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

============================  ======================  ======================
Figure                        Budgets from registers  Budgets from the port
============================  ======================  ======================
Hold buffers after the tree   181 (0.35%)             890 (1.70%)
Cell area                     3,764.7 um2             3,816.0 um2
Setup / hold (sign-off)       +6.5 / +6.8 ps          +7.3 / +6.4 ps
Power (sign-off)              12.66 mW                12.92 mW
Verdict                       SIGNOFF PASS            SIGNOFF PASS
============================  ======================  ======================

The first sign-off run of the new partition, before ``--record``, failed only the check ``record`` (wire length
4.5% and power 2.1% above the figures recorded for the old budgets). The own checks (``make own-checks``) were not
run on this partition, and the top has not yet been placed on its views.

Sign-off against the revised limits
-----------------------------------

The locked limits changed at RTL freeze: the partition's planned size is now 20,000 cells (the size check allows 1.5
times that), and its die area has a goal of at most 6,875 um2. The same build was signed off again against them
with ``signoff run signoff/rlb_plane.toml -j 4 --record`` (about 37 minutes), after its hand-off views were written
again (the view script had named every corner ``default`` since the port budgets loop over corners in a variable of
the same name, so no LEF and no Liberty per corner had been written for this build).

.. code-block:: text

   PASS  size         2 of 2 items passed, 28 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: synth_cells=19993 die_area_um2=6874.4 setup_slack_ns=0.007299 hold_slack_ns=0.006447 (among others)
   SIGNOFF PASS rlb_plane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The figures are those of the first run, to the digit, so ``runs/signoff.csv`` did not change.

Release run
-----------

At commit c7e3432, the same build passed the release bars with ``signoff run signoff/rlb_plane.toml --release -j 4``
(about 50 minutes), in which nothing may stand open and the recorded figures are compared:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rlb_plane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
