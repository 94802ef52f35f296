# rlb_plane placement repair

# Largest fanout left by design repair
set max_fanout 24

# Setup repair: share of violating endpoints worked on
set repair_tns 100

# Largest share of the core that repair may fill
set repair_max_utilization 70
