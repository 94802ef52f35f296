# amur_rlb timing repair after the clock trees

set stage cts
source flow/open_corners.tcl
source flow/checks.tcl
source flow/report_clocks.tcl
source flow/amur_rlb/report_sram.tcl
open_stage 6_1_cts
source flow/amur_rlb/mouth.tcl
pad_mouth_cells $mouth_padding
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Read the constraints again with the trees built
# The port budgets now count from the core tree's mean arrival at its registers.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $repair_dont_use
estimate_parasitics -placement
report_corner_slack

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Take the port buffers off again where a port joins a partition pin alone
# The plane and scan ports abut the partitions' pins, and the partitions buffer them inside. A buffer outside the
# partition routes its two wires over the partition's blocked layers, which overflowed the top's global route.
set block [ord::get_db_block]
set unbuffered 0
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {[llength [$in_net getBTerms]]} {
    set loads [lsearch -all -inline -not [lmap iterm [$out_net getITerms] { expr {[$iterm isOutputSignal] ? "" : $iterm} }] ""]
    if {![llength $loads] || [llength [$out_net getBTerms]]} continue
    set to_blocks 1
    foreach iterm $loads { if {![[[$iterm getInst] getMaster] isBlock]} { set to_blocks 0 } }
    if {!$to_blocks} continue
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbNet_destroy $out_net
  } else {
    set driver [$in_net getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock] || [$in_net getITermCount] != 2} continue
    set bterms [$out_net getBTerms]
    odb::dbInst_destroy $inst
    foreach bterm $bterms {
      $bterm disconnect
      $bterm connect $in_net
    }
    odb::dbNet_destroy $out_net
  }
  incr unbuffered
}
puts "cells: $unbuffered port buffers beside partition pins taken off again"

# Keep repair off the nets that join ports to partition pins alone
# The plane and scan ports abut the partitions' south pins, and the top has no rows between them. A hold buffer on
# such a net lands in the nearest channel, up to 60 um away, and its wires run back over the partition's blocked
# layers: the first global routes after the tree overflowed by about 147,000 for that alone. The partitions hold
# their inputs against the plane clock at their own registers, not at the port; the hold that this leaves at the
# top is listed as open. The flag stays on the nets in the later stages.
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || ![llength [$net getBTerms]] || ![llength [$net getITerms]]} continue
  set blocks_only 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} { set blocks_only 0 }
  }
  if {!$blocks_only} continue
  $net setDoNotTouch 1
  incr kept
}
puts "cells: $kept nets that join ports to partition pins alone kept from repair"
estimate_parasitics -placement

# Repair slews, loads and fanout, lifting the mode's case analysis on scan_en meanwhile
# Repair passes over a net held constant, and scan_en reaches every scan flop and clock gate.
unset_case_analysis [get_ports scan_en]
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Repair setup, then hold, at SS and FF
# The delay cells, barred with the other narrow cells for their pin access, are freed for hold alone.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -max_passes 4 -repair_tns 100 -max_utilization $repair_max_utilization
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent -max_utilization $repair_max_utilization

# Repair hold in shift mode
# The timer passes no clock through a gate whose test enable is held high, so the gated registers' shift paths
# are repaired in the functional mode above, where their SI pins are timed on the same tree.
read_sdc_strict $::env(SHIFT_SDC_FILE)
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent -max_utilization $repair_max_utilization
set_dont_use $hold_cells
read_sdc_strict $::env(SDC_FILE)

# Legalize and join the new cells to the supplies
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_endpoints

# Report both modes
estimate_parasitics -placement
report_clock_trees $clock_limits 0
puts "timing: func mode"
report_corner_slack
report_sram_slack
read_sdc_strict $::env(SHIFT_SDC_FILE)
puts "timing: shift mode"
report_corner_slack
read_sdc_strict $::env(SDC_FILE)
report_cell_shares
save_stage 6_cts

# Report the slow corner's worst paths
set report_stage 6_cts
source flow/report_timing.tcl
