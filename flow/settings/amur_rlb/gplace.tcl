# amur_rlb global placement

set place_density 0.50

# Buffer that gives the nearer bank of a pair its own write data
set split_buffer BUFx2_ASAP7_75t_R

# Scan chains: scan in, scan out, clock port, slice, slices
# The partitions' own chains (0 to 7) pass through the top as wired in the RTL.
set chains {
  {scan_in[8] scan_out[8] core_clk 0 4}
  {scan_in[9] scan_out[9] core_clk 1 4}
  {scan_in[10] scan_out[10] core_clk 2 4}
  {scan_in[11] scan_out[11] core_clk 3 4}
}
