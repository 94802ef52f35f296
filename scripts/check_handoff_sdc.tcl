# Hand-off SDC load check

set level $::env(LEVEL)
set mode $::env(MODE)
set root [expr {[info exists ::env(VIEWS_ROOT)] ? $::env(VIEWS_ROOT) : "build"}]
set views $root/$level/views
set sdc $views/$level.$mode.sdc
set name $level.$mode.sdc
source flow/kit.tcl
source flow/settings/$level/design.tcl

# Read the kit's Liberty at SS, the SRAMs' and the partition's view
# The kit's SIMPLE libraries give some cells a timing group from an output port (STA-1212), so that warning is
# silenced while they are read, as in the flow, and counts again for the views of this project.
suppress_msg 1212
foreach lib [kit_libs SS {LVT RVT SLVT}] { read_liberty $lib }
unsuppress_msg 1212
foreach macro $macro_libs { read_liberty $platform/lib/NLDM/$macro.lib }
foreach block $black_boxes { read_liberty $root/$block/views/${block}_ss.lib }

# Link the routed netlist and read the constraints
read_verilog $views/$level.v
link_design $level
puts "handoff_check: reading $sdc"
read_sdc $sdc

# Compare with the project's constraints as the flow session held them
# The hand-off SDC must give the timer exactly the constraints that the project's own files gave it on the
# routed database.
set readback $::env(CHECK_DIR)/$level.$mode.readback.sdc
write_sdc -no_timestamp $readback
set project build/$level/views_check/$level.$mode.project.sdc
if {![file exists $project]} {
  puts "handoff_check: $name FAIL, $project is missing"
  exit 1
}

# Drop repeated lines and compare in sorted order
# write_sdc repeats a derate on a library cell for each corner's copy of its library, and the session that wrote
# the view had three corners loaded. It also lists those derates in an order that changes from session to session,
# and every other line names its own objects, so the order carries nothing.
set texts {}
foreach file [list $project $readback] {
  set channel [open $file]
  set seen {}
  foreach line [split [read $channel] \n] { if {![dict exists $seen $line]} { dict set seen $line 1 } }
  close $channel
  lappend texts [lsort [dict keys $seen]]
}
lassign $texts expected found
if {$expected ne $found} {
  set only_expected [lmap line $expected { if {$line in $found} continue; set line }]
  set only_found [lmap line $found { if {$line in $expected} continue; set line }]
  puts "handoff_check: $name FAIL, the constraints read back differ from the project's"
  foreach line [lrange $only_expected 0 4] { puts "  project only: $line" }
  foreach line [lrange $only_found 0 4] { puts "  read back only: $line" }
  exit 1
}
puts "handoff_check: $name read back equal to the project's constraints ([llength [all_clocks]] clocks)"
puts "handoff_check: $name pass"
