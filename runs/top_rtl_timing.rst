amur_rlb RTL timing round
=========================

The top missed its placed target by 480 to 530 ps because its deepest paths had 15 to 22 logic levels and one
synchronous reset flop drove every register. The RTL was reworked unit by unit, each change judged first by a quick
probe (the flow's synthesis script, then fanout repair with every cell at one point and no wires, SS, ideal clocks),
and the whole top was then placed with ``make place-top`` on the committed RTL, on 4 threads, with the floorplan of
b573001 (single banks, 30 um north band). Timing is at SS with 5% derates, the specification's uncertainty, ideal
clocks and estimated wires.

What changed
------------

* Core reset: a third synchronizer stage replicated once per unit, every copy asserted asynchronously and released
  from the one settled second stage, so that every unit leaves reset at the same (now fourth) edge. The largest copy
  drives 480 flops, against 1,761 for the old single flop.
* Release head and descriptor queues: each queue compares its next heads with E and E + 1 a cycle ahead and registers
  the result; the head picks one-hot among registered results; two follower registers carry E to the queues.
* Read scheduler and crossbar: bank busy from the crossbar's plan register, a registered eligibility flag per window
  place, picks kept one cycle and compacted the next, and the late reader's page lookup from registers. Each bank's
  read data is gated by a registered lane select at its pins and ORed into two lanes that pass bank to bank.
* Release output: the output register loads through its clock gate when ``rel_tready`` is high or ``rel_tvalid`` is
  low, from a beat that registers already select, so ``rel_tready`` only picks between two precomputed pointer values.
* Spill unit: next grant precomputed and registered one-hot in five copies, and ``spill_tready`` reaching only the
  output stage.
* Page allocator, skew estimator and configuration unit: searches split, arithmetic in shorter steps, and per-register
  write flags.

Probe and placement
-------------------

=============================================  ===================  ===================
Path (probe, slack ps / levels)                Before (dd9c88a)     After (96dc5d3)
=============================================  ===================  ===================
``e_now`` to the queues' prefetch              -437.2 / 19          +210.6 / 13
``e_now`` to the head's request registers      -377.7 / 22          +375 / 8
crossbar ``own_next`` to the read window       -603.5 / 19          removed
``rel_tready`` to ``rel_tdata``                -232.1 / 22          not reached
``plane_count`` to ``spill_tkeep``             -105.3 / 25          +413 / 10
skew estimator ``plane_en`` to ``round_id``    -281.1 / 18          +184 / 12
whole top, worst                               -603.5               +75.6
=============================================  ===================  ===================

========  ==================  ============  ========  ===========  ==========  =============
RTL       Synthesis cells     Placed WNS    TNS (ns)  Cells after  Area (um2)  Worst group
                                (ps)                   placement
========  ==================  ============  ========  ===========  ==========  =============
dd9c88a   52,307              -530.2        -636.5    65,944       11,464.7    page allocator backlog
aeb558f   56,272              -283.2        not kept  69,838       12,177.9    late reader's lookup
96dc5d3   55,843              -4.8          -0.03     69,413       12,138.9    head best distance
========  ==================  ============  ========  ===========  ==========  =============

.. code-block:: text

   timing: 5_place worst slack per capturing clock
   timing:   core_clk     setup     -4.8 ps
   timing:   plane0_clk   setup    519.8 ps
   timing:   plane3_clk   setup    417.2 ps
     -4.8  9  7  271.1  96.0 21  u_head.best1_distance[1][22]_reg/QN -> u_head.best2_distance[0][12]_reg/D
     -4.5  2 13  593.2 232.6 16  rst_spill_reg/QN -> spill_room[0]_reg/D
     -3.4  3 14  595.2 255.0 12  u_read_sched.issue_late_q_reg/QN -> u_bank_5.u_ram/addr_in[4]

The placed target (no worse than -43 ps on ``core_clk`` and -64 ps on the plane clocks) is met at 96dc5d3: 17
endpoints fail by 4.8 ps or less, and the plane clocks have 417 ps or more.

Size
----

The synthesized top grew from 52,307 to 60,424 cells in the middle of the round (a skid register and a response copy
in the release output, per-bank lane gates, register copies), against the size bar of 57,000 (1.5 times the planned
38,000). The release output was then rebuilt without the skid register and the response copy (18,366 to 11,914
cells alone), which brought the top to 55,843. The margin under the bar is small, and work to shrink the skew
estimator, configuration and spill units follows.

Final RTL on both floorplans
----------------------------

The paired bank floorplan (``runs/top_rtl_groute.rst``) placed the RTL of 96dc5d3 at -187.2 ps, because some
registers then sat far from their loads. Follower and pipeline registers next to the far loads were added (each
descriptor queue's own E copies, a second marker-number register by the skew estimator, both read lanes registered in
the middle of the row, local copies in the page allocator, release output and spill unit), and the RTL of 1e7596e
(53,210 cells at synthesis) was placed on both floorplans, each in a build folder of its own, on 4 threads.

==================  ============  ========  ===========  ==========  =========================================
Floorplan           Placed WNS    TNS (ns)  Cells after  Area (um2)  Worst group
                    (ps)                    placement
==================  ============  ========  ===========  ==========  =========================================
Single banks        -4.8          -0.07     65,640       11,747.7    crossbar write select to bank 7 (325 um)
Bank pairs          -366.3        -126.7    73,806       13,117.1    descriptor queue 2's own logic
==================  ============  ========  ===========  ==========  =========================================

On the paired floorplan an intermediate commit of the same work (af69417) placed at -88.1 ps; at 1e7596e global
placement's wirelength rose from 1.08 to 1.72 M um late in its iterations, and the failing paths (a queue's own data
with 1,000 um of wire, the page allocator's reset net) lie mostly in logic that the last commit did not touch. The
cause was not found in this round. The single-bank floorplan is therefore the flow's default
(``TOP_FLOORPLAN``), and it meets the placed target on the final RTL with the plane clocks at +405.7 ps or better.

Not checked
-----------

These placements use the partition views of the partition's earlier placement and the earlier floorplan; hold, the
clock tree, global route, the fast and typical corners and the shift mode were not run on them.
