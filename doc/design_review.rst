Design review
=============

The plan was reviewed against the requirements before design work. Each finding below gives its failing case, its
severity, the change made, and the test or run that covers it. Bench runs are named by their ``+test`` argument. A
second review of the plan added DR-13 to DR-16, and the Murphi models of the release head found DR-17 and DR-18.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With bank offsets 0, 2, 4, 6 the owned banks of a cycle share one parity, so a read of two consecutive banks
       always meets an owned bank. A cycle model gave 100 Gb/s for 256 B packets at equal latencies.
     - critical
     - The read scheduler reads any two of the next four cells in release order whose banks are free, and a 4-cell
       reorder buffer restores the order.
     - Bench ``equal256`` and ``workload`` (``FIGURE release_gbps``)
   * - DR-2
     - Spill had no room report and a 300 Gb/s port. With ``spill_tready`` low for 7 cycles the 2-cell queues
       overflowed in mid-packet and packets left merged and marked good. A stalled late read also stalled release.
     - critical
     - Room is reported per source; a packet is taken only with room at its first cell; a packet cut later ends with
       ``tlast`` and the error bit; late reads never wait for spill.
     - Bench ``spill``
   * - DR-3
     - Reservations in cells, resized at once: after a cut and a raise the planes held 2,536 cells against 2,048, and an
       ungranted page request overflowed a plane that cannot be stalled.
     - critical
     - Reservations in whole pages, raised only out of free pages, so bookings with spares never exceed the buffer.
     - Bench ``reservation``
   * - DR-4
     - A bad packet crossing pages 5, 9 and 17 was rewound to page 5; the partition forgot page 9, the chain broke and
       stale bytes were released.
     - critical
     - The partition remembers the pages its packet entered and writes them again in order after a rewind.
     - Bench ``errors`` (bad packets across pages)
   * - DR-5
     - ``slot_bank`` and ``cell_plan`` had one cycle of lead across a port registered on both sides, so a read met a
       write on one bank.
     - major
     - ``slot_bank`` three cycles ahead, ``cell_plan`` two cycles ahead.
     - Every bench run (an assertion that no bank is read and written in one cycle)
   * - DR-6
     - A plane reset alone reset the write pointer while the read pointer stayed; the core read stale entries.
     - critical
     - The synchronized plane reset also resets the read side, its synchronizers and the packer, and the plane side
       waits for an acknowledgment; the minimum reset length covers the round trip.
     - Bench ``plane_reset``
   * - DR-7
     - After a core reset alone, or a gap of 512 PSNs, every packet fell outside the window, every queue stayed empty
       and E was stuck.
     - critical
     - E is unset after reset; packets ahead of the window are reported; the first report sets E, and rule 4 with empty
       queues jumps to the nearest report; configuration can set E.
     - Bench ``stuck_e`` and ``core_reset``
   * - DR-8
     - A spilled packet with a corrupt header queued its spill mark at its start with a wrong PSN, breaking the order
       that rule 3 relies on.
     - major
     - Descriptors and spill marks are written at a good packet's end only, and the header length is enforced as
       cells are written.
     - Bench ``errors``
   * - DR-9
     - The crossbar's clock window: the farthest pair has about 80 ps of setup slack at SS, the nearest pairs miss the
       SRAM's hold at FF by 32 ps on 2,048 bits at zero skew.
     - critical
     - Revised by FP-2 and FP-3: the bank clocks are balanced with the level's registers or set late, never ahead,
       and the near pairs take their hold from HB delay cells on the write data.
     - SRAM pin slack at SS and FF in the flow's reports after the tree, after repair and on the final views
   * - DR-10
     - Hold buffers at the top came to 17 to 43% of its cell area against 10%.
     - critical
     - DR-9 removes the near-pair term; scan chains are stitched in clock-arrival order; the share is measured on the
       real top.
     - Hold-buffer share report of each level
   * - DR-11
     - The top's units need about 30,000 cells against the requirements' 19,000.
     - major
     - The plan budgets about 30,000 and sizes the floorplan from the first synthesis.
     - First synthesis counts in ``runs/``
   * - DR-12
     - 1,080 cell-bus wires cross the die's middle on M6 over the bank row, which keeps about 844 tracks after the stock
       power pairs and the router's layer adjustment.
     - major
     - Superseded by the revised floorplan: the budget counted the cell buses alone, and the routed design carried
       1,343 nets across the row at the cut through bank 2 against about 1,270 usable M6 tracks. No net runs east
       and west over an SRAM now (FP-4).
     - ``runs/top_second_pass.rst``; the revised floorplan's global route
   * - DR-13
     - A reservation cut booked a plane's free pages to another plane while the cut plane's admitted 4096 B packet
       still had to request them; the free list ran empty mid-packet.
     - critical
     - A cut stays counted against the buffer for 16 cycles, then as the plane's own report of pages held and still
       promised (``resv_held``), until that falls within the new booking.
     - Bench ``reservation``; reference model test of the case
   * - DR-14
     - A long jump of E (rule 4 with empty queues, or a write of E) left an admitted packet's descriptor in flight;
       its 10-bit PSN then read as ahead (E = 100, PSN 300, jump to 1124: seen as 200 ahead and released as 1324).
     - critical
     - A long jump drains first: admission stops, the head waits for every partition's ``desc_pend`` to fall and the
       descriptor path to empty, and a write of E pops the queued descriptors as late.
     - Bench ``stuck_e``; Murphi pipeline model; reference model test
   * - DR-15
     - Late packets read from the buffer were cut on the spill port even with ``spill_tready`` always high, because the
       reads did not wait for room in the 2-cell queue.
     - major
     - Late reads are issued only against free places of the buffer's spill queue, and a late packet is cut only after
       ``spill_tready`` has stayed low for SPILL_TIMEOUT cycles.
     - Bench ``spill`` (a late 1024 B packet leaves whole)
   * - DR-16
     - An ahead report at the first cell carried the PSN of payload taken for a header after a core reset (0x400000),
       set E, and sent all later traffic to spill as late.
     - critical
     - Ahead reports are sent only at a good packet's end; after a reset the plane side drops beats up to the next
       packet boundary.
     - Bench ``core_reset`` and ``stuck_e``
   * - DR-17
     - Found by the Murphi ordering model: rule 4 jumped to a queued PSN twice while a 4096 B packet admitted at
       E = 0 was still arriving (E reached 701), so its descriptor, (0 - 701) mod 1024 = 323, read as ahead.
     - critical
     - Partitions report the PSN of their admitted packet still arriving (``desc_pend_psn``), and rule 4 jumps no
       further than the nearest of those and the queue heads.
     - Murphi models (the drain variant); bench case to be added; the RTL does not report ``desc_pend_psn`` yet
   * - DR-18
     - Found by the Murphi ordering model: an ahead report that had become late by the time it arrived was the only
       report held, and a long jump moved E back to it; a later packet was released out of order.
     - major
     - The head keeps a report only while it lies ahead of E.
     - Murphi models; release head unit bench
   * - DR-19
     - Found by the bench's reservation case with a cut during a 4096 B packet: the partition counted a page request
       in ``pages_made`` one cycle before its held count, so ``resv_held`` read one page low for a cycle. The top took
       that value as the plane being back within its cut booking, booked the page to another plane, and a plane's
       FIFO overflowed.
     - critical
     - The request is counted into ``pages_made`` in the same cycle as the held count.
     - Bench ``reservation`` (cut while the late planes' long packets still request pages)
   * - DR-20
     - Found by a bench run of 33 to 48 B packets at line rate on one plane: the partition admitted a packet only
       with at most one descriptor waiting for its last cell, and that cell waits up to 8 cycles for its bank slot.
       Every other packet was spilled, its cells waited in the cell queue behind the bank writes, the packer stopped
       and the plane's FIFO overflowed about 100 ns into the traffic. With a four-entry list, one packet in seven of
       20 to 32 B was still spilled, without a spill mark, so E waited for the timeout each time.
     - critical
     - The partition holds up to eight waiting descriptors and admits while it holds seven or fewer. The top raises
       ``desc_free`` only with ten free entries, which covers eight waiting descriptors, one more packet and the
       flag's delay.
     - Bench ``short`` (each plane alone with 20 to 32 B and 33 to 48 B packets, all admitted; then 20 to 128 B on
       all four planes)
   * - DR-21
     - Found by gate-level runs from random starts, then measured over 152 arrangements within the 1 us skew at two
       seeds (``make release-sweep``). An early plane holds its lead's data and about 11 pages more, not the 7 that
       the plan counted, so the 64 pages hold leads that sum to at most about 1,920 core cycles. Beyond that an early
       or middle plane's long packet finds its reservation full and spills. With leads spread evenly over 1 us, the
       plan's sizing case, the release carries 377.6 to 399.3 Gb/s, and with three planes 1 us early 323.8 to 339.3.
       Over all arrangements at seed 1 the lowest is 333.6 Gb/s and the median 396.6.
     - critical
     - None in the RTL, because no split of the 64 pages holds those leads (a weight offset of 16 cycles instead of
       128 only moved the misses between arrangements). The plan and the interface document state the bound of about
       1,920 cycles, and the goal stays 396 Gb/s. Holding leads up to 1 us on every plane needs a larger buffer or a
       smaller margin per plane, which is a change of the architecture.
     - ``make release-sweep`` (``runs/release_arrangements.rst``), which fails; bench ``workload`` at its seed
   * - DR-22
     - Found by the partition's unit bench (``runs/admit_unit_bench.rst``): a data packet of 94 bytes with a header
       length of 19 passed admission without a decision event, and the bench, waiting for one before a plane reset,
       stalled after about 4,000 packets. The interface named the decision events for data packets without saying
       whether a bad header takes one, and the reference model decided such a packet like a good one, so it could
       spill it and count it in ADMIT, SPILL or DROP.
     - minor
     - The specification states that only a data packet with a good header (type 0, length 20 to 4096) takes a
       decision event, and that a bad header is discarded at its first cell and counted in ERROR. The model follows
       it. The partition already behaved so, and its RTL is unchanged.
     - Unit bench ``rlb_admit_tb`` in ``make test`` (one event for each data packet with a good header, none for
       any other); reference model test of header lengths 18 and 4100
   * - DR-23
     - Found by the bench run ``+test=corrupt_jump`` (also run at the end of ``stuck_e``) on the RTL frozen at
       158967f: E = 100 is lost, and plane 1 brings a 4096 B packet whose header reads 350. The packet is admitted and
       reported in ``desc_pend_psn``, the timeout expires, and rule 4 jumps E to 350. The packet then fails its CRC and
       leaves no descriptor, and PSN 101 to 349, arriving on the other planes, leave as late (249 of 249). The
       ``errors`` run, with its corrupted PSN inside the window, lost the next PSNs the same way.
     - critical
     - Rule 4 jumps only to a queue head, whose packet has passed its checks. It waits while a partition reports an
       admitted packet at E or nearer than every queue head, at most one packet time (328 ns for 4096 B), and a jump
       whose nearest PSN turns out at the end of the drain to be such a packet is dropped. The change is in the
       release head alone and was made after the RTL freeze.
     - Bench ``stuck_e`` (with ``corrupt_jump``) and ``errors``; release head unit bench; Murphi models; reference
       model test
   * - DR-24
     - Found by run J2 after its clock trees (SS, 853 ps): ``rel_tready`` reached the enable of the ``rel_*`` output
       register's clock gates (-281.7 ps at ``u_output_gate``, -247.7 ps at ``u_control_gate``) and ``spill_tready``
       that of the ``spill_*`` gate (-200.5 ps). The tree sets a gate early by its own delay and its branch, about
       150 ps, and the enable crosses 230 to 270 um of the band from the port within the 60 / 341 ps and
       60 / 470 ps input budgets. ``rel_tready`` also advanced the reorder buffer's head, select copies,
       ``slot_valid`` and ``rob_base`` (-100 to -170 ps at their D pins).
     - major
     - Both output registers hold their beat through a select on D, and their clock gates open on registered state
       alone. The release output takes its next beat into a one-beat skid register whenever that register is
       empty, so ``rel_tready`` reaches only the output register's D select, ``rel_tvalid`` and the skid flag. A
       response that arrives while a packet's last beat is held may then follow the next packet (interface
       document, release stream). The spill unit already had its skid registers. The change was made after the RTL
       freeze.
     - Release output unit bench (its response rule fails on a wait flag that ignores a stalled boundary); spill
       unit bench; every bench run, ``FIGURE release_gbps`` of ``workload``; the top's timing after its next clock
       tree
   * - DR-25
     - Found by the setup timing of run J2 after its clock trees (SS, 853 ps). One flop, ``issue_late_q`` of the read
       scheduler, closed the late-read cursor loop (cursor step, bank compare, ``late_ready``, ``late_issue``) and
       also selected the lane-1 row at the address pins of all eight banks, along 400 um of the bank row, as well as
       the spill unit's credit count and the lane stage. Placement pulled it toward the banks and stretched the loop:
       ``issue_late_q`` to ``buf_final`` -248.5 ps (9 levels, 15 buffers, 1,011 um of wire over a 282 um span), to
       ``late_done`` -158.7 ps (11 levels), and to the SRAM address pins of bank 7 -170.2 ps, bank 6 -156.1 ps and
       bank 5 -111.8 ps. Run I's global route showed the same paths (``late_active`` -103.0 ps over an 8.5 um span).
     - major
     - The late select is registered five times from ``late_issue``: once for the cursor loop, once for the lane
       stage, once for the spill unit, and once for each half of the bank row (banks 0 to 3 and 4 to 7) together
       with that half's own copy of the two lane-1 rows. Every copy is kept apart in synthesis, and each half's
       address select reads only its own copies. Cycle behaviour is unchanged. The change was made after the RTL
       freeze.
     - Every bench run, whose ``+trace`` log was compared line for line with that of the RTL before the change and
       found identical; the five select flops and four row copies in the synthesized netlist; the setup of these
       paths at the top's next placement, which has not been run
   * - DR-26
     - Found by run J3's global route after its clock trees (SS, 853 ps). Each data half of the spill unit selected
       its 128 bits with one pair of one-hot flops (``lane_low``, ``lane_high``), and the AND-OR of every source's
       entry data placed those flops' loads along 300 um of the band, where the entries stand near their own
       partitions. ``lane_high[0][4]`` to ``spill_tdata[69]`` failed by 846.1 ps (3 levels, 7 buffers, 873 um of
       wire over a 49 um span, fanout 10) and ``lane_low[0][0]`` to ``spill_tdata[29]`` by 722.6 ps. In all 223
       endpoints from the spill unit to the top's registers failed, and 159 inside it (``skid_data``).
     - major
     - Each data half's select is registered once more for every 32-bit part of the half, eight copies in all, each
       loaded from the lane's own next-value logic and driving only its part's AND-OR. The lane's select now closes
       only its arbiter loop. Every select flop is kept apart in synthesis, and the selects are packed arrays, so
       the flops are named ``lane_high[4]`` (lane 0, source 4) and ``part_high[39]`` from now on. Cycle behaviour
       is unchanged. The change was made after the RTL freeze.
     - Every bench run, whose ``+trace`` log was compared line for line with that of the RTL before the change and
       found identical; spill unit bench with assertions, including one that each copy equals its lane's select
       (seen to fail when one copy loads the low select); the 80 copies and 30 lane select flops in the
       synthesized netlist; the setup of these paths at the top's next placement, which has not been run
   * - DR-27
     - Found by run L's placement (SS, 853 ps), with the spill output registers held beside their pins. Synthesis
       merged the output register's hold (``out_load``) into the 256-bit data select, so ``spill_tready`` entered
       three gates in front of each register (OAI21, AO21, OA21), and the placer drew the first two toward the
       lane data. ``spill_tready`` to ``spill_tdata[133]`` failed by 200.0 ps, behind 7 buffers.
     - major
     - The selected data and control fields (skid or next value) are kept nets of their own, so the hold is the
       last gate in front of each register. Cycle behaviour is unchanged. The change was made after the RTL freeze.
       The placement stage then clones each gate in ``spill_tready``'s cone that has more than 16 loads beside its
       groups of loads, and moves each narrower one beside its loads.
     - Every bench run, whose ``+trace`` log was compared line for line with that of the RTL before the change and
       found identical (12 of 12); spill unit bench; run L3's placement, where ``spill_tready`` is not among the worst
       hundred paths (worst path -4.4 ps at SS, on write data)
   * - DR-28
     - Found by ``make test-trace``, run ``+test=stuck_e``, whose trace disagreed with the reference model: a write of
       EXPECT to 900 at about 5,330 ns makes the head pop six waiting descriptors as late in consecutive cycles. The
       read scheduler's ``late_room`` (``late_count < 3``) kept one place for a push that the head registered in the
       cycle before, whether or not there was one, so with pops in consecutive cycles it took PSN 309 as a fifth late
       packet (one being read, four waiting) and LATE_SPILLED read 5 against 4. With pops further apart it held three
       waiting. The interface named a late queue of 4 packets without saying whether the packet being read counts.
     - major
     - The interface document states that at most 4 late packets are held, each from its pop until its last cell is
       read into the spill unit, so the packet being read counts. ``late_room`` counts the queued packets, the packet
       being read and the push on its way from the head. Its two room flags are registered from next-state values
       formed from registers, so the head sees one select on its own ``late_push``. The reference model now stops
       counting a packet once its last cell is read, not once it has left the spill port. The change was made after
       the RTL freeze.
     - ``make test-trace`` (``stuck_e`` agrees with the model, 9 of 12 traces); the scheduler's assertions on the room
       flags and the bound of 4, which fire at 5,334 ns of ``stuck_e`` on the old ``late_room`` in a bench built with
       ``--assert``; reference model test of a 64 B late packet read while ``spill_tready`` is low; the timing of
       ``late_room`` at the top's next placement, which has not been run
   * - DR-29
     - Found by ``make test-trace``, run ``+test=reservation``, whose trace disagreed with the reference model at the
       RESV_NOW read after the first cut of the cut sweep (0x1219_1002 against 0x1119_1002). Plane 0's 4096 B packet
       entered a new page at its last cell. That cell cleared ``pages_total`` and ``pages_made`` in ``rlb_admit``,
       while ``held`` counted the page request a cycle later, so ``resv_held`` read 5 against 6 for one cycle at
       about 43,460 ns. The top lowers a cut plane's count toward ``resv_held``, so it counted plane 0 at 5 pages
       and granted the page to plane 3 (18 instead of 17), so that the bookings and plane 0's pages came to 65 of
       the 64 pages.
     - major
     - A request at a packet's last cell sets a flag of its own (``request_at_end``), which adds the page to
       ``resv_held`` in the cycle before ``held`` takes it. The packet's counts are zero in that cycle, so the flag
       only sets bit 0 of the sum. The interface document states that ``resv_held`` falls only when a page is freed
       or a packet is rewound. Cycle behaviour is otherwise unchanged. The change was made after the RTL freeze.
     - The admission assertion that ``resv_held`` drops only by a freed page or a rewind, which fired in 10 of the 12
       bench runs (first at 15,377 ns of ``reservation``, on plane 2) and in every seed of the admission unit bench
       on the old RTL, and fires in none after the fix; ``make test-trace``, now built with ``--assert``, in which
       the other 11 traces are identical line for line and ``reservation`` still disagrees on the order of raises
       (``signoff/pending``); the partition's timing, which has not been run on this RTL
   * - DR-30
     - Found by run N1's placement (``runs/top_band_floorplan.rst``): each pair's write select merged the four
       planes' cells in one tree, and global placement put each bit's tree where the planes' cells meet. For banks 0
       and 1, whose pins stand at 12 and 57 um, the last gate stood at a median of 180 um and up to 289 um, so their
       write data ran back along the band's middle. The global route after the tree overflowed by 360, with setup
       -1,216.7 ps at SS on its wires.
     - major
     - Pair k stands over partition k. Its write data and each bank's row address are merged from both ends of the
       partition row toward that partition, and every link is kept as a net of its own, as the read lanes are. The
       logic is unchanged. The change was made after the RTL freeze. In run N2 the last gates of banks 0 and 1 stand
       at a median of 79 um; those of the other pairs still stand with each bit's merged select near plane 2's pins,
       and the band's cut at 240 um still carries 3,822 nets (FP-4).
     - The 12 bench runs with ``+trace``, whose logs are identical line for line to those of the RTL before the
       change, apart from the simulator's run-time lines; the crossbar unit bench; the sign-off's ``bench``,
       ``coverage`` and ``mutants`` checks; run N2's global route after the tree (overflow 269, setup -671.4 ps at
       SS on its wires)
   * - DR-31
     - Found by a bench run after the top was laid out: eleven admitted 40 B packets with a bad CRC, back to back on
       plane 1, then a good 256 B packet. Each rewind sends the next packet's first cell to the bank whose slot the
       bad packet's first cell has just taken, a rotation (8 cycles) later, while such a packet arrives in 4.5 core
       cycles. The cell queue and the packer backed up, the FIFO overflowed during the eleventh packet, and with the
       FIFO's assertion off the good packet was released with bytes other than those sent. Bursts of bad packets of 33 to 80 B, with a bad CRC, a tkeep hole
       or a header shorter than the packet, and bad 2-cell packets between good 1-cell ones did the same. The plan
       counted the queue against one slot wait only.
     - critical
     - Admission lets a packet's first and second cells move on only when the packer holds the next cell, and sends
       them to the cell queue held while the packet may still end bad by its third cell. The queue commits no held
       cell, admission releases them once the packet is known to end good or to have four cells or more, and
       cancels them at a rewind. A packet that ends bad within three cells takes no bank slot. The change is in the
       partition alone and was made after the top was laid out.
     - Bench ``rewinds`` (six bursts, each of which overflows the FIFO on the RTL before the change), also at 6 and
       7 banks (``make test-banks``); cell queue unit bench (held runs released and cancelled); admission unit bench
   * - DR-32
     - Found by a bench run after the partition and the top were laid out with DR-31: a good in-window packet of
       161 to 187 B (six cells) alone on a plane, and a plane reset 9.0 to 10.5 core cycles after its last beat, which
       the interface says leaves the packet complete. The held first cell can see its bank's slot pass before its
       release and then waits a whole rotation; the cells behind it filled the 4-cell queue and the push register,
       and admission kept the last cell until the cut reached it, so the packet was counted in ERROR and not
       released. DR-31's change had counted the queue against one slot wait per cell.
     - major
     - The cell queue has five places, which take every cell that arrives at line rate while the first one waits.
       The hold, its release and its cancel are unchanged, so a packet that ends bad within three cells still takes
       no bank slot. The partition keeps the core that the top is drawn around. The change is in the partition alone
       and was made after the top was laid out.
     - Bench ``reset_tail`` (96 packets of 161 to 187 B, alone or right behind another, each with a plane reset 9.0
       to 10.4 core cycles after its last beat; fails on the RTL before the change at 7 and 8 banks), also at 6 and
       7 banks (``make test-banks``); bench ``rewinds``; cell queue unit bench (full only with five cells held)

