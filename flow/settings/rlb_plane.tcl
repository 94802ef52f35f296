# rlb_plane settings

# Synthesis
set top rlb_plane
set rtl_dirs {rtl/lib rtl/plane}
set black_boxes {}
set macro_libs {}
set keep_hierarchy {}
set synth_period 853

# Floorplan
set aspect 1.5
set final_utilization 0.58
set repair_growth 0.12
set min_layer M2
set max_layer M6
set core_margin 1.08

# Placement
set place_density 0.62

# Scan chains: scan in, scan out, clock port, slice, slices
set chains {
  {scan_in[0] scan_out[0] plane_clk 0 1}
  {scan_in[1] scan_out[1] core_clk 0 1}
}

# Setup repair at placement: share of violating endpoints worked on
set repair_tns 100
