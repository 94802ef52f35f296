# amur_rlb parasitic extraction

set stage finish
source flow/open_corners.tcl
open_stage $::env(STAGE)

# Give the vias their resistance, which the technology LEF leaves out
set tech [ord::get_db_tech]
dict for {layer ohms} $via_resistance { [$tech findLayer $layer] setResistance $ohms }

# Extract with the kit's rules
# Extraction drops the router's patches from the database in memory, so this session writes only the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$::env(STAGE).spef
puts "extract: wrote $out/$::env(STAGE).spef"
