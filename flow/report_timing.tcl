# Timing report of the current stage

if {![info exists report_stage]} { set report_stage timing }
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
puts "timing: $report_stage worst slack per capturing clock"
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
set slvt_share [expr {100.0 * ([dict exists $counts SL] ? [dict get $counts SL] : 0) / $total}]
puts [format "timing: %d cells, %.1f um2, %.1f%% of the core; SLVT %.1f%%" $total $area [expr {100 * $area / $core_area}] $slvt_share]

# Locate a pin or port in database units
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

# Name the unit of a pin: the module prefix of its instance, a hard object, a port or the top's own logic
proc pin_unit {name} {
  set name [string map {\\ ""} $name]
  set slash [string last / $name]
  if {$slash < 0} { return port }
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  if {[regexp {^([^.]+)\.} $inst_name -> unit]} { return $unit }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { return $inst_name }
  return top
}

# Count a path's logic levels and buffers, its wire from each driver to the next pin, its span and its largest fanout
proc path_shape {path_end} {
  set block [ord::get_db_block]
  set pins [lreverse [[$path_end path] pins]]
  set start [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name [get_property $path_end startpoint]]]
  set pins [lrange $pins [expr {max($start, 0)}] end]
  set levels -1
  set buffers 0
  set wire 0
  set fanout 0
  set driver ""
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      set drives [$iterm isOutputSignal]
      set net [$iterm getNet]
      set master [[$iterm getInst] getMaster]
    } else {
      set bterm [$block findBTerm [get_full_name $pin]]
      set drives [expr {[$bterm getIoType] eq "INPUT"}]
      set net [$bterm getNet]
      set master ""
    }
    if {$drives} {
      if {$master ne "" && [regexp {^(BUF|INV|HB)} [$master getName]]} { incr buffers } else { incr levels }
      if {$net ne "NULL"} { set fanout [expr {max($fanout, [$net getITermCount] + [$net getBTermCount] - 1)}] }
      set driver [pin_location $pin]
    } elseif {$driver ne ""} {
      lassign $driver x0 y0
      lassign [pin_location $pin] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
      set driver ""
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [pin_location [lindex $pins 0]] xs ys
  lassign [pin_location [lindex $pins end]] xe ye
  return [list [expr {max($levels, 0)}] $buffers [expr {double($wire) / $dbu}] [expr {double(abs($xe - $xs) + abs($ye - $ys)) / $dbu}] $fanout]
}

# Worst endpoints with the shape of their paths
set table [open $out/${report_stage}_paths.txt w]
puts $table [format "%8s %6s %7s %7s %7s %6s  %s" slack levels buffers wire_um span_um fanout "startpoint -> endpoint"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
  lassign [path_shape $path_end] levels buffers wire span fanout
  set from [string map {\\ ""} [get_full_name [get_property $path_end startpoint]]]
  set to [string map {\\ ""} [get_full_name [get_property $path_end endpoint]]]
  puts $table [format "%8.1f %6d %7d %7.1f %7.1f %6d  %s -> %s" [get_property $path_end slack] $levels $buffers $wire $span $fanout $from $to]
}
close $table

# Failing endpoints by unit pair, with the worst slack of each
set pairs {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  set key "[pin_unit [get_full_name [get_property $path_end startpoint]]] -> [pin_unit [get_full_name [get_property $path_end endpoint]]]"
  set slack [get_property $path_end slack]
  if {[dict exists $pairs $key]} {
    lassign [dict get $pairs $key] count worst
    dict set pairs $key [list [incr count] $worst]
  } else {
    dict set pairs $key [list 1 $slack]
  }
}
set table [open $out/${report_stage}_units.txt w]
puts $table [format "%-44s %9s %9s" "start unit -> end unit" endpoints worst_ps]
dict for {key value} $pairs {
  lassign $value count worst
  puts $table [format "%-44s %9d %9.1f" $key $count $worst]
}
close $table

# Worst paths for the record
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/${report_stage}_setup.rpt
report_tns > $out/${report_stage}_tns.rpt
report_worst_slack -max >> $out/${report_stage}_tns.rpt
set summary_file [open $out/${report_stage}_summary.txt w]
foreach line $summary { puts $summary_file $line }
puts $summary_file [format "cells %d area_um2 %.1f utilization_pct %.1f slvt_pct %.1f" $total $area [expr {100 * $area / $core_area}] $slvt_share]
close $summary_file
