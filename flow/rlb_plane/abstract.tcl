# rlb_plane views for the top

source flow/open.tcl
open_stage $::env(STAGE)
source $platform/setRC.tcl
read_sdc $::env(SDC_FILE)

# Write the abstract with every routing layer it uses blocked
write_abstract_lef -bloat_occupied_layers $out/rlb_plane.lef

# Write the slow-corner timing model from estimated wires
estimate_parasitics -placement
write_timing_model -library_name rlb_plane_ss -cell_name rlb_plane $out/rlb_plane_ss.lib
puts "abstract: wrote $out/rlb_plane.lef and $out/rlb_plane_ss.lib"
