Register names through the top's synthesis (runs R2 and R3)
=============================================================

The sign-off's ``rtl`` check compares the top's final netlist with the RTL register by register, pairing registers
by name. On run R1 it failed after 1,902 s:

.. code-block:: text

   fail registers: 1587 of 16185 registers' next states differ from the RTL: u_read_sched.late_length_q[1][0], ...
   note: 285 registers of the RTL have no partner: u_crossbar.select_copy[1][30], ...
   note: 147 registers of the final netlist have no partner: _92862_, _92863_, issue_valid[0], ...

Cause
-----

Two steps of Yosys's coarse synthesis moved the registers away from their RTL names. Memory port merging widened
small unpacked arrays, so ``late_length_q``, four words of 12 bits in the RTL, came out as two rows of 24 bits, and
``late_length_q[0][12]`` of the netlist is bit 0 of the RTL's second word. Register merging folded the RTL's
deliberate copies (``u_crossbar.select_copy``, the read scheduler's row copies) into one register each. With names
that point at the wrong bits, the check pairs registers that differ.

Fix
---

For the top only (``keep_register_names`` in its synthesis settings), synthesis now maps arrays to registers a word
at a time before coarse synthesis (``memory -nowiden -nosat -nordff``), marks every register ``keep`` so that no
optimisation merges two of them, and runs the fine steps with ``-keepdc``, so that a register whose next state is
constant (``u_release_out.skid_keep[0]``) stays a register as in the RTL. The mark is taken off the registers
before the last clean, so that registers that nothing reads are still removed, while the RTL's own keep on the
crossbar's lane links stays. The partition's synthesis is unchanged: its netlist is
byte-identical to the signed-off one.

Each step was judged with ``signoff run --only rtl`` on a scratch configuration that points ``files.odb`` at a
database read from the synthesized netlist (scratch files, not kept):

====================================================  ======  =============  ======  ======  ==========
Synthesis                                             Result  Registers      Flops   Cells   Area (um2)
                                                              that differ
====================================================  ======  =============  ======  ======  ==========
Run R1 (c48325f), final netlist                       FAIL    1,587          16,284  61,157  9,387
Arrays a word at a time                               FAIL    258            16,284  61,034  9,380
And every register kept                               FAIL    1              16,528  61,578  9,479
And ``-keepdc`` (4cd39a2)                             PASS    0              16,534  61,562  9,481
Mark removed before the last clean (9989611)          PASS    0              16,417  56,439  9,189
And the lane links' own keep left on (c25a4b6)        PASS    0              16,417  61,321  9,435
====================================================  ======  =============  ======  ======  ==========

The cells and areas are Yosys's count before layout. The check took 52 to 67 s on each passing netlist, against
1,902 s for the failing one.

Run R2 (4cd39a2) laid the second-last synthesis out to global route. On its globally routed database the ``rtl``
check failed on three registers and the ``equiv`` check against the synthesized netlist passed:

.. code-block:: text

   fail registers: 3 of 16424 registers' next states differ from the RTL: u_skew_est.same_as[1], u_skew_est.same_as[2], u_skew_est.same_as[3]
   note: 3 registers of the RTL have no partner: u_skew_est.same_as[2][2], u_skew_est.same_as[2][1], u_skew_est.same_as[2][3]
   note: 99 registers of the final netlist have no partner: u_read_sched.data_cell_q[0][10]_reg, ...

The 99 are among the 117 registers that the last synthesis removes as unread (the diagonal and lower half of
``same_as``, unused bits of the read scheduler's cell words). Kept by the mark, they were swapped for scan flops and stitched into the chains, where
each drives the next flop's scan input and so no longer looks unread. Two runs of the check gave the same result.
The last synthesis therefore drops the mark before the clean that removes unread registers.

Run R2 after the tree and at global route, against run N2 with the old synthesis:

==========================================  ==========  ==========
Figure                                      N2          R2
==========================================  ==========  ==========
SS setup after tree and repair (ps)         -55.2       -43.0
Global-route overflow after the tree        269         238
SS setup at global route (ps)               -671.4      -550.9
Standard-cell area after the tree (um2)     13,277.0    13,450.9
==========================================  ==========  ==========

Run R2 was stopped at global route: the overflow left its detailed route no better than run R1's.

Run R3 (9989611) took that synthesis through floorplan, scan replacement and global placement with its chain
stitching. On that database both checks pass:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 28 s
   PASS  rtl          6 of 6 items passed, 87 s

Its layout was worse, though. The flow holds each bank's read lane gates at the mouth of its pin channel, and run
R3 found 1,608 of them where runs R1 and R2 had 4,096:

.. code-block:: text

   R2: place: 4096 read lane gates held at their pin channels
   R3: place: 1608 read lane gates held at their pin channels
   R3: timing:   core_clk     setup   -420.0 ps      (after placement and repair; R2 -55.6)
   R3: clock: core_clk   SS  16417 sinks, insertion  574.4 to  688.2 ps, mean  602.2, skew 113.9 ps

9989611 had taken the keep attribute off every object, and with it the RTL's own keep on the crossbar's lane link
nets, so ABC merged the lane chains into AO222 gates that take the read data of three banks. The attribute now
comes off the registers alone (c25a4b6). Each SRAM read output again feeds the chain's AND2 and AO21 gates (4,096
loads in all), and the synthesized netlist keeps 16,417 flops, 61,321 cells and 9,435 um2. The rtl check passes on
it (6 of 6 items, 75 s). Run R3 was stopped in its global route.

Run R4 (c25a4b6) lays the fixed synthesis out in run R3's build folder. Global placement holds 4,096 lane gates
again, and after placement and repair setup is -20.6 ps at SS (TNS -0.05 ns, 12,054.5 um2 of cells), against run
R2's -55.6 ps. On its database after scan stitching and global placement both checks pass:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 26 s
   PASS  rtl          6 of 6 items passed, 76 s

After the tree and its repair, run R4 stands at -28.3 ps of setup at SS (TNS -0.07 ns), with the core tree at 515.6
to 579.5 ps of insertion and 63.9 ps of skew at SS (56.0 ps at FF), against run R2's -43.0 ps.

Run R4 goes on through the global and detailed route and the final database; those stages had not ended when this
record was written, and the rtl check has not been run on a final database of this synthesis.
