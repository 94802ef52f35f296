# rlb_plane clock trees and repair after them

# Tree buffers, all LVT like the flops
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set sink_cluster_size 20
set sink_cluster_diameter 40

# Limits of the specification for each tree, in ps
set clock_limits {
  core_clk {insertion 600 skew 80}
  plane_clk {insertion 350 skew 80}
}

# Buffer between each port and its logic
set port_buffer BUFx4_ASAP7_75t_L

# Repair margins in ps
# Sign-off extracts the routed wires, which the placement estimate misses by a few ps either way.
set setup_margin 10
set hold_margin 10

# Cells left out of repair: no scan twin, poor pin access, or reserved for the tree and test
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DFFL* SDFL* DHL* DLL* ASYNC* *SRAM*}
