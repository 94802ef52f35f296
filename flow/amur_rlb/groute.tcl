# amur_rlb global route

source flow/open.tcl
open_stage 5_place
source $platform/setRC.tcl
read_sdc $::env(SDC_FILE)

# Route globally on M2 to M7
# M2 and M3 lose more capacity to the cells' pins and the rails; M6 keeps most of its tracks for the cell buses.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$max_layer 0.15
global_route -congestion_iterations 50 -congestion_report_file $out/6_groute_congestion.rpt -verbose

# Count the wires that cross the bank row on M6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_low 1e12
set row_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set box [$inst getBBox]
  set row_low [expr {min($row_low, [$box yMin])}]
  set row_high [expr {max($row_high, [$box yMax])}]
}
set layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set seen {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMin] >= $row_high || [$box yMax] <= $row_low || [$box dx] < [$box dy]} continue
    dict set seen [[$guide getLayer] getName] 1
  }
  foreach layer [dict keys $seen] { dict incr layers $layer }
}
puts "groute: nets running east-west over the bank row ([format %.1f [expr {double($row_low) / $dbu}]] to [format %.1f [expr {double($row_high) / $dbu}]] um): $layers"

# Save the congestion map
save_image -resolution 0.25 -display_option {{Heat Maps/Routing Congestion} true} $out/6_groute_congestion.png
puts "groute: congestion map in $out/6_groute_congestion.png"

# Timing with global-route parasitics
estimate_parasitics -global_routing
source flow/report_timing.tcl
save_stage 6_groute
