# amur_rlb global route and repair

set stage route
source flow/open_corners.tcl
set_thread_count $route_threads
source flow/checks.tcl
source flow/report_clocks.tcl
source flow/amur_rlb/report_sram.tcl
open_stage 6_cts
source flow/amur_rlb/mouth.tcl
pad_mouth_cells $mouth_padding
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_dont_use $repair_dont_use

# Outline, pins and blockages of a master, one line per shape
proc master_shapes {master} {
  set shapes [list "size [$master getWidth] [$master getHeight]"]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes "pin [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend shapes "blockage [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  return [lsort $shapes]
}

# Stop unless each partition in the database has the shapes of its routed abstract
# read_db replaces the views read before it, so the database keeps the abstract that the floorplan was made with,
# and the routed one is compared in a database of its own.
set routed_db [odb::dbDatabase_create]
odb::read_lef $routed_db $tech_lef
foreach name $black_boxes {
  set routed [[odb::read_lef $routed_db $::env(BLOCK_DIR)/$name.lef] findMaster $name]
  set placed [[ord::get_db] findMaster $name]
  if {$routed eq "NULL" || $placed eq "NULL"} { utl::error FLW 50 "$name is missing from the database or from $::env(BLOCK_DIR)/$name.lef" }
  set routed_shapes [master_shapes $routed]
  set placed_shapes [master_shapes $placed]
  if {$routed_shapes ne $placed_shapes} {
    set only_routed {}
    foreach shape $routed_shapes { if {$shape ni $placed_shapes} { lappend only_routed $shape } }
    set only_placed {}
    foreach shape $placed_shapes { if {$shape ni $routed_shapes} { lappend only_placed $shape } }
    utl::error FLW 51 "$name differs from $::env(BLOCK_DIR)/$name.lef, so the top must be placed again:\
      [llength $only_routed] shapes only in the routed abstract (first: [lindex $only_routed 0]),\
      [llength $only_placed] only in the database (first: [lindex $only_placed 0])"
  }
  puts "check: $name in the database equals $::env(BLOCK_DIR)/$name.lef ([llength $routed_shapes] shapes)"
}
odb::dbDatabase_destroy $routed_db

# Print the router's total overflow from the congestion table that it has just written
proc report_overflow {text when} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $text -> horizontal vertical total]} {
    utl::error FLW 52 "no congestion table in the router's output $when"
  }
  if {$total > 0} {
    puts "groute: OVERFLOW $total $when (largest $horizontal horizontal, $vertical vertical), listed in $::congestion_file"
  } else {
    puts "groute: no overflow $when"
  }
  return $total
}

# Share each overflowing edge of the router's report out over its nets, and print the nets with the largest
# shares, with their kind and pin count and the part of their share on edges of no capacity
proc report_overflow_nets {when {count 15}} {
  set handle [open $::congestion_file]
  set text [read $handle]
  close $handle
  set shares {}
  set blocked {}
  set edges 0
  foreach {all srcs capacity overflow} [regexp -all -inline {srcs:([^\n]*)\n\s*comment: capacity:(\d+) usage:\d+ overflow:(\d+)} $text] {
    incr edges
    set names [lmap src [regexp -all -inline {\S+} $srcs] {string range $src 4 end}]
    foreach name $names {
      set share [expr {double($overflow) / [llength $names]}]
      dict set shares $name [expr {[dict exists $shares $name] ? [dict get $shares $name] + $share : $share}]
      if {$capacity == 0} { dict set blocked $name [expr {[dict exists $blocked $name] ? [dict get $blocked $name] + $share : $share}] }
    }
  }
  if {$edges == 0} { return }
  set block [ord::get_db_block]
  foreach {name share} [lrange [lsort -stride 2 -index 1 -real -decreasing $shares] 0 [expr {2 * $count - 1}]] {
    set net [$block findNet $name]
    set kind [expr {$net eq "NULL" ? "unknown" : [$net getSigType]}]
    set pins [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set none [expr {[dict exists $blocked $name] ? [dict get $blocked $name] : 0.0}]
    puts [format "groute: overflow share %s: %s, %s, %d pins, %.1f (%.1f on edges of no capacity)" $when $name $kind $pins $share $none]
  }
}

# Take the clock tree's non-default rules off its nets
# With them the router, on finding overflow, drops the rule from one clock net at a time and routes again, which
# on the top ran for more than ten minutes a net.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "groute: non-default rule taken off $ndr_nets clock nets"

# Route globally, going on through overflow
source flow/amur_rlb/route_setup.tcl
pin_access
set congestion_file $out/7_groute_congestion.rpt
file delete -force $congestion_file
utl::teeStringBegin
global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion_file -allow_congestion -verbose
set overflow [report_overflow [utl::teeStringEnd] "after the first route"]
if {$overflow > 0} { report_overflow_nets "after the first route" }
estimate_parasitics -global_routing
report_corner_slack
report_sram_slack
set report_stage 7_1_groute
source flow/report_timing.tcl
report_checks -path_delay min -format end -group_path_count 12

# Repair with the routed wire estimate, then route the changes
# With much overflow the estimate takes the detours of nets, clock nets among them, through blocked edges, which
# the detailed router will not draw: repair then buffers misses that are not there, so it waits for the ECO stage's
# extracted wires. An overflow of a few edges moves few nets, and the estimate of the rest stands.
if {$overflow > $repair_overflow_limit} {
  puts "groute: repair skipped, since the route overflows by more than $repair_overflow_limit; the ECO stage repairs on the extracted wires"
} else {
  # Lift the mode's case analysis on scan_en while repairing slews and loads
  # Repair passes over a net held constant, and scan_en reaches every scan flop.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -max_passes 4 -repair_tns $repair_tns -max_utilization $repair_max_utilization
  # Hold waits for the ECO stage's extracted wires
  # On run F2's global route the estimate put 4,739 endpoints 58 ps short of hold at SS, where the tree stage's
  # estimate had left every one met (+26.2 ps at SS, +8.3 at FF). A hold repair here on the live estimate ran for over
  # 25 minutes in run F2 and an hour in run T1 without ending, and one on a SPEF copy of it changed nothing (run S2).
  report_corner_slack
  global_route -start_incremental
  detailed_placement -max_displacement $max_displacement
  check_placement -verbose
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $congestion_file -allow_congestion -verbose
  set overflow [report_overflow [utl::teeStringEnd] "after repair"]
  if {$overflow > 0} { report_overflow_nets "after repair" }
}
global_connect
check_supplies

# Save the layout and the congestion map
save_image -width 800 $out/7_groute_layout.png
gui::dump_heatmap Routing $out/7_groute_congestion.csv
save_image -width 800 -display_option {{Heat Maps/Routing Congestion} true} $out/7_groute_congestion.png
puts "groute: layout and congestion map in $out/7_groute_layout.png and $out/7_groute_congestion.png"

estimate_parasitics -global_routing
check_endpoints
report_clock_trees $clock_limits 0
report_corner_slack
report_cell_shares
save_stage 7_groute

set report_stage 7_groute
source flow/report_timing.tcl
