# rlb_plane global placement

set place_density 0.62

# Scan chains: scan in, scan out, clock port, slice, slices
set chains {
  {scan_in[0] scan_out[0] plane_clk 0 1}
  {scan_in[1] scan_out[1] core_clk 0 1}
}
