# Clock tree and cell mix report

# Report insertion and skew at register clock pins per clock and corner, and stop past a limit
proc report_clock_trees {limits {stop 1}} {
  set failed {}
  foreach clock [lmap clock [all_clocks] {get_full_name $clock}] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
      lappend failed "$clock has no propagated tree"
      continue
    }
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict lappend times $corner $time }
    }
    dict for {corner values} $times {
      set low [expr {1e12 * [tcl::mathfunc::min {*}$values]}]
      set high [expr {1e12 * [tcl::mathfunc::max {*}$values]}]
      set mean [expr {1e12 * [dict get $means $corner]}]
      puts [format "clock: %-10s %-3s %5d sinks, insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
        $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
      if {![dict exists $limits $clock]} continue
      set insertion [dict get $limits $clock insertion]
      set skew [dict get $limits $clock skew]
      if {$high > $insertion} { lappend failed [format "%s %s insertion %.1f ps over %d" $clock $corner $high $insertion] }
      if {$high - $low > $skew} { lappend failed [format "%s %s skew %.1f ps over %d" $clock $corner [expr {$high - $low}] $skew] }
    }
  }
  foreach line $failed { puts "clock: FAIL $line" }
  if {$stop && [llength $failed]} { utl::error FLW 40 "clock trees miss their limits: [lindex $failed 0]" }
}

# Report worst setup and hold slack and setup TNS per corner
proc report_corner_slack {} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "timing: %-3s setup %7.1f ps, TNS %9.1f ps, hold %7.1f ps" $name \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  puts "timing: [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit"
}

# Report the share of standard-cell area in hold buffers and of cells in SLVT
proc report_cell_shares {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set hold_area 0.0
  set cells 0
  set hold_cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    incr cells
    if {[string match *_SL $name]} { incr slvt }
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
      incr hold_cells
    }
  }
  puts [format "cells: %d cells, %.1f um2; %d hold buffers, %.1f um2, %.2f%% of the area; SLVT %.1f%% of the cells" \
    $cells $area $hold_cells $hold_area [expr {100 * $hold_area / $area}] [expr {100.0 * $slvt / $cells}]]
}
