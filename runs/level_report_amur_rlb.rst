amur_rlb clock trees and hold buffers
=====================================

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

=======  ==========  ===============  =====  =========  ===
Buffers  Area (um2)  Cell area (um2)  Share  Limit      Met
=======  ==========  ===============  =====  =========  ===
1,228    125.2       13,277.0         0.94%  under 10%  yes
=======  ==========  ===============  =====  =========  ===

Clock insertion within the top
------------------------------

The partitions are read as their timing views, so their clock pins end the top's tree. Those pins are
driven early by the partition's own insertion and have no skew limit of their own.

=============================  ======  ======  ==========  =========  ============  =========  ==========  ===
Clock and sinks                Corner  Sinks   Least (ps)  Mean (ps)  Largest (ps)  Skew (ps)  Limit (ps)  Met
=============================  ======  ======  ==========  =========  ============  =========  ==========  ===
core_clk, registers            SS      16,284  558.7       719.9      872.7         314.0      600 / 80    no
core_clk, SRAM clock pins      SS      12      562.8       610.2      644.4         81.5       600 / 80    no
core_clk, registers and SRAMs  SS      16,296  558.7       719.8      872.7         314.0      600 / 80    no
core_clk, partition pins       SS      4       646.5       683.7      733.3         86.9       600 / none  no
plane0_clk, partition pin      SS      1       10.3        10.3       10.3          0.0        350 / none  yes
plane1_clk, partition pin      SS      1       10.3        10.3       10.3          0.0        350 / none  yes
plane2_clk, partition pin      SS      1       10.3        10.3       10.3          0.0        350 / none  yes
plane3_clk, partition pin      SS      1       10.3        10.3       10.3          0.0        350 / none  yes
core_clk, registers            TT      16,284  414.8       557.4      690.9         276.1      600 / 80    no
core_clk, SRAM clock pins      TT      12      426.7       463.8      491.1         64.4       600 / 80    yes
core_clk, registers and SRAMs  TT      16,296  414.8       557.3      690.9         276.1      600 / 80    no
core_clk, partition pins       TT      4       515.1       546.8      588.6         73.5       600 / none  yes
plane0_clk, partition pin      TT      1       6.5         6.5        6.5           0.0        350 / none  yes
plane1_clk, partition pin      TT      1       6.5         6.5        6.5           0.0        350 / none  yes
plane2_clk, partition pin      TT      1       6.5         6.5        6.5           0.0        350 / none  yes
plane3_clk, partition pin      TT      1       6.5         6.5        6.5           0.0        350 / none  yes
core_clk, registers            FF      16,284  335.0       465.2      586.1         251.0      600 / 80    no
core_clk, SRAM clock pins      FF      12      352.0       382.9      406.1         54.1       600 / 80    yes
core_clk, registers and SRAMs  FF      16,296  335.0       465.1      586.1         251.0      600 / 80    no
core_clk, partition pins       FF      4       439.8       467.5      504.1         64.3       600 / none  yes
plane0_clk, partition pin      FF      1       4.8         4.8        4.8           0.0        350 / none  yes
plane1_clk, partition pin      FF      1       4.8         4.8        4.8           0.0        350 / none  yes
plane2_clk, partition pin      FF      1       4.8         4.8        4.8           0.0        350 / none  yes
plane3_clk, partition pin      FF      1       4.8         4.8        4.8           0.0        350 / none  yes
=============================  ======  ======  ==========  =========  ============  =========  ==========  ===

Clock insertion across levels
-----------------------------

Both levels' netlists and parasitics are read in one session per corner, and arrival is counted from the
top's clock ports. The skew of ``core_clk`` across levels spans every register and SRAM clock pin of both
levels.

=================================  ======  ======  ==========  =========  ============  =========  ==========  ===
Clock and sinks                    Corner  Sinks   Least (ps)  Mean (ps)  Largest (ps)  Skew (ps)  Limit (ps)  Met
=================================  ======  ======  ==========  =========  ============  =========  ==========  ===
core_clk, top registers and SRAMs  SS      16,296  558.7       719.8      872.7         314.0      600 / 80    no
core_clk, partition registers      SS      12,964  754.2       830.6      885.9         131.8      600 / 80    no
core_clk, both levels              SS      29,260  558.7       768.9      885.9         327.2      600 / 100   no
plane0_clk, u_plane0 registers     SS      1,667   130.7       137.0      144.0         13.3       350 / 80    yes
plane1_clk, u_plane1 registers     SS      1,667   130.8       137.0      144.1         13.3       350 / 80    yes
plane2_clk, u_plane2 registers     SS      1,667   130.8       137.1      144.1         13.3       350 / 80    yes
plane3_clk, u_plane3 registers     SS      1,667   130.7       137.0      144.0         13.3       350 / 80    yes
core_clk, top registers and SRAMs  TT      16,296  414.8       557.3      690.9         276.1      600 / 80    no
core_clk, partition registers      TT      12,964  596.4       656.5      702.8         106.4      600 / 80    no
core_clk, both levels              TT      29,260  414.8       601.3      702.8         288.0      600 / 100   no
plane0_clk, u_plane0 registers     TT      1,667   94.4        100.4      106.0         11.7       350 / 80    yes
plane1_clk, u_plane1 registers     TT      1,667   94.4        100.4      106.1         11.7       350 / 80    yes
plane2_clk, u_plane2 registers     TT      1,667   94.4        100.4      106.1         11.7       350 / 80    yes
plane3_clk, u_plane3 registers     TT      1,667   94.4        100.4      106.0         11.7       350 / 80    yes
core_clk, top registers and SRAMs  FF      16,296  335.0       465.1      586.1         251.0      600 / 80    no
core_clk, partition registers      FF      12,964  505.9       555.8      596.3         90.4       600 / 80    no
core_clk, both levels              FF      29,260  335.0       505.3      596.3         261.3      600 / 100   no
plane0_clk, u_plane0 registers     FF      1,667   73.8        80.0       85.8          12.0       350 / 80    yes
plane1_clk, u_plane1 registers     FF      1,667   73.8        80.1       85.8          12.0       350 / 80    yes
plane2_clk, u_plane2 registers     FF      1,667   73.8        80.1       85.8          12.0       350 / 80    yes
plane3_clk, u_plane3 registers     FF      1,667   73.8        80.0       85.8          12.0       350 / 80    yes
=================================  ======  ======  ==========  =========  ============  =========  ==========  ===
