# Placement

source flow/open.tcl
source flow/checks.tcl
source flow/scan_stitch.tcl
open_stage 4_pdn
source $platform/setRC.tcl
read_sdc_strict $::env(SDC_FILE)

# Keep cells without scan twins or with poor pin access out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DFFL* SDFL* DHL* DLL* ASYNC* *SRAM*}

# Place globally
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
global_placement -density $place_density -pad_left 1 -pad_right 1
check_macros
check_supplies 0
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "global_place"} {
  check_endpoints
  puts "stage: stopped after global placement"
  exit
}

# Stitch the chains in placement order
stitch_chains $chains $out/synth.sync.txt

# Repair wires, slews and loads
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap -max_passes 4 -max_utilization 70 -repair_tns $repair_tns
detailed_placement
check_placement -verbose

# Join the new buffers to the supplies
global_connect

check_supplies
check_endpoints
save_stage 5_place

# Report
estimate_parasitics -placement
source flow/report_timing.tcl
