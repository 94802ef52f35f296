# amur_rlb first detailed route

# Passes of the first detailed route
# On the top's route of 25,240 global overflow the first pass took 21 minutes on 8 threads and left 44,762
# violations, and the second was on course for 25 minutes and held about 30,000. One pass takes the layout to GDS
# and sign-off with what is left counted; the passes that repair come back once the global route is clean.
set droute_passes 1
