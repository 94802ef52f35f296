rlb_plane clock trees and hold buffers
======================================

:Run: R1
:Commit: fe33f5da99bf216e3663c5eadc189113a1e67ac9
:Written by: ``scripts/level_reports.py`` (``make level-reports``)

Every arrival is the latest rise arrival at a clock pin in mode func, with the SDC's derates and the
run's extracted parasitics, each corner in a session of its own. Skew is the largest arrival less the
least in the same row. The limits are insertion and skew. Clock pins without exactly one clock or
without an arrival are left out: SS 0, TT 0, FF 0 within the level, and
SS 0, TT 0, FF 0 across levels.

Hold buffers
------------

Hold buffers are the cells that the hold repair inserted (instances named ``hold<N>``). The share is of
the level's own standard-cell area, with taps, fillers, SRAMs and partitions left out.

=======  ==========  ===============  =====  ========  ===
Buffers  Area (um2)  Cell area (um2)  Share  Limit     Met
=======  ==========  ===============  =====  ========  ===
902      65.8        3,817.1          1.72%  under 8%  yes
=======  ==========  ===============  =====  ========  ===

Clock insertion within the partition
------------------------------------

Arrival is counted from the partition's own clock pins.

====================  ======  =====  ==========  =========  ============  =========  ==========  ===
Clock and sinks       Corner  Sinks  Least (ps)  Mean (ps)  Largest (ps)  Skew (ps)  Limit (ps)  Met
====================  ======  =====  ==========  =========  ============  =========  ==========  ===
core_clk, registers   SS      3,241  118.7       157.6      163.5         44.8       600 / 80    yes
plane_clk, registers  SS      1,667  130.3       136.6      143.6         13.3       350 / 80    yes
core_clk, registers   TT      3,241  87.9        116.1      120.8         32.9       600 / 80    yes
plane_clk, registers  TT      1,667  94.1        100.1      105.7         11.7       350 / 80    yes
core_clk, registers   FF      3,241  70.5        92.6       96.6          26.0       600 / 80    yes
plane_clk, registers  FF      1,667  73.5        79.8       85.5          12.0       350 / 80    yes
====================  ======  =====  ==========  =========  ============  =========  ==========  ===

The partition's registers seen from the top's ports
---------------------------------------------------

Arrival is counted from ``core_clk`` and each ``planeP_clk`` port of the top, through the top's tree
and each partition instance, on both levels' netlists and parasitics in one session per corner.

==============================  ======  =====  ==========  =========  ============  =========  ==========  ===
Clock and sinks                 Corner  Sinks  Least (ps)  Mean (ps)  Largest (ps)  Skew (ps)  Limit (ps)  Met
==============================  ======  =====  ==========  =========  ============  =========  ==========  ===
core_clk, u_plane0 registers    SS      3,241  786.8       825.7      831.6         44.8       600 / 80    no
core_clk, u_plane1 registers    SS      3,241  784.9       823.8      829.8         44.8       600 / 80    no
core_clk, u_plane2 registers    SS      3,241  841.1       880.0      885.9         44.8       600 / 80    no
core_clk, u_plane3 registers    SS      3,241  754.2       793.1      799.0         44.8       600 / 80    no
plane0_clk, u_plane0 registers  SS      1,667  130.7       137.0      144.0         13.3       350 / 80    yes
plane1_clk, u_plane1 registers  SS      1,667  130.8       137.0      144.1         13.3       350 / 80    yes
plane2_clk, u_plane2 registers  SS      1,667  130.8       137.1      144.1         13.3       350 / 80    yes
plane3_clk, u_plane3 registers  SS      1,667  130.7       137.0      144.0         13.3       350 / 80    yes
core_clk, u_plane0 registers    TT      3,241  624.3       652.6      657.2         32.9       600 / 80    no
core_clk, u_plane1 registers    TT      3,241  622.6       650.8      655.5         32.9       600 / 80    no
core_clk, u_plane2 registers    TT      3,241  669.8       698.1      702.8         32.9       600 / 80    no
core_clk, u_plane3 registers    TT      3,241  596.4       624.6      629.3         32.9       600 / 80    no
plane0_clk, u_plane0 registers  TT      1,667  94.4        100.4      106.0         11.7       350 / 80    yes
plane1_clk, u_plane1 registers  TT      1,667  94.4        100.4      106.1         11.7       350 / 80    yes
plane2_clk, u_plane2 registers  TT      1,667  94.4        100.4      106.1         11.7       350 / 80    yes
plane3_clk, u_plane3 registers  TT      1,667  94.4        100.4      106.0         11.7       350 / 80    yes
core_clk, u_plane0 registers    FF      3,241  530.4       552.4      556.4         26.0       600 / 80    yes
core_clk, u_plane1 registers    FF      3,241  528.4       550.5      554.5         26.1       600 / 80    yes
core_clk, u_plane2 registers    FF      3,241  570.2       592.3      596.3         26.1       600 / 80    yes
core_clk, u_plane3 registers    FF      3,241  505.9       527.9      532.0         26.0       600 / 80    yes
plane0_clk, u_plane0 registers  FF      1,667  73.8        80.0       85.8          12.0       350 / 80    yes
plane1_clk, u_plane1 registers  FF      1,667  73.8        80.1       85.8          12.0       350 / 80    yes
plane2_clk, u_plane2 registers  FF      1,667  73.8        80.1       85.8          12.0       350 / 80    yes
plane3_clk, u_plane3 registers  FF      1,667  73.8        80.0       85.8          12.0       350 / 80    yes
==============================  ======  =====  ==========  =========  ============  =========  ==========  ===
