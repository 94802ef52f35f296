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
names, SLVT share of cells) and ``scripts/flat_timing.tcl`` (both levels' netlists and parasitics in one session
per corner and mode) need routed views with parasitics; they were not run on a finished level yet. The first was
seen to fail on the placed partition, whose clock nets are unbuffered.
