# rlb_plane global route and repair

set stage route
source flow/open_corners.tcl
source flow/checks.tcl
source flow/report_clocks.tcl
open_stage 6_cts
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_dont_use $repair_dont_use

# Route globally
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
set congestion_file $out/7_groute_congestion.rpt
file delete -force $congestion_file
global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion_file -verbose
estimate_parasitics -global_routing
report_corner_slack

# Repair with the routed wire estimate, then route the changes
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -max_passes 4 -repair_tns 100 -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 10 -max_utilization $repair_max_utilization
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_file
global_connect
check_supplies

# Stop on overflow
if {[file exists $congestion_file] && [file size $congestion_file] > 0} {
  utl::error FLW 41 "global route left overflow, listed in $congestion_file"
}
puts "check: global route without overflow"

estimate_parasitics -global_routing
check_endpoints
report_clock_trees $clock_limits
report_corner_slack
report_cell_shares
save_stage 7_groute

set report_stage 7_groute
source flow/report_timing.tcl
