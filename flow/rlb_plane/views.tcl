# rlb_plane views for the top from the routed design

source flow/open.tcl
open_stage final
source $platform/setRC.tcl
read_spef $out/final.spef

# Keep this session's corner apart
# The constraints loop over the timer's corners in a global variable named corner, which open.tcl also sets.
set view_corner [string tolower $corner]

# Read the constraints without the input driver
# write_timing_model counts a driving cell on the clock port into every arc, so the views are written without one.
set timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set views $out/views
file mkdir $views

# Write the abstract once, from the slow-corner session, with every routing layer it uses blocked
if {$view_corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/rlb_plane.lef
  puts "views: wrote $views/rlb_plane.lef"
}

# Write the timing model of this corner from the extracted wires
set view $views/rlb_plane_$view_corner.lib
write_timing_model -library_name rlb_plane_$view_corner -cell_name rlb_plane $view
puts "views: wrote $view"
