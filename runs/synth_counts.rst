First synthesis cell counts
===========================

Both levels were synthesized from the RTL in the working tree with the project's own Yosys script (read_slang, ASAP7
slow-corner Liberty, ABC mapped for an 853 ps period with LVT and RVT cells, DFFHQx4 kept out). The partition is a
black box at the top, so the top's count is its own cells alone. The counts are before scan replacement, which swaps
each DFFHQNx1 for an SDFHx1 of the same count.

Commands
--------

.. code-block:: sh

   make synth-plane
   make synth-top
   grep -A3 "cells$" build/rlb_plane/synth.stat build/amur_rlb/synth.stat

Counts
------

=========  ========  ===========  ==========  ==========  ================  ===============
Level      Cells     Area (um2)   Flip-flops  Vt mix      Hard objects      Estimate
=========  ========  ===========  ==========  ==========  ================  ===============
rlb_plane  18,818    2,828        4,653       all LVT     none              20,000
amur_rlb   100,941   13,495       17,668      all LVT     8 + 4 SRAMs,      30,000 (plan),
                                                          4 partitions      38,000 (limit)
=========  ========  ===========  ==========  ==========  ================  ===============

The flip-flop counts include the reset synchronizers' DFFASRHQNx1 cells (8 in the partition, 2 at the top). Neither
level instantiates a clock gate yet.

Findings
--------

The partition lands within 6% of its estimate, and its floorplan sized from this count is 96.4 by 64.3 um, as planned.

The top is 3.4 times its planned count and 2.7 times the specification's 38,000, which is beyond the 1.5 times that
the size check allows. Its 17,668 flip-flops against the planned 8,500 explain most of it, and the rest is the
selects around them. The floorplan sizes its north band from this count, so the die grows with it.

The bank count was not changed from 8 by this synthesis.

Bank count
----------

The top was synthesized again after its restructuring (commit 3b323a0), at N = 8 and at N = 6, with the same
script and the partition as a black box. The N = 6 copy of the RTL differs only in the default of ``N_BANKS``.

======  ============  ==========================================
N       Top cells     Total with four partitions of 18,818
======  ============  ==========================================
8       52,046        127,318
6       52,115        127,387
======  ============  ==========================================

Six banks save the two SRAM write selects but lose the shared select of bank pairs, which only eight banks allow, so
the top does not shrink. Eight banks give the total nearest 99,000 cells and keep the 64 KB buffer, so N stays 8.
The total is 29% above the requirements' estimate; the top's 52,046 cells are 37% above the specification's 38,000
and within the 1.5 times that the size check allows.
