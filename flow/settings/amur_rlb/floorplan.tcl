# amur_rlb floorplan

set min_layer M2
set max_layer M7
set channel 12.0
set core_margin 1.08

# North band sizing
set repair_growth 0.12
set top_utilization 0.55
set north_min 30.0
