# amur_rlb global placement

set place_density 0.50

# Capacity kept back per layer while global placement estimates congestion
# At the global route's own adjustments the band of 140 um placed at -992.6 ps (run E4); at the partition's, with
# M7 as the global route keeps it, it placed at -190.4 ps and its global route overflowed by 4 (run E5). The global
# route stages keep their own adjustments (groute.tcl).
set place_layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.15}

# Read lane gates: the SRAM whose read outputs they take, its pin channel's width and the width of rows that they
# take, centred on the channel, in um
set bank_master fakeram7_256x256
set lane_channel 12.0
set lane_width 24.0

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
