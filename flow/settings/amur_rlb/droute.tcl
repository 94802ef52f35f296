# amur_rlb detailed route

# Last pass of the detailed route, counted from 0 as the router counts (-droute_end_iter)
# The router stops at the first pass without violations. On run N2's global route, which overflows by 269, the
# first pass took 30 minutes on 8 threads and left 78,279 violations, and the second was at 64,657 a third of the
# way through, so the route is bounded to two passes, as on the earlier floorplan. Once the global route is clean,
# raise this to 24, so that the repair passes run again.
set droute_passes 1
