# amur_rlb clock trees

set stage cts
source flow/open_corners.tcl
source flow/checks.tcl
source flow/report_clocks.tcl
open_stage 5_place
source $platform/setRC.tcl
read_sdc_strict $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, where the trees run
# The platform's clock wire model is the M1 to M3 average, over twice the resistance of M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Take the SRAM clock pins off core_clk
# The tree builder puts SRAMs and partitions on one macro tree and balances them by the partitions' insertion,
# which clocks the SRAMs over 100 ps early. They hang on the register tree once it is built.
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $ram_names} continue
  set iterm [$inst findITerm clk]
  lappend bank_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "clock: [llength $bank_pins] SRAM clock pins taken off the tree"

# Build the trees
# The partitions' core_clk pins are macro sinks, reached early by the insertion that their timing views give.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  -repair_clock_nets
report_cts -out_file $out/6_1_cts.rpt
set_dont_use $repair_dont_use
detailed_placement

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Update wires and arrivals after the tree has changed
proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
update_arrivals

# Clock arrival at a pin per corner in ps, midway between early and late
proc arrival_ps {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} { return {} }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk]} { return {} }
  return [dict map {corner seconds} [dict get $times core_clk] { expr {1e12 * $seconds} }]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

# Insertion of the partition's core clock from its timing view: {corner {min max}} in ps
proc view_insertion {corner} {
  set file $::env(BLOCK_DIR)/rlb_plane_[string tolower $corner].lib
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} { utl::error FLW 60 "$file has no pin core_clk" }
  set text [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
  set range {}
  foreach side {min max} {
    if {![regexp [string cat "timing_type : ${side}" {_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"}] $text -> value]} {
      utl::error FLW 61 "$file gives no $side clock tree path for core_clk"
    }
    lappend range $value
  }
  return $range
}

# Mean arrival at the partitions' registers per corner: pin arrival plus the view's mean insertion
proc partition_arrivals {} {
  global block
  set sums {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rlb_plane"} continue
    dict for {corner time} [arrival_ps [$inst getName]/core_clk] {
      lassign [view_insertion $corner] low high
      dict lappend sums $corner [expr {$time + ($low + $high) / 2.0}]
    }
  }
  return [dict map {corner times} $sums { expr {[tcl::mathop::+ {*}$times] / double([llength $times])} }]
}

# Balance the register tree's leaves around their mean arrival
# The SRAMs hang on the balanced tree, so that balancing moves no SRAM pin with a leaf's registers.
source flow/amur_rlb/clock_balance.tcl

# Core tree nets below a buffer, from the port down to the clock gates, with their driver's arrival and place
set taps {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[$iterm isOutputSignal]} {
      set arrival [arrival_ps [iterm_name $iterm]]
      if {[dict exists $arrival SS]} { lappend taps [list $net [dict get $arrival SS] {*}[iterm_xy $iterm]] }
    } else {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    }
  }
}
puts "clock: [llength $taps] core tree nets to hang the SRAMs on"

# Hang one SRAM pin through its own buffers on the tree net that comes nearest its target
# The first buffer stands a tenth of the way from the tap to the pin, so that the tap's net gains little wire. A tap
# that comes too early gets further buffers in series, up to bank_max_stages in all, spread evenly from there to
# nine tenths of the way, so that none drives a long wire alone.
set bank_count 0
proc hang_bank {iterm target bias} {
  global taps block dbu bank_buffer bank_reach bank_wire_delay bank_stage_delay bank_count bank_max_stages
  lassign [iterm_xy $iterm] x y
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tx ty
    set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
    if {$distance > $bank_reach} continue
    set base [expr {$arrival + $bank_wire_delay * $distance + $bias}]
    set stages [expr {max(1, min($bank_max_stages, round(($target - $base) / $bank_stage_delay)))}]
    set estimate [expr {$base + $stages * $bank_stage_delay}]
    set miss [expr {abs($estimate - $target)}]
    if {$best eq "" || $miss < [lindex $best 0] - 1.0 || ($miss < [lindex $best 0] + 1.0 && $stages < [lindex $best 6])} {
      set best [list $miss $net $tx $ty $estimate $distance $stages]
    }
  }
  if {$best eq ""} { utl::error FLW 62 "no core tree net within $bank_reach um of [iterm_name $iterm]" }
  lassign $best miss net tx ty estimate distance stages
  puts [format "clock: %s on %s, tap at %.1f ps and %.1f um, %d buffers, estimate %.1f ps" [iterm_name $iterm] \
    [$net getName] [expr {$estimate - $bias - $bank_wire_delay * $distance - $stages * $bank_stage_delay}] $distance \
    $stages $estimate]
  set cells {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name bankclk_[incr bank_count]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $bank_buffer] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set fraction [expr {$stages == 1 ? 0.1 : 0.1 + 0.8 * $stage / ($stages - 1)}]
    $inst setLocation [expr {int($tx + $fraction * ($x - $tx))}] [expr {int($ty + $fraction * ($y - $ty))}]
    $inst setPlacementStatus PLACED
    lappend cells $inst $output
    set net $output
  }
  $iterm connect $net
  return [list $cells $estimate]
}

