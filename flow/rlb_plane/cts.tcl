# rlb_plane clock trees

set stage cts
source flow/open_corners.tcl
source flow/checks.tcl
source flow/report_clocks.tcl
open_stage 5_place
source $platform/setRC.tcl
read_sdc_strict $::env(SDC_FILE)

# Estimate clock wires on M5, where the trees run
# The platform's clock wire model is the M1 to M3 average, over twice the resistance of M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Build one tree from each clock port
# plane_clk enters on the south edge and core_clk on the north edge, so each tree starts at its own port and
# serves its own half of the core.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  -repair_clock_nets
report_cts -out_file $out/6_1_cts.rpt

# Legalize the tree buffers
set_dont_use $repair_dont_use
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report the trees with propagated clocks
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_trees $clock_limits 0
report_corner_slack
report_cell_shares

save_stage 6_1_cts
