# amur_rlb filler

set stage finish
source flow/open_corners.tcl
source flow/checks.tcl
open_stage 9_antenna

# Fill every gap in the rows
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies
save_stage 10_fill
