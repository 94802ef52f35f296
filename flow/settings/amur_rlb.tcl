# amur_rlb settings

# Synthesis
set top amur_rlb
set rtl_dirs {rtl/lib rtl/plane rtl/top}
set black_boxes {rlb_plane}
set macro_libs {fakeram7_256x256 fakeram7_256x34}
set keep_hierarchy {}
set synth_period 853

# Floorplan
set min_layer M2
set max_layer M7
set channel 12.0
set core_margin 1.08

# Placement
set place_density 0.60

# Scan chains: scan in, scan out, clock port, slice, slices
# The partitions' own chains (0 to 7) pass through the top as wired in the RTL.
set chains {
  {scan_in[8] scan_out[8] core_clk 0 4}
  {scan_in[9] scan_out[9] core_clk 1 4}
  {scan_in[10] scan_out[10] core_clk 2 4}
  {scan_in[11] scan_out[11] core_clk 3 4}
}

# Floorplan sizing
set repair_growth 0.12
set top_utilization 0.55
set north_min 30.0

# Setup repair at placement: share of violating endpoints worked on
set repair_tns 10
