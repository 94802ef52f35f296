# amur_rlb placement repair

# Largest fanout left by design repair
set max_fanout 24

# Ready ports whose cones are cloned, loads of each clone, and gates from the port
set ready_ports {spill_tready rel_tready}
set ready_group 16
set ready_depth 3

# Setup repair: share of violating endpoints worked on
set repair_tns 10

# Largest share of the core that repair may fill, hard objects included
# The partitions and SRAMs alone take 65% of the top's core.
set repair_max_utilization 90

# Largest move of legalization, in um along and across the rows
# A cell left over the bank row is up to 84 um, 311 rows, from the band.
set max_displacement {40 100}

# Free sites on either side of each write buffer and read lane gate at the banks' mouths, kept by every legalization
# With 4 sites a bank's 256 buffers and 512 lane gates fill about 13 rows over the bank's pitch, at about 40% of the
# rows' sites, where each of the cells' pins meets one of the 525 wires from the channel.
set mouth_padding 4
