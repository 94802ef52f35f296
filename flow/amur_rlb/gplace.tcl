# amur_rlb global placement and scan stitching

source flow/open.tcl
source flow/checks.tcl
source flow/scan_stitch.tcl
open_stage 4_pdn
source $platform/setRC.tcl
read_sdc_strict $::env(SDC_FILE)

# Give each SRAM of a bank pair its own write data nets
# Banks 2k and 2k+1 share one write select, and a net that joins both banks' write pins at one height took its
# route straight across bank 2k, where no horizontal layer is free. A buffer in front of the pin of the bank nearer
# the middle leaves each net one SRAM pin, and the farther bank, whose write path is the longer, none.
set block [ord::get_db_block]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set split_master [[ord::get_db] findMaster $split_buffer]
set split 0
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fakeram7_256x256" && [string match wd_in* [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list [expr {abs($x - $middle)}] $iterm $x $y]
    }
  }
  if {[llength $pins] < 2} continue
  foreach pin [lrange [lsort -real -index 0 $pins] 0 end-1] {
    lassign $pin distance iterm x y
    set name wd_split_[incr split]
    set buffer [odb::dbInst_create $block $split_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x) - 3000}] [expr {[[[$iterm getInst] getBBox] yMin] - 3000}]
    $buffer setPlacementStatus PLACED
  }
}
global_connect
puts "place: $split write data nets of the bank pairs split at the bank nearer the middle"

# Keep global placement out of the spill region at the east end of the bank row while it runs
# The region is the only place with rows as high as the SRAMs' read pins, and it drew the lane gates of banks 4 to
# 7 away from their pin channels, so their read data ran east over the SRAMs. The legalizer and repair may use it.
set core [$block getCoreArea]
set row_east 0
set row_low [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $ram_names} continue
  set row_east [expr {max($row_east, [[$inst getBBox] xMax])}]
  set row_low [expr {min($row_low, [[$inst getBBox] yMin])}]
}
set spill_blockage [odb::dbBlockage_create $block $row_east $row_low [$core xMax] [$core yMax]]

# Hold the spill output registers in the east region beside the spill pins while global placement runs
# Placed freely, they spread 100 to 200 um along the band after the late-packet read data, and spill_tready, which
# selects every one of their D inputs, missed setup by 210.9 ps after the tree (run K). Each output port's register,
# the inverter between them and the cell that drives the register's D input stand together in the rows nearest the
# pins, at half density; the placer then draws the data selects toward them. They are movable again afterwards.
proc spill_port_cells {bterm} {
  set net [$bterm getNet]
  set cells {}
  set flop ""
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} { set flop $inst; break }
    if {![regexp {^(BUF|INV)} $master]} break
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  if {$flop eq ""} { return {} }
  lappend cells $flop
  set data [[$flop findITerm D] getNet]
  if {$data ne "NULL" && [set driver [$data getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![[$inst getMaster] isBlock] && ![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} { lappend cells $inst }
  }
  return $cells
}
set spill_cells {}
set pin_y {}
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {![string match spill_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  foreach pin [$bterm getBPins] { lappend pin_y [[$pin getBBox] yMin] }
  foreach inst [spill_port_cells $bterm] {
    if {![dict exists $spill_cells [$inst getName]]} { dict set spill_cells [$inst getName] $inst }
  }
}
if {![llength $pin_y]} { utl::error FLW 41 "no spill output pins found" }
set pin_mean [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_low || [$box xMax] <= $row_east} continue
  lappend rows [list [expr {abs([$box yMin] - $pin_mean)}] [expr {max([$box xMin], $row_east) + 1000}] [expr {[$box xMax] - 1000}] [$box yMin]]
}
set rows [lsort -integer -index 0 $rows]
set queue [dict values $spill_cells]
set held 0
foreach row $rows {
  lassign $row distance x high y
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $high} break
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + 2 * $width}]
    set queue [lrange $queue 1 end]
    incr held
  }
  if {![llength $queue]} break
}
if {[llength $queue]} { utl::error FLW 42 "[llength $queue] spill output cells found no room in the east region" }
puts "place: $held spill output cells held in the east region beside the spill pins"

# Hold each bank's read lane gates at the mouth of its pin channel while global placement runs
# Placed freely, a third of them stood more than 30 um east or west of their SRAM's pin edge, anywhere in the
# band's height, and in run K bank 7's read data to its gates near bank 4 was routed round the partitions (-563.5 ps
# on the route's wires). The gates of a bank stand in the band's top rows, centred on the channel.
set dbu [$block getDbUnitsPerMicron]
set held_cells $spill_cells
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_low} { lappend band_rows [list [$box yMin] [$box xMin] [$box xMax]] }
}
set band_rows [lsort -integer -decreasing -index 0 $band_rows]
set lane_held 0
foreach ram [$block getInsts] {
  if {[[$ram getMaster] getName] ne $bank_master} continue
  set edge [[$ram getBBox] xMin]
  set centre [expr {$edge - round($lane_channel / 2.0 * $dbu)}]
  set low [expr {$centre - round($lane_width / 2.0 * $dbu)}]
  set high [expr {$centre + round($lane_width / 2.0 * $dbu)}]
  set queue {}
  foreach iterm [lsort -dictionary -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$ram getITerms]] {
    if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$load eq $iterm || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      lappend queue $inst
    }
  }
  foreach row $band_rows {
    lassign $row y row_low_x row_high_x
    set x [expr {max($low, $row_low_x)}]
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > min($high, $row_high_x)} break
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set held_cells [$inst getName] $inst
      set x [expr {$x + 2 * $width}]
      set queue [lrange $queue 1 end]
      incr lane_held
    }
    if {![llength $queue]} break
  }
  if {[llength $queue]} { utl::error FLW 43 "[llength $queue] read lane gates of [$ram getName] found no room" }
}
puts "place: $lane_held read lane gates held at their pin channels"

# Place globally, spreading cells out of congested areas and weighting the nets of critical paths
# Placed by wire length alone, the read scheduler's late-read flag and the logic behind it lay 200 um apart, with
# single wire stages of 190 ps on the worst path (run J2 placed: -393.8 ps).
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach {layer adjustment} $place_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -density $place_density -pad_left 1 -pad_right 1 -routability_driven -timing_driven
foreach inst [dict values $held_cells] { $inst setPlacementStatus PLACED }

# Join the placer's own repair buffers to the supplies
global_connect
odb::dbBlockage_destroy $spill_blockage
check_macros

# Move the cells left over the bank row to the mouth of the nearest pin channel, at the band's north edge
# The lane gates follow the SRAMs' read pins up the pin channels, and the placer's density target lets some of them
# stay on the hard blockage over the row, where no row is. A cell over an SRAM goes to the channel on its pin edge,
# so that its wires to the SRAM leave down the channel and not across the SRAM.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $ram_names} { lappend rams [$inst getBBox] }
}
set moved 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $x >= [$box xMax] || $y + [[$inst getMaster] getHeight] <= [$box yMin] || $y >= [$box yMax]} continue
    foreach ram $rams {
      if {$x >= [$ram xMin] && $x < [$ram xMax]} { set x [expr {[$ram xMin] - [[$inst getMaster] getWidth]}] }
    }
    $inst setLocation $x [expr {[$box yMin] - [[$inst getMaster] getHeight]}]
    incr moved
  }
}
puts "place: $moved cells moved off the bank row"
check_supplies 0

# Stitch the chains in placement order
stitch_chains $chains $out/synth.sync.txt

check_endpoints
save_stage 5_1_gplace

# Report
estimate_parasitics -placement
set report_stage 5_1_gplace
source flow/report_timing.tcl