Review of the revised top floorplan
-----------------------------------

The top's first routed pass failed on horizontal routing over the bank row, and the top floorplan was revised: bank
row against the north edge, the top's logic in one band between the partitions and the banks, no net running east and
west over an SRAM. Its budgets held the four faults below, each fixed before the floorplan was placed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FP-1
     - The bank row's ten hard objects take 283.86 um of the die's 442.31 um. Eleven channels of at most 12 um hold
       132 um, so at least 26 um must lie in a wider gap, which fails the channel target as drawn.
     - serious
     - The surplus is a placement region at the east end of the row, 38.9 um wide, beside the ``spill_*`` pins. The
       channel is defined as a routing gap without cells, and a placement region is not one. Global placement is kept
       out of the region, which drew the lane gates away from their channels (``runs/top_band_floorplan.rst``), so
       the spill unit stands at the band's east end below it.
     - Floorplan check (``scripts/check_floorplan.tcl``): channels at most 12 um and free of cells, every SRAM pin
       edge on a channel, the placement region with rows
   * - FP-2
     - The farthest write pair grows by the band's height, to about 550 um, and loses its setup slack at zero skew.
       In R0 the SRAM's write pins are the farther from the band.
     - serious
     - The SRAMs stand in MX, with write data, address, enables and clock nearest the band. Bank clocks are balanced
       with the level's registers or set late, never ahead. Near-pair hold at FF is taken by HB delay cells on the
       write data, inside the top's hold-buffer share.
     - SRAM pin setup and hold slack at SS and FF in the placed window and after the tree
   * - FP-3
     - With the partitions' pins driven early by their own insertion, SRAM clock pins 55 ps ahead of the partition
       registers would stand 35 to 75 ps ahead of the top's flops, and the level's skew would reach 75 to 95 ps.
     - serious
     - Covered by FP-2's fix: each SRAM pin hangs on a twin of its nearest leaf buffer and is clocked with that
       leaf's registers.
     - The level's core skew, registers and SRAM pins, after the tree and on the final views
   * - FP-4
     - The band's cut count left out the 256 nets of late-packet read data to the spill unit. With them and the
       repair share the worst cut carries about 2,600 nets. Runs N1 and N2 count 3,822 nets across the band at
       240 um after the tree, since the count also left out the spill unit's copy of every plane's cells (four times
       256 bits to the east end) and the release output logic.
     - serious
     - The band is derived in the plan from the full count and set at 93 um, which keeps the die within the
       110,000 um2 goal (109,392 um2). At the measured count it needs about 134 um at 70% of its tracks, which the
       goal does not allow. Not fixed: the global route after the tree overflows by 269 in run N2, and its
       detailed route (run R1) leaves 27,484 violations, more than half of them at the mouths of the pin channels
       of banks 1 to 6, where each SRAM's wires turn from the channel onto the band's busy horizontal tracks.
       A band of 140 um (130,172 um2) overflows by 8 at the top's layer adjustments, which the goal does not
       allow either. The spill unit's copies, held at the band's east end, left the cut at 240 um unchanged.
       With the mouths' cells spread over each bank's pitch (ebbc095), the two-pass detailed route leaves 21,493
       violations at 93 um, most of them in the band's middle, and 12,485 at 140 um, where all 24 passes
       leave 2 (run E5). After three well-founded attempts at 93 um the band is set at 140 um (9170353), with
       the lower descriptor SRAM of each column four M4 tracks below the upper one; the die (130,172 um2) misses
       the die-area goal, which stays a listed miss of the sign-off. Run F2's global route after the tree
       overflows by 8, and by 13 after its setup repair.
     - The cut count of the placed design after the tree and the global route after the tree (runs N1 and N2),
       the detailed route of run R1 and the global route at the partition's layer adjustments of run G1
       (``runs/top_release_route.rst``), runs D1, D2 and S1 (``runs/top_band_height.rst``), runs E3 and E5
       (``runs/top_channel_mouths.rst``), and run F2 (``runs/top_band_140.rst``)
