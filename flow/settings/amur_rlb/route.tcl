# amur_rlb routing

# Global route
# The stage takes its layer adjustments and congestion rounds from the global route settings, which the
# diagnostic route of the placed design was judged with.

# Threads of the routing and ECO stages
# Pin access and detailed routing take most of the top's run time and scale with threads. The count is fixed,
# because the router's result depends on it.
set route_threads 8

# Detailed routing passes
# The router's default is 64 passes. Fewer bound the run while the top is still congested, and the stage then
# reports the markers left.
set droute_end_iteration 10

# Antenna repair rounds
# The kit has no diode cell, so a violation is repaired by layer jumpers alone, and each round routes again.
set antenna_iterations 1
