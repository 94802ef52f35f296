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

# Find the spill unit's region at the east end of the bank row
set core [$block getCoreArea]
set row_east 0
set row_low [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $ram_names} continue
  set row_east [expr {max($row_east, [[$inst getBBox] xMax])}]
  set row_low [expr {min($row_low, [[$inst getBBox] yMin])}]
}

# Find the spill unit's cells
# Synthesis flattens the design, so the unit's gates have no name of it. The unit is taken as its registers and
# output registers, with every gate whose inputs all come from the unit or whose loads all lie in it.
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_spill\.|spill_)} [$inst getName]] && ![[$inst getMaster] isBlock]} { dict set members [$inst getName] 1 }
}
set registers [dict size $members]
proc in_unit {inst members} {
  set inputs_inside 1
  set loads_inside 1
  set inputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} continue
        incr loads
        if {![dict exists $members [[$other getInst] getName]]} { set loads_inside 0 }
      }
      foreach bterm [$net getBTerms] { if {![string match spill_* [$bterm getName]]} { set loads_inside 0 } }
    } else {
      incr inputs
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![dict exists $members [[$driver getInst] getName]]} { set inputs_inside 0 }
    }
  }
  return [expr {($inputs && $inputs_inside) || ($loads && $loads_inside)}]
}
for {set round 0} {$round < 12} {incr round} {
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $members [$inst getName]] || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
    if {[regexp {^(DFF|SDF|ICG|TAP)} [[$inst getMaster] getName]]} continue
    if {[in_unit $inst $members]} {
      dict set members [$inst getName] 1
      incr added
    }
  }
  if {!$added} break
}

# Fence the spill unit into the east region while global placement runs
# The plan puts the spill unit and its output registers there, beside the spill pins. Left open, the region drew
# the lane gates of banks 4 to 7 away from their pin channels (their read data then ran east over the SRAMs);
# blocked, it left the spill unit spread along the band (run I: -177.8 ps at global route). Moved there after
# global placement without its gates, it lost 550 ps. The fence stands a few sites clear of the bank row's
# blockage, since the placer counts a blockage that touches a region as fixed area inside it (GPL-0305). It is
# taken off after global placement, so that the legalizer and repair may place any cell there.
set site [expr {4 * [[lindex [$block getRows] 0] getSpacing]}]
set spill_region [odb::dbRegion_create $block spill_region]
$spill_region setRegionType EXCLUSIVE
odb::dbBox_create $spill_region [expr {$row_east + $site}] $row_low [$core xMax] [$core yMax]
set spill_group [odb::dbGroup_create $spill_region spill_group]
set fenced_area 0.0
foreach name [dict keys $members] {
  set inst [$block findInst $name]
  $spill_group addInst $inst
  set fenced_area [expr {$fenced_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1.0e6}]
}
puts [format "place: %d spill cells (%d registers, %.0f um2) fenced into the east region, %.1f x %.1f um" \
  [dict size $members] $registers $fenced_area [expr {([$core xMax] - $row_east) / 1000.0}] [expr {([$core yMax] - $row_low) / 1000.0}]]

# Place globally, spreading cells out of congested areas
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -density $place_density -pad_left 1 -pad_right 1 -routability_driven
foreach name [dict keys $members] { $spill_group removeInst [$block findInst $name] }
odb::dbGroup_destroy $spill_group
odb::dbRegion_destroy $spill_region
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
