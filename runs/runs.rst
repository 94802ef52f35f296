Runs
====

Every run below is at SS with estimated wires and ideal clocks unless its record says otherwise. WNS and TNS are
``core_clk`` setup, and hold, overflow and DRC are given once a run reaches the stage that measures them.

=========  =======  ==============================  ========  ========  ========  ========  =======  ==========  =======================
Level      RTL      Stage reached                   WNS (ps)  TNS (ns)  Hold      Overflow  DRC      Area (um2)  Record
=========  =======  ==============================  ========  ========  ========  ========  =======  ==========  =======================
rlb_plane  354d346  placement, setup repair         -6.7      -0.04     not run   not run   not run  3,369       plane_first_place.rst
amur_rlb   7a6aca2  setup repair, stopped           -2,417    -11,483   not run   not run   not run  not kept    top_place_diagnosis.rst
amur_rlb   7a6aca2  design repair, old views        -2,422    -11,396   not run   not run   not run  18,328      top_place_diagnosis.rst
amur_rlb   cab2258  design repair, fanout limit 24  -1,165    -6,651    not run   not run   not run  17,681      top_place_diagnosis.rst
rlb_plane  354d346  placement, setup repair         -3.8      -0.02     not run   not run   not run  3,367       top_place_diagnosis.rst
rlb_plane  354d346  global placement (CI)           -7,486    not kept  not run   not run   not run  3,167       ci_plane.rst
amur_rlb   b573001  placement, setup repair         -480.9    -640.6    not run   not run   not run  11,325      top_place_groute.rst
rlb_plane  a5a9999  placement, setup repair         -5.5      not kept  not run   not run   not run  3,405       this table
amur_rlb   b573001  global route, overflow          -785.5    -1,416    not run   108,135   not run  11,325      top_place_groute.rst
amur_rlb   dd9c88a  global route, overflow          -820.4    -2,281    not run   38,753    not run  11,749      top_pairs_groute.rst
amur_rlb   dd9c88a  global route, overflow          -1,186.6  -2,093    not run   84,018    not run  11,976      top_pairs_groute.rst
amur_rlb   dd9c88a  placement, setup repair         -530.2    -636.5    not run   not run   not run  11,465      top_rtl_timing.rst
amur_rlb   aeb558f  placement, setup repair         -283.2    not kept  not run   not run   not run  12,178      top_rtl_timing.rst
amur_rlb   96dc5d3  placement, setup repair         -4.8      -0.03     not run   not run   not run  12,139      top_rtl_timing.rst
rlb_plane  36d852b  placement, setup repair         -4.5      -0.05     not run   not run   not run  3,402       this table
amur_rlb   96dc5d3  placement, bank pairs           -187.2    -41.4     not run   not run   not run  12,491      top_rtl_groute.rst
amur_rlb   96dc5d3  global route, bank pairs        -702.5    not kept  not run   43,241    not run  12,491      top_rtl_groute.rst
rlb_plane  dd9c88a  GDS, full sign-off (FAIL)       +2.4      0         +6.9 FF   0         0        3,612       plane_first_route.rst
amur_rlb   1e7596e  placement, single banks         -4.8      -0.07     not run   not run   not run  11,748      top_rtl_timing.rst
amur_rlb   1e7596e  placement, bank pairs           -366.3    -126.7    not run   not run   not run  13,117      top_rtl_timing.rst
amur_rlb   1e7596e  global route, single banks      -665.9    -145.3    not run   106,679   not run  11,748      top_final_groute.rst
rlb_plane  36d852b  GDS, full sign-off (FAIL)       +1.4      0         +7.5 FF   0         0        3,607       plane_second_route.rst
amur_rlb   27d7fa3  global route, four-entry list   -376.4    not kept  not run   29,097    not run  12,014      top_floorplan_rounds.rst
amur_rlb   158967f  global route                    -409.3    not kept  not run   20,989    not run  12,192      top_pass4_groute.rst
rlb_plane  158967f  GDS, full sign-off (PASS)       +6.5      0         +6.8 FF   0         0        3,765       plane_signoff_pass.rst
amur_rlb   158967f  clock tree, repair (pass 1)     -62.1     -0.17     -20.3 FF  not run   not run  13,892      top_first_cts.rst
amur_rlb   158967f  global route, stopped (pass 1)  -515.0    -519      -236.7    146,857   not run  13,892      top_first_cts.rst
amur_rlb   158967f  clock tree, repair (pass 2)     -128.9    -0.32     +4.5 FF   not run   not run  13,186      top_first_cts.rst
amur_rlb   158967f  global route, stopped (pass 2)  -402.3    -376      -370.9    149,800   not run  13,186      top_first_cts.rst
amur_rlb   158967f  global route, stopped (pass 3)  -405.3    -375      -202.3    147,450   not run  13,124      top_first_cts.rst
amur_rlb   158967f  clock tree, repair (pass 4)     -57.1     -0.54     -27.9 FF  not run   not run  13,081      top_second_pass.rst
amur_rlb   158967f  global route (pass 4)           -447.3    -389      -276.1    25,240    not run  13,081      top_second_pass.rst
amur_rlb   158967f  GDS, full sign-off (FAIL)       -640.8    -625      -304.4    25,240    16,846   13,081      top_second_pass.rst
rlb_plane  158967f  GDS, full sign-off (PASS)       +7.3      0         +6.4 FF   0         0        3,816       plane_port_hold.rst
amur_rlb   158967f  RTL workload sweep (FAIL)       not run   not run   not run   not run   not run  not run     release_arrangements.rst
amur_rlb   158967f  global route, band 90 um (A)    -110.0    not kept  not run   102,601   not run  12,445      top_band_floorplan.rst
amur_rlb   158967f  global route, density 0.5 (C)   -81.2     not kept  not run   121,169   not run  12,604      top_band_floorplan.rst
amur_rlb   c7e3432  global route, east region (E)   -137.6    not kept  not run   14,243    not run  12,173      top_band_floorplan.rst
amur_rlb   c7e3432  global route, split data (F)    -55.6     not kept  not run   5,917     not run  12,247      top_band_floorplan.rst
amur_rlb   c7e3432  global route, cells pulled (H)  -37.4     not kept  not run   6,104     not run  12,246      top_band_floorplan.rst
amur_rlb   c7e3432  global route, edge strip (I)    -148.0    not kept  not run   2,367     not run  12,700      top_band_floorplan.rst
amur_rlb   c7e3432  clock tree, repair (F)          -120.9    -1.29     +1.1 FF   not run   not run  13,090      top_band_floorplan.rst
amur_rlb   c7e3432  global route after tree (F)     -250.5    -69.9     -112.0    12,272    not run  13,090      top_band_floorplan.rst
amur_rlb   c7e3432  clock tree, repair (I)          -210.5    -5.88     -7.9 FF   not run   not run  13,701      top_band_floorplan.rst
amur_rlb   c7e3432  global route after tree (I)     -258.1    -24.2     -103.5    6,279     not run  13,701      top_band_floorplan.rst
amur_rlb   c7e3432  global route, ports (J2)        -393.8    -50.4     not run   494       not run  13,101      top_band_floorplan.rst
amur_rlb   c7e3432  clock tree, repair (J2)         -282.9    -24.7     +5.9 FF   not run   not run  14,536      top_band_floorplan.rst
amur_rlb   c7e3432  global route after tree (J2)    -1,048.4  -296.8    -91.5     3,712     not run  14,536      top_band_floorplan.rst
amur_rlb   c7e3432  global route, timing (J3)       -170.8    -85.8     not run   3         not run  11,397      top_band_floorplan.rst
amur_rlb   c7e3432  clock tree, repair (J3)         -413.0    -19.7     +7.4 FF   not run   not run  12,907      top_band_floorplan.rst
amur_rlb   c7e3432  global route after tree (J3)    -846.1    -155.8    -21.2     132       not run  12,907      top_band_floorplan.rst
amur_rlb   982e183  placement, setup repair (K)     -161.9    -110.9    not run   not run   not run  11,708      top_band_floorplan.rst
amur_rlb   982e183  clock tree, repair (K)          -210.9    -72.0     +7.4 FF   not run   not run  13,068      top_band_floorplan.rst
amur_rlb   982e183  global route after tree (K)     -563.5    -124.5    -19.6     21        not run  13,068      top_band_floorplan.rst
amur_rlb   53e4d48  RTL mutants, 29 of 30 (PASS)    not run   not run   not run   not run   not run  not run     surviving_mutants.rst
amur_rlb   9dae77a  placement, spill held (L)       -200.0    not kept  not run   not run   not run  not kept    top_band_floorplan.rst
amur_rlb   0e2dc50  placement, lanes held (L2)      -50.4     not kept  not run   124       not run  not kept    top_band_floorplan.rst
amur_rlb   0e2dc50  clock tree, repair (L2)         -133.3    not kept  +8.3 FF   not run   not run  not kept    top_band_floorplan.rst
amur_rlb   5c0a398  placement, cones cloned (L3)    -4.4      -0.05     not run   147       not run  11,654      top_band_floorplan.rst
amur_rlb   5c0a398  clock tree, repair (L3)         -20.2     -0.37     +8.3 FF   not run   not run  12,952      top_band_floorplan.rst
amur_rlb   5c0a398  global route after tree (L3)    -819.1    -183.8    -92.3 FF  313       not run  12,952      top_band_floorplan.rst
rlb_plane  5c0a398  GDS, full sign-off (PASS)       +7.3      0         +6.4 FF   0         0        3,816       this table
rlb_plane  3d74d9d  GDS, full sign-off (PASS)       +4.8      0         +6.5 FF   0         0        3,817       this table
amur_rlb   3d74d9d  placement, far margin (L4)      -2.6      -0.01     not run   not run   not run  not kept    top_band_floorplan.rst
amur_rlb   3d74d9d  clock tree, repair (L4)         -20.3     -0.55     +7.5 FF   not run   not run  13,012      top_band_floorplan.rst
amur_rlb   3d74d9d  global route after tree (L4)    -696.4    -320.4    -196.4    302       not run  13,012      top_band_floorplan.rst
amur_rlb   3d74d9d  placement, own selects (M*)     -1.1      -0.00     not run   327       not run  11,992      top_band_floorplan.rst
amur_rlb   3d74d9d  clock tree, repair (M*)         -62.0     -9.94     +8.8 FF   not run   not run  13,365      top_band_floorplan.rst
amur_rlb   3d74d9d  global route after tree (M*)    -1,289.5  -531.9    -104.2    1,115     not run  13,365      top_band_floorplan.rst
amur_rlb   3d74d9d  placement, cones held (M2*)     -127.3    -4.04     not run   52,177    not run  12,440      top_band_floorplan.rst
amur_rlb   3d74d9d  placement, release held (M3)    -123.5    -15.94    not run   4,187     not run  11,868      top_band_floorplan.rst
amur_rlb   3d74d9d  clock tree, repair (M3)         -184.2    -10.28    +8.2 FF   not run   not run  13,222      top_band_floorplan.rst
amur_rlb   3d74d9d  global route after tree (M3)    -1,138.2  -519.0    -187.2    5,911     not run  13,222      top_band_floorplan.rst
amur_rlb   3d74d9d  placement, cones lower (M4*)    -327.3    -5.99     not run   19,660    not run  12,703      top_band_floorplan.rst
amur_rlb   3d74d9d  placement, pin buffers (M5)     -123.5    -19.67    not run   2,557     not run  11,941      top_band_floorplan.rst
amur_rlb   3d74d9d  placement, pin buffers (N1)     -3.0      -0.04     not run   46        not run  11,745      top_band_floorplan.rst
amur_rlb   3d74d9d  clock tree, repair (N1)         -20.3     -0.54     +7.5 FF   not run   not run  13,098      top_band_floorplan.rst
amur_rlb   3d74d9d  global route after tree (N1)    -1,216.7  -374.8    -219.6    360       not run  13,098      top_band_floorplan.rst
amur_rlb   3016ef9  placement, DR-30 (N2)           -26.6     -0.09     not run   not run   not run  11,983      top_band_floorplan.rst
amur_rlb   3016ef9  clock tree, repair (N2)         -55.2     -0.06     +7.5 FF   not run   not run  13,277      top_band_floorplan.rst
amur_rlb   3016ef9  global route after tree (N2)    -671.4    -413.6    -197.0    269       not run  13,277      top_band_floorplan.rst
amur_rlb   3016ef9  placement, density 0.40 (N3)    -6.2      not kept  not run   not run   not run  12,006      top_band_floorplan.rst
amur_rlb   3016ef9  clock tree, repair (N3)         -56.7     -0.16     +5.6 FF   not run   not run  13,343      top_band_floorplan.rst
amur_rlb   3016ef9  global route after tree (N3)    -476.1    -154.5    -53.2     560       not run  13,343      top_band_floorplan.rst
rlb_plane  3d74d9d  release sign-off (PASS, R1)     +4.8      0         +6.5 FF   0         0        3,817       top_release_route.rst
amur_rlb   3016ef9  detailed route, 2 passes (R1)   -701.4    -593.5    -201.8    269       27,484   13,277      top_release_route.rst
amur_rlb   3016ef9  release sign-off (FAIL, R1)     -701.4    -582.3    -201.8    269       27,484   13,277      top_release_route.rst
amur_rlb   3016ef9  global route, adjustments (G1)  -1,104.1  -1,077.4  -409.8    52,221    not run  13,277      top_release_route.rst
amur_rlb   4cd39a2  placement, register names (R2)  -55.6     -0.07     not run   not run   not run  12,111      top_register_names.rst
amur_rlb   4cd39a2  clock tree, repair (R2)         -43.0     -0.04     +8.6 FF   not run   not run  13,451      top_register_names.rst
amur_rlb   4cd39a2  global route after tree (R2)    -550.9    -130.1    -50.5     238       not run  13,451      top_register_names.rst
amur_rlb   4cd39a2  placement, spill east (S1)      -167.8    -111.0    not run   not run   not run  12,757      top_band_height.rst
amur_rlb   c48325f  clock tree, band 140 um (D1)    -58.1     -27.4     +8.5 FF   not run   not run  13,521      top_band_height.rst
amur_rlb   c48325f  global route, band 140 um (D1)  -925.3    -619.1    -191.6    1,661     not run  13,521      top_band_height.rst
amur_rlb   c48325f  global route, band 140 um (D2)  -175.7    -57.7     +5.0      8         not run  13,521      top_band_height.rst
amur_rlb   c48325f  detailed route, band 140 (D2)   not run   not run   not run   8         23,737   13,521      top_band_height.rst
amur_rlb   9989611  placement, merged lanes (R3)    -420.0    -137.4    not run   not run   not run  not kept    top_register_names.rst
amur_rlb   9989611  clock tree, repair (R3)         -467.9    -118.8    +8.5 FF   not run   not run  not kept    top_register_names.rst
amur_rlb   c25a4b6  placement, register names (R4)  -20.6     -0.05     not run   not run   not run  12,055      top_register_names.rst
amur_rlb   c25a4b6  clock tree, repair (R4)         -28.3     -0.07     +7.0 FF   not run   not run  13,395      top_register_names.rst
amur_rlb   c48325f  views, clean checkout (C1)      -701.4    -593.5    -201.8    269       27,484   13,277      clean_rebuild.rst
amur_rlb   97c059f  placement, mouths held (E1)     -883.2    -250.3    not run   not run   not run  13,539      top_channel_mouths.rst
amur_rlb   97c059f  placement, mouths held (E2)     -277.9    -72.3     not run   not run   not run  12,447      top_channel_mouths.rst
amur_rlb   ebbc095  placement, mouths spread (E3)   -20.6     -0.04     not run   not run   not run  12,053      top_channel_mouths.rst
amur_rlb   ebbc095  clock tree, repair (E3)         -28.3     -0.52     +7.0 FF   not run   not run  13,398      top_channel_mouths.rst
amur_rlb   ebbc095  global route (E3)               -757.4    -517.6    -265.9    278       not run  13,398      top_channel_mouths.rst
amur_rlb   ebbc095  detailed route, 3 passes (E3)   not run   not run   not run   278       20,693   13,398      top_channel_mouths.rst
amur_rlb   ebbc095  placement, band 140 (E4)        -992.6    -2,272.7  not run   not run   not run  18,238      top_channel_mouths.rst
amur_rlb   ebbc095  placement, band 140 (E5)        -190.4    -0.52     not run   not run   not run  11,966      top_channel_mouths.rst
amur_rlb   ebbc095  clock tree, band 140 (E5)       -178.0    -14.7     +8.7 FF   not run   not run  13,405      top_channel_mouths.rst
amur_rlb   ebbc095  global route, band 140 (E5)     -316.9    -53.3     +9.4      4         not run  13,405      top_channel_mouths.rst
amur_rlb   ebbc095  detailed route, 24 passes (E5)  not run   not run   not run   4         2        13,405      top_channel_mouths.rst
amur_rlb   3016ef9  placement, band 140 (F1, F2)    -60.6     not kept  not run   not run   not run  11,958      top_band_140.rst
amur_rlb   3016ef9  clock tree, balance fault (F1)  -85.8     -6.03     +7.5 FF   not run   not run  13,503      top_band_140.rst
amur_rlb   3016ef9  clock tree, repair (F2)         -86.3     -5.13     +8.3 FF   not run   not run  13,515      top_band_140.rst
amur_rlb   3016ef9  global route, repaired (F2)     -271.4    -84.5     -45.6 FF  13        not run  13,561      top_band_140.rst
amur_rlb   3016ef9  detailed route, 24 passes (F2)  not run   not run   not run   13        2        13,561      top_band_140.rst
amur_rlb   3016ef9  ECO repair, stopped (F2)        -201.7    -160.2    +10.0 FF  13        2        not kept    top_band_140.rst
amur_rlb   3016ef9  clock tree, rel_tready (H1)     -52.4     -12.36    +7.0 FF   not run   not run  13,499      top_band_140.rst
amur_rlb   3016ef9  global route, SPEF hold (S2)    -278.3    -35.8     -36.1 FF  9         not run  13,515      top_mends_route.rst
rlb_plane  a73b59b  GDS, full sign-off (PASS)       +10.5     0         +7.0      0         0        3,839       spill_stall_and_plane_cut.rst
amur_rlb   a73b59b  placement (T1)                  -178.1    not kept  not run   not run   not run  11,997      top_mends_route.rst
amur_rlb   a73b59b  clock tree, repair (T1)         -64.1     -11.78    +8.8 FF   not run   not run  13,427      top_mends_route.rst
amur_rlb   a73b59b  global route, hold stop (T1)    -94.6     -68.7     -33.4 FF  4         not run  not kept    top_mends_route.rst
amur_rlb   a73b59b  global route, repaired (T2)     -268.3    -111.7    -30.3 FF  12        not run  13,475      top_mends_route.rst
amur_rlb   a73b59b  detailed route, 5 passes (T2)   not run   not run   not run   12        1,149    13,475      top_mends_route.rst
amur_rlb   a73b59b  detailed route, 15 passes (T2)  not run   not run   not run   12        0        13,475      top_mends_route.rst
amur_rlb   a73b59b  ECO repair, stopped (T2)        -237.7    -158.3    +10.0 FF  12        0        not kept    top_mends_route.rst
amur_rlb   a73b59b  final, unrepaired (T2)          -404.7    -172.9    -68.6     12        0        13,475      top_mends_route.rst
rlb_plane  a73b59b  sign-off at ec1b44a (PASS)      +10.5     0         +7.0      0         0        3,839       packer_wait_and_reset_mutants.rst
rlb_plane  576686c  sign-off 59eb227 (PASS, R3)     +5.7      0         +6.8      0         0        3,856       rewind_hold.rst
amur_rlb   576686c  final, R3 partition (T4)        -404.7    -174.9    -68.6     12        0        13,475      rewind_hold.rst
amur_rlb   576686c  global route, bridges (T4)      not run   not run   not run   5         not run  13,475      queue_supply.rst
amur_rlb   a73b59b  placement, bridges (B1)         -67.8     not kept  not run   not run   not run  11,989      queue_supply.rst
amur_rlb   a73b59b  clock tree, repair (B1)         -104.2    -38.2     +8.5 FF   not run   not run  13,675      queue_supply.rst
amur_rlb   a73b59b  global route (B1)               -237.4    -91.9     -15.2     13        not run  13,730      queue_supply.rst
amur_rlb   a73b59b  ECO, routed afresh (E1)         -290.7    -132.7    -9.0      7         2        13,721      top_eco_reroute.rst
rlb_plane  394f21f  sign-off bd1bf7c (PASS, V1)     +2.6      0         +8.1      0         0        4,047       reset_tail.rst
amur_rlb   a73b59b  final, bridges, V1 plane (B2)   -306.0    -241.4    -80.4     13        2        13,730      reset_tail.rst
rlb_plane  394f21f  sign-off 221a9b4 (PASS, K1)     +2.6      0         +8.1      0         0        4,047       clean_make_k1.rst
amur_rlb   a73b59b  clock tree, repair (K1)         -71.4     -15.9     +11.2     not run   not run  13,521      clean_make_k1.rst
amur_rlb   a73b59b  global route (K1)               -328.5    -185.0    -86.7     22        not run  13,521      clean_make_k1.rst
amur_rlb   a73b59b  droute pass 2, lost (K1)        not run   not run   not run   22        14,376   13,521      clean_make_k1.rst
=========  =======  ==============================  ========  ========  ========  ========  =======  ==========  =======================

