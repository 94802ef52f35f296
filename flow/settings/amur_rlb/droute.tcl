# amur_rlb first detailed route

# Last pass of the first detailed route, counted from 0 as the router counts (-droute_end_iter)
# On the top's route of 25,240 global overflow the first pass took 21 minutes on 8 threads and left 44,762
# violations, and the second 26 minutes, leaving 16,846. Two passes take the layout to GDS and sign-off with what
# is left counted; the passes that repair come back once the global route is clean.
set droute_passes 1
