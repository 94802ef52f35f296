# amur_rlb floorplan

set min_layer M2
set max_layer M7
set channel 12.0
set core_margin 1.08
set halo 1.08

# Height of the logic band between the partition row and the bank row
# The band carries every east-west wire of the top. Its height comes from the nets across its worst vertical cut
# against the horizontal tracks of M2, M4 and M6 at 70% use, as the plan derives.
set band_height 93.0

# Strip at the band's north edge kept free of cells, in um
set band_keepout 3.0

# Share of the placement regions that the top's cells may take at the placed estimate
set repair_growth 0.12
set top_utilization 0.55
