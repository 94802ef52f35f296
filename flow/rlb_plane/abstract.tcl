# rlb_plane views for the top

source flow/open.tcl
open_stage $::env(STAGE)
source $platform/setRC.tcl

# Read the constraints without the input driver
# write_timing_model counts a driving cell on the clock port into every arc, so the views are written without one.
set timing_view 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Write the abstract once, from the slow-corner session, with every routing layer it uses blocked
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/rlb_plane.lef
  puts "abstract: wrote $out/rlb_plane.lef"
}

# Write the timing model of this corner from estimated wires
set view $out/rlb_plane_[string tolower $corner].lib
write_timing_model -library_name rlb_plane_[string tolower $corner] -cell_name rlb_plane $view
puts "abstract: wrote $view"
