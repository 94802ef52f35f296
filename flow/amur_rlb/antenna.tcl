# amur_rlb antenna repair

set stage route
source flow/open_corners.tcl
set_thread_count $route_threads
open_stage 8_droute
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Count the violations that the detailed route left, and drop an earlier run's report of this stage
file delete -force $out/9_antenna_drc.rpt
set route_violations 0
if {[file exists $out/8_droute_drc.rpt]} {
  set report [open $out/8_droute_drc.rpt]
  set route_violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}

# Repair by layer jumpers and route again until the rules hold
# While the route still has violations, each repair round would route every one of them again for as many passes as
# the detailed route had; the repair then waits for a clean route, and the check's count stands.
set round 0
set nets [check_antennas -report_file $out/9_antenna.rpt]
if {$nets > 0 && $route_violations > 0} {
  puts "antenna: repair skipped, since the detailed route left $route_violations violations"
  set antenna_iterations 0
}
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
