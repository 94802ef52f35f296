# amur_rlb ECO on the routed database

set stage finish
source flow/open_corners.tcl
set_thread_count $route_threads
source flow/checks.tcl
source flow/report_clocks.tcl
open_stage 10_fill
source flow/amur_rlb/mouth.tcl
pad_mouth_cells $mouth_padding
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
foreach corner $corners { read_spef -corner $corner $out/10_fill.spef }
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $repair_dont_use

# Find what is left to repair with the extracted wires
proc count_misses {} {
  set misses [dict create setup 0 hold 0]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    if {[sta::worst_slack_scene $scene max] < 0} { dict incr misses setup }
    if {[sta::worst_slack_scene $scene min] < 0} { dict incr misses hold }
  }
  dict set misses slew [sta::max_slew_violation_count]
  dict set misses capacitance [sta::max_capacitance_violation_count]
  return $misses
}
report_corner_slack
set misses [count_misses]
puts "eco: before, corners missing setup [dict get $misses setup], hold [dict get $misses hold]; slew [dict get $misses slew], capacitance [dict get $misses capacitance] pins"

if {[tcl::mathop::+ {*}[dict values $misses]] == 0} {
  puts "eco: nothing to repair"
  save_stage 11_eco
  exit
}

# Leave the repair out where the settings say so
if {!$eco_repair} {
  puts "eco: repair left out by the settings"
  check_endpoints
  report_cell_shares
  save_stage 11_eco
  exit
}

# Repair waits for a nearly clean route
# With many violations left, the extracted wires are not yet the final ones, and routing the repair's nets again
# would route every violation again as well. A few markers left after the full route are routed again with the
# repair: the nets that they name lose their wires and get new ones with the repair's own nets.
set route_violations 0
set route_report ""
foreach name {8_droute_drc.rpt 9_antenna_drc.rpt} {
  if {![file exists $out/$name]} continue
  set report [open $out/$name]
  set route_violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  set route_report $out/$name
}
if {$route_violations > $eco_marker_limit} {
  puts "eco: repair skipped, since the route has $route_violations violations"
  check_endpoints
  report_cell_shares
  save_stage 11_eco
  exit
}

# Signal nets that the route's markers name
proc marker_nets {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set nets {}
  set block [ord::get_db_block]
  foreach {all srcs} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach src [regexp -all -inline {\S+} $srcs] {
      if {![string match net:* $src]} continue
      set net [$block findNet [string range $src 4 end]]
      if {$net eq "NULL"} { utl::error FLW 60 "marker net [string range $src 4 end] of $path is not in the design" }
      if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}
set markers {}
if {$route_violations > 0} {
  set markers [marker_nets $route_report]
  if {![dict size $markers]} { utl::error FLW 61 "the route's $route_violations markers name no signal net" }
  puts "eco: $route_violations markers left by the route, [dict size $markers] signal nets named by them routed again: [join [dict keys $markers] {, }]"
}

# Note each cell's master and place, to find the nets that the repair touches
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair in the gaps of the filler
remove_fillers
source flow/amur_rlb/route_setup.tcl
# Lift the mode's case analysis on scan_en while repairing slews and loads
# Repair passes over a net held constant, and scan_en reaches every scan flop.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -max_passes 4 -repair_tns $repair_tns -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent -max_utilization $repair_max_utilization
detailed_placement -max_displacement $max_displacement
check_placement -verbose
report_corner_slack

# Unroute every net on a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
foreach name [dict keys $markers] { dict set touched $name [dict get $markers $name] }
puts "eco: [dict size $touched] nets on new, resized or moved cells"

# Unroute every net
# Routed again in detail around the wires that stayed, the changed nets left 74,099 violations after the first pass
# (46,770 for the whole design routed afresh), and the third pass stopped on a register's scan-enable pin that had
# no access point (DRT-1231). Routed afresh from new guides, the router takes its own access points for every pin.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr unrouted
}
puts "eco: $unrouted nets unrouted"

# Route the design again and fill
# The incremental global route of the changed nets alone, from a database loaded in this session, wrote nothing for
# 57 minutes in run T2.
global_route -congestion_iterations $congestion_iterations -allow_congestion -skip_large_fanout_nets $skip_fanout -verbose
detailed_route \
  -droute_end_iter $eco_droute_passes -output_drc $out/11_eco_drc.rpt -verbose 1
set violations 0
if {[file exists $out/11_eco_drc.rpt]} {
  set report [open $out/11_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "eco: $violations routing violations left"
set_placement_padding -left 0 -right 0 -instances [get_cells [lmap cell [mouth_cells] { $cell getName }]]
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies
check_endpoints
report_cell_shares
save_stage 11_eco
