# Flow stops

# Read an SDC and stop on any warning, such as a name that matches nothing
proc read_sdc_strict {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set text [utl::teeStringEnd]
  if {$failed} { utl::error FLW 1 "$file: $message" }
  set warnings [regexp -all -line -inline {^.*\[WARNING STA-\d+\].*$} $text]
  if {[llength $warnings]} {
    utl::error FLW 2 "$file: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  puts "check: $file read with no warning"
}

# Stop on unconstrained endpoints, unclocked registers and loops
proc check_endpoints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set text [utl::teeStringEnd]
  if {[regexp -line {^Warning: There (is|are) \d+ .*$} $text line]} {
    utl::error FLW 3 "check_setup: $line"
  }
  puts "check: every endpoint constrained"
}

# Stop on a macro outside the core, off the site grid, unfixed or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ""]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { utl::error FLW 4 "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 5 "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { utl::error FLW 6 "$name is off the manufacturing grid" }
    foreach other $macros {
      if {$other eq $inst} continue
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        utl::error FLW 7 "$name overlaps [$other getName]"
      }
    }
  }
  puts "check: [llength $macros] macros legal"
}

# Stop on a supply pin off its net, or a grid that leaves an instance unconnected
# Cells touch the rails only once they are legal, so the grid is left out after global placement.
proc check_supplies {{grid 1}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        utl::error FLW 8 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net [expr {$grid ? {VDD VSS} : {}}] {
    if {[catch {check_power_grid -net $net} message]} { utl::error FLW 9 "$net: $message" }
  }
  puts "check: every supply pin on the grid"
}
