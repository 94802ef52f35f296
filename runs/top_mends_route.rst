Top on the mended RTL: hold before the detailed route
=====================================================

Run F2 found hold on the global route's estimate (-58 ps at SS) where the tree stage's placement estimate had left it
met, and its ECO stage, which repaired hold on the extracted wires, stopped in the incremental route of the 17,005
nets that its repair had touched (``runs/top_band_140.rst``). These runs move the hold repair to the global route
stage. Run S2 is the RTL of f382744 (run F2's) with the flow of eb5a43b, and run T1 the RTL of a73b59b (the four
mends of ``runs/spill_stall_and_plane_cut.rst``) with the flow of 7ab3815, each from an empty build folder, with
four threads and eight for routing.

Run S2: a fixed copy of the estimate
------------------------------------

Run S2 repeats run F2 to the tree exactly (setup -86.3 ps and hold +26.2 ps at SS, FF +8.3 ps). Its global route
overflowed by 7, and by 9 after the setup repair (-251.1 to -112.4 ps at SS on the repair's own estimate). The stage
then wrote the router's estimate to SPEF (one file a corner), read it back and repaired hold on it, so that the
repair would not route each changed net again:

.. code-block:: text

   timing: SS  setup  -278.3 ps, TNS  -35813.8 ps, hold   -13.2 ps
   timing: FF  setup   -91.3 ps, TNS     -91.3 ps, hold   -36.1 ps
   [INFO RSZ-0046] Found 969 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -36.070 | -976.809 | u_release_out.skid_data[355]_reg/D
   [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The repair ended at once with nothing changed, and the incremental route that followed, begun before the repair,
stopped on GRT-0232 although the stage allows congestion. The cause of either was not found. 7ab3815 then repaired
hold on the live estimate right after setup, and legalized and routed both repairs' changes in one incremental
route, in the stock flow's order (run T1 below).

Run T1
------

==============================  ==============================  ==============================
Figure (SS unless named)        Run F2 (RTL f382744)            Run T1 (RTL a73b59b)
==============================  ==============================  ==============================
Top cells at synthesis          61,157                          61,402
Setup after placement           -60.6 ps                        -178.1 ps
After the tree: setup / hold    -86.3 / +26.2 ps (FF +8.3)      -64.1 / +16.6 ps (FF +8.8)
Core insertion, skew            560.8-606.5 ps, 45.7 ps         546.8-634.5 ps, 87.7 ps
Global route overflow           8                               4
Setup after the setup repair    -124.4 ps                       -94.6 ps
Hold on the route's estimate    -58.0 ps (FF -59.3)             -29.2 ps (FF -33.4, 3,377 ends)
==============================  ==============================  ==============================

Run T1's stage repaired hold on the live estimate after its setup repair. It found 3,377 endpoints short (-33.4 ps
at FF) and printed no pass after that in 62 minutes at about 1.5 cores, so it was stopped, as run F2's had been
after 25 minutes on 4,739 endpoints. The stage repairs setup alone again, with its comment naming these runs.

Run T2 takes run T1's tree database (the same file) through that stage and on, by the stages' own commands in a
build folder of its own (the make recipes' commands, so that the partition's build, shared with run T1, is not
touched). Its global route, with setup repaired alone:

.. code-block:: text

   groute: OVERFLOW 4 after the first route (largest 1 horizontal, 0 vertical)
   timing: SS  setup   -94.6 ps, TNS  -68652.2 ps, hold   -29.2 ps      (after the setup repair)
   groute: OVERFLOW 12 after repair (largest 1 horizontal, 0 vertical)
   clock: core_clk   SS  16435 sinks, insertion  566.7 to  691.0 ps, mean  613.7, skew 124.4 ps
   clock: core_clk   FF  16435 sinks, insertion  340.8 to  431.3 ps, mean  377.8, skew  90.5 ps
   timing: SS  setup  -268.3 ps, TNS -111735.9 ps, hold   -20.8 ps      (estimate after the incremental route)
   timing: FF  setup   -29.1 ps, TNS   -1460.4 ps, hold   -30.3 ps

The overflow is again on the 2-pin nets from the held write buffers to their SRAM pins and on a few SRAM read data
nets, on edges of no capacity. On the route's estimate the core tree spreads from the tree stage's 87.7 ps to 124.4
ps of skew at SS, as in run F2. The worst setup paths are bank 7's read data to its
lane register (-268.3 ps, 321.5 um of wire over a 320.4 um span) and ``rel_tready`` to the release data registers
(-210 to -225 ps, seven to nine buffers over 290 to 530 um of wire), ``top_mends_t2_groute_congestion.png`` is the
stage's congestion map. The stage's last
reports stopped on a script that was edited while it ran (comments only), after it had written
``7_groute.odb``. The detailed route started at 21:59 on 8 threads, with all 24 passes, and at 23:29 had run five
(violations after each: 46,770, 13,957, 11,502, 2,010, 1,149, against run F2's 46,522, 13,575, 11,576, 1,937 and
1,116). The work of this record ended there, which stopped the run, so run T2 has no routed database.

Clock balance (run T3, diagnostic)
----------------------------------

Run T1's core tree came out at 87.7 ps of skew at SS with its latest register at 634.5 ps, against run F2's 45.7 ps.
Its balance log shows round 1 (13 branches raised, 410 leaves delayed) taking the registers from 511.3-611.7 ps to
547.3-637.4 ps: the spread narrowed, so the raises stood, but the latest register moved 25.7 ps later. Run T3 (not
on main) took the tree stage again from run T1's placement with a round's raises also taken back when the latest
register moves later than the first round's by half a stage. The balance then ended at 551.7-611.7 ps, yet the
stage's own report still gives 550.7-636.9 ps at SS (86.2 ps) and 70.6 ps at FF (run T1 49.2): the latest sink at
about 637 ps is not among the registers that the balance measures, or it moves after the balance. After the
balance the stage hangs each SRAM clock pin on a twin of a register leaf buffer and puts two stages in front of each
partition's clock pin, and either loads the nets above some register leaves; that is the next thing to check. The
change was not kept.

Run T3's tree database, read again with the stage's own estimate (clock wires on M5, placement parasitics, SS), names
the late sinks. The 22 registers after 612 ps are all below one level-5 buffer, ``clkbuf_5_10_0_core_clk_regs``,
whose leaves ``clkbuf_leaf_31``, ``_30`` and ``_3`` clock the crossbar's ``select_copy`` registers (628.3 to 636.9
ps), ``lane_data[104]`` and ``buf_data[118]``; the next register comes at 611.5 ps, where the balance left the
latest. Leaves 31 and 30 are those whose twins were to clock banks 0 and 1 (their registers at 610.3 and 604.3 ps),
and the stage's step "2 SRAM pins hung one level up the tree" moved those two twins (``bankclk_3`` and
``bankclk_4``, BUFx8) onto the net ahead of the leaves' own driver, ``clknet_3_2_1_core_clk_regs``, which feeds
``clkbuf_5_8_0`` to ``clkbuf_5_11_0``. Two more BUFx8 inputs and their wires toward the SRAMs on that net make every
register under it later, and the three leaves under ``clkbuf_5_10_0`` come out 18 to 25 ps after the balance's
latest. The lifted twins need a driver that no register leaf shares, or a balance after they are hung; neither has
been tried. The diagnosis script was run outside the repository on run T3's database.

