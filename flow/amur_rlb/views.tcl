# amur_rlb views for chip integration

source flow/open.tcl
open_stage final
source $platform/setRC.tcl
read_spef $out/final.spef
set views $out/views
file mkdir $views

# Keep this session's corner apart
# The constraints may loop over the timer's corners in a global variable named corner, which open.tcl also sets.
set view_corner [string tolower $corner]

# Copy the constraints without set_driving_cell
# write_timing_model counts a driving cell on the clock port into every arc, and the top's SDC sets one on every
# input, so the views are timed from copies that leave it out.
set copies $out/views_sdc
file mkdir $copies
foreach name [list [file tail $::env(SDC_FILE)] $top.ports.sdc] {
  set file [open constraints/$name]
  set text [read $file]
  close $file
  regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
  set file [open $copies/$name w]
  puts -nonewline $file $text
  close $file
}
set ::clock_tree_built 1
read_sdc $copies/[file tail $::env(SDC_FILE)]

# Stop if any input still has a driving cell
write_sdc -no_timestamp $copies/read_back.sdc
set file [open $copies/read_back.sdc]
set drivers [regexp -all -line {^set_driving_cell} [read $file]]
close $file
if {$drivers} { utl::error FLW 54 "$drivers inputs keep a driving cell in the constraints of the timing views" }

# Write the abstract once, from the slow-corner session, with every routing layer it uses blocked
if {$view_corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  puts "views: wrote $views/$top.lef"
}

# Write the timing model of this corner from the extracted wires
set view $views/${top}_$view_corner.lib
write_timing_model -library_name ${top}_$view_corner -cell_name $top $view
puts "views: wrote $view"
