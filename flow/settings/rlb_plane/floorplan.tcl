# rlb_plane floorplan

set aspect 1.5
set final_utilization 0.58
# The core that the top's floorplan is drawn around, kept as the RTL changes. The core that the synthesized area asks
# for at final_utilization is printed beside it, and the floorplan stops if the placed estimate would fill more than
# max_fill of the fixed core.
set core_size {98.874 65.880}
set max_fill 0.62
set repair_growth 0.12
set min_layer M2
set max_layer M6
set core_margin 1.08