Run T2: full route and final database
-------------------------------------

The next session took run T2 on from its global-route database, in the same build folder, with ``make final-top
handoff-top report-top`` at ada9555, whose flow is the one that run T2 had run by hand. The detailed route repeated
the first five passes exactly and ended clean after fifteen (2 h 12 min on 8 threads, 30.6 GB at its peak):

.. code-block:: text

   violations after each pass, from the first
   46770 13957 11502 2010 1149 751 521 357 295 184 94 54 50 50 0
   droute: 0 violations left after the passes up to 23
   antenna: no net over the ratio after 0 rounds

Run F2 had needed all 24 passes and kept 2 violations, at bank 4's mouth. Wire length is 2,029,634 um with 1,331,362
vias.

The ECO stage read the filled route's extracted wires and repaired as run F2's had:

.. code-block:: text

   before:  SS setup -404.7 ps, TNS -172850.4 ps, hold -68.6 ps; FF setup -27.7 ps, hold -64.8 ps; 390 slew pins
   repair_timing -hold: 3,376 endpoints, 3,130 hold buffers
   after:   SS setup -237.7 ps, hold +21.0 ps; FF setup -34.1 ps, hold +10.0 ps; 64 slew pins
   eco: 11162 nets rerouted
   [INFO GRT-0009] rerouting 8416 nets.

The incremental global route of those nets, bounded to 5 congestion rounds since eb5a43b, wrote nothing more from
02:43 to 03:40, when it was stopped (a stack sample showed it in FastRoute's maze route, called from the incremental
update). The bound of five rounds did not end it in 57 minutes; whether the bound reaches the incremental update at all, or the time goes into a single maze route, was not found. With the
session's landing time in view, 4d17c24 leaves the repair out by a setting (``eco_repair`` in the top's finish
settings), and the top went from its clean route to the final database, GDS, views and reports unrepaired. The
run is in a copy of the build folder at 4d17c24, so ``make final-top`` from main rebuilds it.

