# Timing report of the current stage

set clock_names [lmap clock [all_clocks] {get_full_name $clock}]

# Worst slack per clock
set summary {}
foreach clock $clock_names {
  set worst ""
  foreach path [find_timing_paths -to [get_clocks $clock] -path_delay max -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} {
    lappend summary [format "%-12s setup %8s" $clock "no path"]
  } else {
    lappend summary [format "%-12s setup %8.1f ps" $clock $worst]
  }
}
puts "timing: worst slack per capturing clock"
foreach line $summary { puts "timing:   $line" }

# Cell mix and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  regexp {_ASAP7_75t_(\w+)$} $name -> flavour
  if {[string match TAPCELL* $name]} continue
  dict incr counts $flavour
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "timing: %d cells, %.1f um2, %.1f%% of the core; SLVT %.1f%%" $total $area \
  [expr {100 * $area / $core_area}] [expr {100.0 * ([dict exists $counts SL] ? [dict get $counts SL] : 0) / $total}]]

# Worst paths for the record
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/timing_setup.rpt
report_tns > $out/timing_tns.rpt
report_worst_slack -max >> $out/timing_tns.rpt
set summary_file [open $out/timing_summary.txt w]
foreach line $summary { puts $summary_file $line }
puts $summary_file [format "cells %d area_um2 %.1f utilization_pct %.1f slvt_pct %.1f" $total $area \
  [expr {100 * $area / $core_area}] [expr {100.0 * ([dict exists $counts SL] ? [dict get $counts SL] : 0) / $total}]]
close $summary_file