The runs marked with an asterisk (M, M2 and M4) are on the RTL of 3d74d9d with each bank's own write select, a trial
that was not kept. The placement overflows of runs M2 to M5 are a global route of the placement with three
congestion rounds alone, by which run L4's placement overflows by 5,502 and run M's by 14,751; the other placement
overflows are the full diagnostic route of twenty rounds.

The top's rows of 158967f come after its clock tree, with propagated clocks; the global route rows are taken
before the route stage's own repair, which was stopped. The partition's sign-off row is the sign-off command's
figures on extracted wires.

The sweep row of 158967f is ``make release-sweep``: the bench's workload on the RTL over 152 plane-latency
arrangements within 1 us, at seeds 1 and 2. At seed 1 the release rate is 333.6 Gb/s at worst and 396.6 at the
median, and 61 runs are below 396.

The partition row of a5a9999 is ``make place-plane`` on that partition RTL (gap rule, reset count, copied read
index, ``desc_pend_psn``): 20,569 cells, 54.9% of the core, ``plane_clk`` +326.3 ps, SLVT 0.1%. Its TNS was not kept.
The partition row of 36d852b is the same target after the fix of DR-19 in ``rlb_admit``: 20,395 cells, 54.9% of the
core, ``plane_clk`` +336.6 ps, SLVT 0.1%.

The partition row of 5c0a398 is the sign-off of the partition rebuilt from a clean build folder on a new machine,
with the same figures as ``plane_port_hold.rst`` (SIGNOFF PASS, 27 checks). The row of 3d74d9d is the partition
with DR-29, built and signed off at 967fcf8, whose figures ``signoff.csv`` holds (19,998 cells at synthesis). The top's
row of run L3 at the clock tree gives the stage's worst path after its repair (-19.7 ps in the stage's own report,
-20.2 ps with the report's propagated clocks), and its global-route row is taken before the route stage's own
repair, which the overflow skipped.
