# amur_rlb design repair, legalization and setup repair

source flow/open.tcl
source flow/checks.tcl
open_stage 5_1_gplace
source $platform/setRC.tcl
read_sdc_strict $::env(SDC_FILE)

# Keep cells without scan twins or with poor pin access out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DFFL* SDFL* DHL* DLL* ASYNC* *SRAM*}
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Repair wires, slews, loads and fanout
# The fanout limit makes the repair build buffer trees, because slew repair alone strings the buffers of a wide
# select into one chain of up to 45 stages.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin 10 -cap_margin 10

# Legalize
# The lane gates follow the SRAMs' read pins, which stand up to 84 um north of the band, and global placement leaves
# some of them over the bank row, where no row is.
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# Report before setup repair
estimate_parasitics -placement
set report_stage 5_2_repair
source flow/report_timing.tcl

# Repair setup
repair_timing -setup -setup_margin 0 -skip_pin_swap -max_passes 4 -max_utilization $repair_max_utilization -repair_tns $repair_tns
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# Join the new buffers to the supplies
global_connect

check_supplies
check_endpoints
save_stage 5_place

# Report
estimate_parasitics -placement
set report_stage 5_place
source flow/report_timing.tcl
