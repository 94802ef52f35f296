# amur_rlb routing

# Global route
# The stage takes its layer adjustments and congestion rounds from the global route settings, which the
# diagnostic route of the placed design was judged with.

# Detailed routing passes
# The router's default is 64 passes. Fewer bound the run while the top is still congested, and the stage then
# reports the markers left.
set droute_end_iteration 20

# Antenna repair rounds
# The kit has no diode cell, so a violation is repaired by layer jumpers alone.
set antenna_iterations 3
