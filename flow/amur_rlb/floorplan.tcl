# amur_rlb floorplan

source flow/open.tcl
source flow/checks.tcl
open_stage synth
source $platform/setRC.tcl
read_sdc_strict $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Find the hard objects by master and number them from their names
proc numbered {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    regexp {(\d+)} [$inst getName] -> index
    dict set found $index $inst
  }
  return [lmap index [lsort -integer [dict keys $found]] { dict get $found $index }]
}
set planes [numbered rlb_plane]
set banks [numbered fakeram7_256x256]
set queues [numbered fakeram7_256x34]
puts "floorplan: [llength $planes] partitions, [llength $banks] banks, [llength $queues] descriptor queues"
if {[llength $planes] != 4 || [llength $queues] != 4 || [llength $banks] < 6} {
  utl::error FLW 20 "the hard objects do not match the plan"
}

# Measure the objects and the top's own cells
set plane_master [[lindex $planes 0] getMaster]
set plane_width [um [$plane_master getWidth]]
set plane_height [um [$plane_master getHeight]]
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set queue_width [um [[[lindex $queues 0] getMaster] getWidth]]
set queue_height [um [[[lindex $queues 0] getMaster] getHeight]]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match DFFHQN* [$master getName]]} { incr flops }
}
set final_area [expr {($cell_area + $flops * (0.3645 - 0.2916)) * (1 + $repair_growth)}]

# Lay out the bank row from west to east, each SRAM behind its own pin channel on its west edge
set row_objects {}
set half [expr {[llength $banks] / 2}]
foreach bank [lrange $banks 0 [expr {$half - 1}]] { lappend row_objects [list $bank] }
lappend row_objects [lrange $queues 0 1] [lrange $queues 2 3]
foreach bank [lrange $banks $half end] { lappend row_objects [list $bank] }
set row_width 0.0
foreach column $row_objects {
  set row_width [expr {$row_width + $channel + [um [[[lindex $column 0] getMaster] getWidth]]}]
}

