# amur_rlb detailed route

# Last pass of the detailed route, counted from 0 as the router counts (-droute_end_iter)
# The router stops at the first pass without violations. On run N2's global route, which overflowed by 269, the
# first pass took 30 minutes on 8 threads and left 78,279 violations, and the route was then bounded to two passes.
# With the band at 140 um the global route overflows by 4 and the full 24 passes took 1 h 40 min (run E5).
set droute_passes 23
