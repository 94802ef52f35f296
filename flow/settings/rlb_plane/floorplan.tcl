# rlb_plane floorplan

set aspect 1.5
set final_utilization 0.58
set repair_growth 0.12
set min_layer M2
set max_layer M6
set core_margin 1.08