# Take a hung SRAM pin off its buffers again
proc unhang_bank {iterm hung} {
  $iterm disconnect
  foreach {inst output} [lindex $hung 0] {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Hang the SRAMs at the bank offset ahead of the partition registers, correcting the estimate each round
set partitions [partition_arrivals]
set target [expr {[dict get $partitions SS] - $bank_offset}]
puts [format "clock: partition registers at %.1f ps at SS, SRAM target %.1f ps" [dict get $partitions SS] $target]
set hung {}
set biases {}
foreach item $bank_pins {
  set iterm [lindex $item 0]
  dict set biases [iterm_name $iterm] 0.0
}
for {set round 1} {$round <= $bank_rounds} {incr round} {
  foreach item $bank_pins {
    set iterm [lindex $item 0]
    set name [iterm_name $iterm]
    if {[dict exists $hung $name]} {
      if {[dict get $hung $name done]} continue
      unhang_bank $iterm [dict get $hung $name cells]
    }
    dict set hung $name cells [hang_bank $iterm $target [dict get $biases $name]]
    dict set hung $name done 0
  }
  detailed_placement
  update_arrivals
  set worst 0.0
  foreach item $bank_pins {
    set iterm [lindex $item 0]
    set name [iterm_name $iterm]
    set got [dict get [arrival_ps $name] SS]
    set estimate [lindex [dict get $hung $name cells] 1]
    set miss [expr {$got - $target}]
    puts [format "clock: %s at %.1f ps, estimate %.1f" $name $got $estimate]
    dict set biases $name [expr {[dict get $biases $name] + $got - $estimate}]
    dict set hung $name done [expr {abs($miss) <= $bank_tolerance}]
    set worst [expr {max($worst, abs($miss))}]
  }
  puts [format "clock: round %d, worst SRAM pin %.1f ps from its target" $round $worst]
  if {$worst <= $bank_tolerance} break
}

# Restitch the top's scan chains in clock-arrival order
source flow/scan_stitch.tcl
source flow/amur_rlb/scan_restitch.tcl

# Legalize and join the new cells to the supplies
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report the trees, the SRAM pins and the partition registers
update_arrivals
report_clock_trees $clock_limits 0
set partitions [partition_arrivals]
foreach corner [dict keys $partitions] {
  set times [lmap item $bank_pins { dict get [arrival_ps [iterm_name [lindex $item 0]]] $corner }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [dict get $partitions $corner]
  puts [format "clock: core_clk   %-3s %2d SRAM pins %6.1f to %6.1f ps, %5.1f to %5.1f ps ahead of the partition registers at %6.1f" \
    $corner [llength $times] $low $high [expr {$mean - $high}] [expr {$mean - $low}] $mean]
}
report_corner_slack
report_cell_shares

save_stage 6_1_cts
