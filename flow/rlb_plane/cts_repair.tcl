# rlb_plane timing repair after the clock trees

set stage cts
source flow/open_corners.tcl
source flow/checks.tcl
source flow/report_clocks.tcl
open_stage 6_1_cts
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Read the constraints again with the trees built
# The port budgets now count from each clock's mean arrival at its registers.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $repair_dont_use
estimate_parasitics -placement
report_corner_slack

# Buffer the ports
# Every switching port then meets one buffer at the edge, which the top's wire and driver see in place of the
# logic behind it. Clock ports and scan_en, which is constant in each mode, keep their direct connections.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repair slews and loads left by the tree, lifting the mode's case analysis on scan_en meanwhile
# Repair passes over a net held constant, and scan_en reaches every scan flop, so it would keep a single net
# with a slew of over 100 ns.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Repair setup, then hold
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -max_passes 4 -repair_tns 100 -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 10 -max_utilization $repair_max_utilization

# Legalize and join the new cells to the supplies
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_endpoints

estimate_parasitics -placement
report_clock_trees $clock_limits
report_corner_slack
report_cell_shares
save_stage 6_cts

# Report the slow corner's worst paths
set report_stage 6_cts
source flow/report_timing.tcl