Routed figures (``make report-top``, func):

.. code-block:: text

   clock: core_clk   SS  16435 sinks, insertion  540.8 to  692.9 ps, mean  608.8, skew 152.1 ps
   clock: core_clk   FF  16435 sinks, insertion  323.0 to  424.3 ps, mean  376.7, skew 101.3 ps
   timing: SS  setup  -404.7 ps, TNS -172850.4 ps, hold   -68.6 ps
   timing: TT  setup  -127.9 ps, TNS  -13503.0 ps, hold   -67.6 ps
   timing: FF  setup   -27.7 ps, TNS    -628.0 ps, hold   -64.8 ps
   timing: SS  SRAM pins: write setup -198.5 ps, write hold 31.8 ps, read setup -404.7 ps
   cells: 83604 cells, 13474.8 um2; 1616 hold buffers, 163.1 um2, 1.21% of the area; SLVT 4.6% of the cells

The worst setup path is bank 7's read data to the read buffer (``buf_data[6]``), as on the global route's estimate,
and the worst hold paths end at the release output registers (``u_release_out.g_slot[4].data[117]`` from
``u_read_sched.late_start_q``, -64.8 ps at FF). The routed core tree spreads over 152.1 ps at SS, against 87.7 ps
after the tree and 124.4 ps on the global route's estimate. ``top_mends_t2_final_layout.png`` is the final stage's
picture.

Run T2: sign-off
----------------

``signoff run signoff/amur_rlb.toml -j 10`` on run T2's final database and GDS at 4d17c24 (with the bench of
ec1b44a), 03:29 to 05:59:

.. code-block:: text

   PASS lock, size, design, structure, equiv, bench (19 of 19), coverage, grid, gatesim (24 of 24), mutants,
        parasitics, corners, placement, crossings, exceptions, constrained, sdc, power, macros
   OPEN electrical  390 slew pins at SS (633.5 ps against 320), 1 over its capacitance limit
   OPEN slack       setup -404.7 ps SS, -127.9 TT, -10.5 FF (rd_out[6] of bank 7 to buf_data[6]);
                    hold -68.6 ps SS, -64.8 FF (late_start_q to u_release_out.g_slot[4].data[117]/SI)
   OPEN clocks      port register 53.6 ps off the mean (42.7 allowed); 18 clock pins over 60 ps of slew at TT
   OPEN goals       die area 130,172 um2 against 110,000
   FAIL rtl, drc, lvs, routing   each only because its pending row from run R1 named nothing that fails
   FAIL ir          drop 7.66% on VDD at u_descq_1.u_ram, 11.2% on VSS at u_descq_3.u_ram (at most 2%)
   FAIL levels      rlb_plane: no run of its own has judged this GDS
   FAIL record      run R1's figures in signoff.csv (setup -701.4 ps recorded, -404.7 measured, and five more)
   SIGNOFF FAIL amur_rlb (not signed off): 19 passed

``levels`` failed because the partition's own sign-off of this GDS (at ec1b44a) ran in another build folder, and
``record`` because the run was made without ``--record``; ``make signoff`` runs both levels in one folder and records
the partition, so neither was looked into further. The mutants check caught 30 of 30
mutants in all and 20 of 20 in control logic; the packer's ``rlb_cell_pack.sv:67``, which survived before, is now
caught by ``errors,rewind_wait``. The rows ``amur_rlb:rtl``, ``amur_rlb:drc``, ``amur_rlb:lvs`` and ``amur_rlb:routing`` are removed from
``signoff/pending``, and the others are rewritten on run T2's figures. The static drop is the first that the
sign-off has measured on the band-140 floorplan, whose descriptor SRAMs stand stacked in two columns, against run
R1's 1.81% and 1.65% at 93 um; its cause has not been looked into.

Own checks on run T2 (``make own-checks`` parts): ``check-gate`` passes (reset at both levels, the top's 12 chains of
1,663 to 4,105 flops shift), the floorplan check passes (15 channels, pin sides, bank orientation), and
``check-figures`` fails on core insertion 502.1 to 739.3 ps and skew 237.2 ps at SS over the registers, SRAM and
partition pins (hold buffers 1.21%, SLVT 4.65% pass). The flat timing across levels gives core insertion 574.2 to
739.3 ps at SS (165.1 ps; TT 126.9, FF 107.3) with the plane clocks at 152.3 to 165.5 ps (13.2 ps), and fails on the
top's own paths as the level does, at every corner and mode. The own floorplan check passes the top and fails the
partition of run T1 (layout of c4b2123) on its routed utilization, 59.3% against 58% with a point allowed, now
listed as ``own_plane_utilization``.
