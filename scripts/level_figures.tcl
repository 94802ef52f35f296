# Clock insertion and skew, hold-buffer share and SLVT share of a routed level

# Usage: LEVEL=rlb_plane ODB=... SPEF=... [CORNER=SS] [MODE=func] REPORT=... openroad -no_init -exit scripts/level_figures.tcl

set ::env(BUILD_DIR) [file dirname $::env(ODB)]
if {![info exists ::env(BLOCK_DIR)]} { set ::env(BLOCK_DIR) build/rlb_plane }
source flow/open.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_db $::env(ODB)
read_sdc constraints/$top.$mode.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "level_figures: no SPEF given, wires estimated from placement"
}
set_propagated_clock [all_clocks]

# Limits of the specification
set insertion_limit [dict create core_clk 600.0 plane_clk 350.0 plane0_clk 350.0 plane1_clk 350.0 plane2_clk 350.0 plane3_clk 350.0]
set skew_limit 80.0
set hold_limit [expr {$top eq "rlb_plane" ? 8.0 : 10.0}]
set slvt_limit 28.0

set report [open $::env(REPORT) w]
set failures 0
proc judge {ok text} {
  global report failures
  set line "[expr {$ok ? "PASS" : "FAIL"}] $text"
  puts "level_figures: $line"
  puts $report $line
  if {!$ok} { incr failures }
}
puts $report "$top, mode $mode, corner $corner, database $::env(ODB)"

# Clock arrival at every register and macro clock pin, by clock
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  dict lappend arrivals [get_full_name $clocks] $arrival
}
if {![dict size $arrivals]} { judge 0 "no clock reaches a register" }
foreach clock [lsort [dict keys $arrivals]] {
  set values [lsort -real [dict get $arrivals $clock]]
  set low [lindex $values 0]
  set high [lindex $values end]
  set limit [expr {[dict exists $insertion_limit $clock] ? [dict get $insertion_limit $clock] : 350.0}]
  judge [expr {$high <= $limit}] [format "%s insertion %.1f to %.1f ps over %d sinks (at most %.0f)" $clock $low $high [llength $values] $limit]
  judge [expr {$high - $low <= $skew_limit}] [format "%s skew %.1f ps (at most %.0f)" $clock [expr {$high - $low}] $skew_limit]
}

# Cell counts and areas, physical-only cells left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} { incr slvt }
  # Hold repair names its buffers hold<N>
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} { judge 0 "no standard cells" ; set cells 1 ; set cell_area 1.0 }
judge [expr {100.0 * $hold_area / $cell_area < $hold_limit}] [format "hold buffers %d, %.1f um2, %.2f%% of standard-cell area %.1f um2 (under %.0f%%)" $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area $hold_limit]
judge [expr {100.0 * $slvt / $cells <= $slvt_limit}] [format "SLVT %d of %d cells, %.2f%% (at most %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] $slvt_limit]

puts $report "[expr {$failures ? "FAIL" : "PASS"}] $failures failed"
close $report
puts "level_figures: [expr {$failures ? "FAIL" : "PASS"}], $failures failed, report in $::env(REPORT)"
if {$failures} { exit 1 }