# Size the die: the partition row, the logic band and the bank row against the north edge
set south_width [expr {4 * $plane_width + 3 * $channel}]
set core_width [expr {ceil(max($south_width, $row_width) / 0.054) * 0.054}]
set core_height [expr {ceil(($plane_height + $band_height + $bank_height) / 0.54) * 0.54}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set east_region [expr {$core_width + $core_margin - $row_width}]
set band_area [expr {($core_height - $plane_height - $bank_height) * $core_width + $east_region * $bank_height}]
puts [format "floorplan: top cells %.0f um2 (%.0f um2 placed), band %.1f um, east region %.1f um, die %.2f x %.2f um" \
  $cell_area $final_area [expr {$core_height - $plane_height - $bank_height}] $east_region $die_width $die_height]
puts [format "floorplan: placement regions %.0f um2, %.1f%% filled at the placed estimate" $band_area [expr {100 * $final_area / $band_area}]]
if {$final_area > $top_utilization * $band_area} {
  utl::error FLW 21 "the top's cells need more than [expr {round(100 * $top_utilization)}]% of the band"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the partitions in the south row, 12 um apart, pins facing the die's south edge
# Each gap is set a track short of the channel, because place_macro rounds locations up to its grid.
set gap [expr {$channel - 0.048}]
set x [expr {$core_margin + ($core_width - $south_width) / 2}]
set y $core_margin
foreach plane $planes {
  place_macro -macro_name [$plane getName] -location [list $x $y] -orientation R0
  set x [expr {$x + $plane_width + $gap}]
}

# Place the bank row flush with the core's north edge, in MX
# MX puts the clock, address, enables and write data in the south half of the pin edge, nearest the band.
# The row is set a track below the core's edge, because place_macro rounds locations up to put the pins on track.
# The first channel counts from the die's edge.
set row_y [expr {$core_margin + $core_height - $bank_height - 0.048}]
set x 0.0
set channels {}
foreach column $row_objects {
  lappend channels [list $x [expr {$x + $gap}]]
  set x [expr {$x + $gap}]
  # A column of two stacked objects keeps its upper one flush with the row's top and sets the lower one the queue
  # gap lower, so that the lower one's topmost pin wire keeps its spacing to the upper one's obstruction.
  set y $row_y
  if {[llength $column] > 1} { set y [expr {$row_y - $queue_gap}] }
  foreach inst $column {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX
    set y [expr {$y + [um [[$inst getMaster] getHeight]] + $queue_gap}]
  }
  set x [expr {$x + [um [[[lindex $column 0] getMaster] getWidth]]}]
}

# Take the rows out of a channel, so that no cell, tap or end cap stands in it
proc clear_rows {x_low y_low x_high y_high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x_low [expr {round($x_low * $dbu)}]
  set x_high [expr {round($x_high * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_low * $dbu || [$box yMin] >= $y_high * $dbu} continue
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
    set site [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {max(0, ($x_low - $origin_x) / $width)}]
    set east_x [expr {$origin_x + (($x_high - $origin_x + $width - 1) / $width) * $width}]
    set east_sites [expr {([$box xMax] - $east_x) / $width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites $width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $origin_y $orient HORIZONTAL $east_sites $width
    }
  }
}

# Keep every cell out of the pin channels, which carry only their own SRAM's wires
set core_top [expr {$core_margin + $core_height}]
foreach span $channels {
  lassign $span x_low x_high
  clear_rows [expr {max($x_low, $core_margin)}] $row_y $x_high $core_top
}

# Keep global placement off the SRAMs and the channels
# Global placement otherwise left logic that drives the north ports over the SRAMs, up to 80 um from any row.
set row_east [um [[[lindex [lindex $row_objects end] 0] getBBox] xMax]]
create_blockage -region [list $core_margin $row_y $row_east $core_top]

# Keep cells out of a strip at the band's north edge, where the wires of every pin channel turn along the band
clear_rows $core_margin [expr {$row_y - $band_keepout}] $row_east $row_y

# Keep every cell out of the gaps between the partitions, which lead only to their side edges
set plane_top [expr {$core_margin + $plane_height}]
foreach west [lrange $planes 0 end-1] east [lrange $planes 1 end] {
  clear_rows [um [[$west getBBox] xMax]] $core_margin [um [[$east getBBox] xMin]] $plane_top
}

# Put each plane's top ports right below the partition's pins
set south_names {plane_clk plane_rst_n rx_tdata rx_tkeep rx_tlast rx_tvalid scan_in[0] scan_out[0]}
foreach plane $planes {
  regexp {(\d+)} [$plane getName] -> index
  foreach iterm [$plane getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
    set port [[lindex [$net getBTerms] 0] getName]
    if {![regexp {^(plane|rx_|scan_in\[0\]|scan_out\[0\])} $pin]} continue
    set box [$iterm getBBox]
    set centre [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2}]
    place_pin -pin_name $port -layer M5 -location [list $centre 0] -pin_size {0.024 0.084} -force_to_die_boundary
  }
}

# Put each partition's core-side chain ports on the north edge straight above its pins
# In the middle of the edge with the release ports, the far partitions' chains ran 300 um of wire.
foreach plane $planes {
  foreach iterm [$plane getITerms] {
    if {![regexp {^scan_(in|out)\[1\]$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
    set port [[lindex [$net getBTerms] 0] getName]
    set box [$iterm getBBox]
    set centre [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2}]
    place_pin -pin_name $port -layer M5 -location [list $centre $die_height] -pin_size {0.024 0.084} -force_to_die_boundary
  }
}

# Put release and the core clock at the middle of the north edge, spill at its east corner
set north_ports {}
set spill_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match spill_* $name]} {
    lappend spill_ports $name
  } elseif {[regexp {^(rel_|core_|scan_en|scan_in|scan_out)} $name] && [[$block findBTerm $name] getFirstPinPlacementStatus] eq "NONE"} {
    lappend north_ports $name
  }
}
# The north ports stand over the SRAMs nearest the middle, clear of the pin channels and of each SRAM's pin-edge
# margin, whose vertical tracks carry the SRAM's own wires. Spread evenly over the middle 140 um, they took channel
# tracks from bank 4, and its read data overflowed across the SRAMs (run J2 placed).
set middle [expr {$die_width / 2}]
set spans {}
set span_total 0.0
foreach column $row_objects {
  set box [[lindex $column 0] getBBox]
  set low [expr {[um [$box xMin]] + $pin_escape + 0.5}]
  set high [expr {[um [$box xMax]] - 0.5}]
  if {abs(($low + $high) / 2 - $middle) > 80 || $high - $low < 2.0} continue
  lappend spans [list $low $high]
  set span_total [expr {$span_total + $high - $low}]
}
set north_ports [lsort -dictionary $north_ports]
set first 0
foreach span $spans {
  lassign $span low high
  set count [expr {int(ceil([llength $north_ports] * ($high - $low) / $span_total))}]
  set chunk [lrange $north_ports $first [expr {$first + $count - 1}]]
  if {![llength $chunk]} continue
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $low $high] -group -order -pin_names $chunk
  incr first $count
}
# The spill pins stand over the placement region east of the bank row, which holds the spill unit and its output
# registers. Over banks 6 and 7 their port buffers, which need a row, stood in that region and ran east and west along
# the die's north margin over the SRAMs (run I: 2,617 units of overflow on spill_tdata alone).
set_io_pin_constraint -region "top:[expr {$row_east + 1.0}]-[expr {$die_width - 1.0}]" -group -order -pin_names [lsort -dictionary $spill_ports]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Insert taps and end caps clear of the hard objects
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo

check_endpoints
check_macros
save_stage 2_floorplan
