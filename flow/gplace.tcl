# Global placement and scan stitching

source flow/open.tcl
source flow/checks.tcl
source flow/scan_stitch.tcl
open_stage 4_pdn
source $platform/setRC.tcl
read_sdc_strict $::env(SDC_FILE)

# Place globally
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
global_placement -density $place_density -pad_left 1 -pad_right 1
check_macros
check_supplies 0

# Stitch the chains in placement order
stitch_chains $chains $out/synth.sync.txt

check_endpoints
save_stage 5_1_gplace

# Report
estimate_parasitics -placement
set report_stage 5_1_gplace
source flow/report_timing.tcl
