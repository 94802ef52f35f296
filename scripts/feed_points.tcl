# Supply feed points on the top's M7 straps

# Print the [power] sources for sign-off: one point where each M8 strap of the chip would cross each M7 strap of
# its net, with M8 straps every 54 um from y = 27 um.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 54.0
set first 27.0

puts "\[power\]"
foreach name {VDD VSS} {
  set xs {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      lappend xs [list [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set xs [lsort -real -index 0 $xs]
  if {![llength $xs]} { error "feed_points: $name has no M7 strap" }
  set points {}
  for {set y $first} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
    foreach strap $xs {
      lassign $strap x low high
      if {$y >= $low && $y <= $high} { lappend points [format {["M7", %s, %g]} $x $y] }
    }
  }
  puts "sources.$name = \["
  for {set index 0} {$index < [llength $points]} {incr index 8} {
    puts "  [join [lrange $points $index [expr {$index + 7}]] {, }],"
  }
  puts "\]"
}
