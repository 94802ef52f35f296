# amur_rlb antenna repair

set stage route
source flow/open_corners.tcl
set_thread_count $route_threads
open_stage 8_droute
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Repair by layer jumpers and route again until the rules hold
set round 0
set nets [check_antennas -report_file $out/9_antenna.rpt]
while {$nets > 0 && $round < $antenna_iterations} {
  incr round
  puts "antenna: round $round, $nets nets over the ratio"
  repair_antennas -jumper_only -iterations 1
  detailed_route \
    -droute_end_iter $droute_end_iteration -output_drc $out/9_antenna_drc.rpt -verbose 1
  set nets [check_antennas -report_file $out/9_antenna.rpt]
}
# Leave what is left to sign-off's antenna check, so that the layout still reaches GDS
if {$nets > 0} {
  puts "antenna: FAIL $nets nets still over the ratio after $round rounds, listed in $out/9_antenna.rpt"
} else {
  puts "antenna: no net over the ratio after $round rounds"
}
save_stage 9_antenna
