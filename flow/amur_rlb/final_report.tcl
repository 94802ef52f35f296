# amur_rlb routed timing report

set stage finish
source flow/open_corners.tcl
source flow/report_clocks.tcl
source flow/amur_rlb/report_sram.tcl
open_stage final
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner $corners { read_spef -corner $corner $out/final.spef }

# Report trees, slack, shares and electrical limits with the extracted wires
# The fanout count is left out, because the timer crashes counting it with no fanout limit set.
set mode [lindex [split [file tail $::env(SDC_FILE)] .] 1]
puts "report: mode $mode"
report_clock_trees $clock_limits 0
report_corner_slack
report_sram_slack
report_cell_shares
report_check_types -max_slew -max_capacitance -violators > $out/final_${mode}_electrical.rpt
puts "report: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded -digits 1 > $out/final_${mode}_[string tolower $corner]_setup.rpt
  report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded -digits 1 > $out/final_${mode}_[string tolower $corner]_hold.rpt
}
