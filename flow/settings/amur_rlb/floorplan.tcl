# amur_rlb floorplan

set min_layer M2
set max_layer M7
set channel 12.0
set core_margin 1.08
set halo 1.08

# Height of the logic band between the partition row and the bank row
# The band carries every east-west wire of the top. Its height comes from the nets across its worst vertical cut
# against the horizontal tracks of M2, M4 and M6 at 70% use, as the plan derives. Its busiest cut carries about
# 3,800 nets, which needs about 134 um; at 93 um (the die-area goal) the global route after the tree overflowed in
# every run (269 at best, run N2) and the detailed route stalled near 20,700 violations (run E3). At 140 um the
# global route overflows by 4 and the full detailed route leaves 2 (run E5). The die (about 130,200 um2) then misses
# the die-area goal of 110,000 um2, which stays a listed miss (runs/top_channel_mouths.rst).
set band_height 140.0

# Gap between the two stacked descriptor queues of each column, in um
# Abutted, the lower queue's topmost read pin (0.048 um below its edge in MX) left its M4 wire closer to the upper
# queue's obstruction than the spacing rule allows: run E5's full route ended on those two violations. Four M4
# tracks (0.192 um) set the lower queue that much lower, into the band's free strip.
set queue_gap 0.192

# Strip at the band's north edge kept free of cells, in um
set band_keepout 3.0

# Share of the placement regions that the top's cells may take at the placed estimate
set repair_growth 0.12
set top_utilization 0.55
