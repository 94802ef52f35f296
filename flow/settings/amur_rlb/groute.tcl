# amur_rlb global route

# Capacity kept back per layer
# M2 and M3 lose more to the cells' pins and rails. With 0.5 on M2 and 0.15 on M4 and M6 the band overflowed by 867
# where these left 167 (runs/top_band_floorplan.rst, runs C and D).
set layer_adjustments {M2 0.3 M3 0.3 M4 0.1 M5 0.15 M6 0.1 M7 0.15}
# Each extra iteration of the router takes about 80 s on the top. Five left overflow that more iterations may
# resolve; the router stops at the first iteration without overflow.
set congestion_iterations 20

# Largest overflow of the first global route at which the stage still repairs timing on its estimate
# Run E5's global route overflowed by 4 and, unrepaired, went to the detailed route at -316.9 ps of setup at SS;
# the ECO stage's repair on a routed top reroutes every net it touches. Runs that overflowed by hundreds (N2, E3)
# stay unrepaired here.
set repair_overflow_limit 20

# Margin along each SRAM's pin edge where M6 keeps its capacity, in um (route_setup.tcl)
# At 6 um, run K's global route after the tree overflowed by 21, every one on M6 6.0 to 7.2 um inside bank 4's pin
# edge, where its read data stepped past the margin to reach free vertical tracks over the SRAM.
set pin_escape 8.0

# Margin along each SRAM's far edge, beside the next SRAM's pin channel, where M6 also keeps its capacity, in um
# Run L3's global route after the tree overflowed by 313, 94 of it 0 to 8 um inside bank 4's far edge, where the
# wires of bank 5's pins stepped west onto free vertical tracks over bank 4. A far margin of 4 um left 37, all of
# them 4 to 8 um inside that edge.
set far_escape 8.0

# Nets left out of the global route
# Before the clock tree the clock nets reach every register as one net of up to 18,000 pins, which says nothing
# of the final routing and takes most of the router's time.
set skip_fanout 1000
