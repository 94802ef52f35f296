# rlb_plane routing

# Capacity kept back per layer in global routing
# M2 and M3 lose more to the cells' pins and rails.
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
set congestion_iterations 30

# Detailed routing
set droute_end_iteration 64

# Antenna repair rounds
# The kit has no diode cell, so a violation is repaired by layer jumpers alone.
set antenna_iterations 3
