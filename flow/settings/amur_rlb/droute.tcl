# amur_rlb detailed route

# Last pass of the detailed route, counted from 0 as the router counts (-droute_end_iter)
# The router stops at the first pass without violations. The earlier floorplan, whose global route overflowed by
# 25,240, was cut to two passes; with a clean global route the passes that repair run again.
set droute_passes 24
