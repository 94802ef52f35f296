# amur_rlb detailed route

set stage route
source flow/open_corners.tcl
set_thread_count $route_threads
open_stage 7_groute
source flow/settings/amur_rlb/droute.tcl

# Route in detail on the global route's guides, dropping an earlier run's report
file delete -force $out/8_droute_drc.rpt
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
# The router writes its markers after every pass, so that a long route shows where they stand as it goes.
detailed_route \
  -droute_end_iter $droute_passes -output_drc $out/8_droute_drc.rpt -drc_report_iter_step 1 -verbose 1

# Count what the router left
set violations 0
if {[file exists $out/8_droute_drc.rpt]} {
  set report [open $out/8_droute_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "droute: $violations violations left after the passes up to $droute_passes"
save_stage 8_droute
