# amur_rlb global routing layers and capacity

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Keep east-west wires off the SRAMs
# The SRAMs block M1 to M4, so only M6 could carry a wire east and west over the bank row. The row carries only
# north-south wires on M5 and M7, and every east-west wire runs in the logic band.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $ram_names} continue
  set box [$inst getBBox]
  set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / $dbu}
  }] -layer M6 -adjustment 1.0
}
