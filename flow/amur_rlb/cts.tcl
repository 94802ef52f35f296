# amur_rlb clock trees

set stage cts
source flow/open_corners.tcl
source flow/checks.tcl
source flow/report_clocks.tcl
source flow/amur_rlb/report_sram.tcl
open_stage 5_place
source flow/amur_rlb/mouth.tcl
pad_mouth_cells $mouth_padding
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

# Split each wide clock gate into clones of at most $gate_clone_size registers, grouped by place
# A gate that drives 256 to 512 registers gets a tree of its own three stages deep, so its clock pin sits about
# 250 ps ahead of the registers' mean, and its enable must arrive that much earlier: run I missed the gating check
# by 258.1 ps on the release output gate, whose enable follows rel_tready within the port's budget. A clone beside
# its group of registers is clocked a stage or less ahead of them. Each clone takes the gate's clock, enable and test
# enable; the groups come from halving the registers' box along its longer side until each holds few enough.
proc split_group {sinks size} {
  if {[llength $sinks] <= $size} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size] [split_group [lrange $sorted $half end] $size]]
}
set clones 0
set split_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend sinks [list $iterm [expr {round($x)}] [expr {round($y)}]]
  }
  if {[llength $sinks] <= $gate_clone_size} continue
  set groups [split_group $sinks $gate_clone_size]
  incr split_gates
  set index 0
  foreach group $groups {
    set cx [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set net [odb::dbNet_create $block "[$gclk getName]_clone$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $clone setLocation $cx $cy
    $clone setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "clock: $split_gates clock gates split into $clones more clones of at most $gate_clone_size registers"

# Build the trees
# The partitions' core_clk pins are macro sinks, reached early by the insertion that their timing views give.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  -repair_clock_nets
report_cts -out_file $out/6_1_cts.rpt
set_dont_use $repair_dont_use
detailed_placement -max_displacement $max_displacement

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

# Buffers of the core tree that no clock gate stands ahead of
set free_buffers {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    dict set free_buffers [$inst getName] 1
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} { lappend pending $output }
  }
}

# Leaf buffers among them: those that drive registers, with their place and their registers' mean arrival
set leaves {}
foreach inst [$block getInsts] {
  if {![dict exists $free_buffers [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set times {}
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF|ASYNC)} [[[$iterm getInst] getMaster] getName]]} continue
    set arrival [arrival_ps [iterm_name $iterm]]
    if {[dict exists $arrival SS]} { lappend times [dict get $arrival SS] }
  }
  if {![llength $times]} continue
  lappend leaves [list $inst [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] {*}[iterm_xy [$inst findITerm Y]]]
}
puts "clock: [llength $leaves] register leaf buffers"

# Hang each SRAM pin on a twin of its nearest leaf buffer
# The twin stands beside the leaf, has the same master and input net, and drives only the SRAM pin, so the pin
# is clocked with that leaf's registers, later by its own wire and by bank_late_stages buffers in series.
set bank_count 0
foreach item $bank_pins {
  set iterm [lindex $item 0]
  lassign [iterm_xy $iterm] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf inst arrival lx ly
    set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$leaf] }
  }
  lassign $best distance leaf arrival lx ly
  if {$distance > $bank_reach} {
    utl::error FLW 62 "no register leaf within $bank_reach um of [iterm_name $iterm] (nearest [format %.1f $distance] um)"
  }
  set net [[$leaf findITerm A] getNet]
  set master [$leaf getMaster]
  for {set stage 0} {$stage <= $bank_late_stages} {incr stage} {
    set name bankclk_[incr bank_count]
    set inst [odb::dbInst_create $block [expr {$stage ? [[ord::get_db] findMaster $bank_buffer] : $master}] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set fraction [expr {$bank_late_stages ? double($stage) / ($bank_late_stages + 1) : 0.0}]
    $inst setLocation [expr {int($lx + $fraction * ($x - $lx))}] [expr {int($ly + $fraction * ($y - $ly))}]
    $inst setPlacementStatus PLACED
    set net $output
  }
  $iterm connect $net
  puts [format "clock: %s on a twin of %s, %.1f um away, its registers at %.1f ps" [iterm_name $iterm] [$leaf getName] \
    $distance $arrival]
}
detailed_placement -max_displacement $max_displacement
update_arrivals

# Hang an SRAM pin that comes after every register one level up the tree
# A twin's wire to its SRAM pin, up to 84 um, set the pin up to 50 ps after the registers' mean, 605.0 ps at SS
# against the cap of 600 (run L2). The twin then takes its input from the net ahead of the leaf's own driver.
lassign [leaf_spread [leaf_arrivals]] first last mean
set lifted 0
foreach item $bank_pins {
  set iterm [lindex $item 0]
  if {[dict get [arrival_ps [iterm_name $iterm]] SS] <= $last} continue
  set twin [[[$iterm getNet] getFirstOutput] getInst]
  set input [$twin findITerm A]
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set upper [[[$driver getInst] findITerm A] getNet]
  $input disconnect
  $input connect $upper
  incr lifted
}
if {$lifted} {
  update_arrivals
  puts "clock: $lifted SRAM pins hung one level up the tree"
}

# Bring the registers up to the SRAM pins
# The twins' wires to the SRAM pins set the pins 18.6 to 78.0 ps after the registers' mean at SS (run K), so the
# level's span with them was over 80 ps. Early register leaves are delayed into the window below the latest SRAM pin.
set bank_times [lmap item $bank_pins { dict get [arrival_ps [iterm_name [lindex $item 0]]] SS }]
lassign [leaf_spread [leaf_arrivals]] first last mean
set bank_last [tcl::mathfunc::max {*}$bank_times]
if {$bank_last > $last} {
  set ::balance_last $bank_last
  lassign [balance_round [expr {$bank_last - $bank_window}] 1e9] raised lowered gates
  detailed_placement -max_displacement $max_displacement
  update_arrivals
  lassign [leaf_spread [leaf_arrivals]] first last mean
  puts [format "clock: %d leaves delayed (%d at their clock gate) toward the SRAM pins at %.1f to %.1f ps, registers now %.1f to %.1f ps" \
    $lowered $gates [tcl::mathfunc::min {*}$bank_times] $bank_last $first $last]
}

# Bring each partition's registers to the top registers' mean
# A partition's registers lie at its pin's arrival plus its view's insertion. Stages of known delay go in front of
# the pin of each partition that comes early; a late one is left as it is.
lassign [leaf_spread [leaf_arrivals]] first last mean
set part_delayed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rlb_plane"} continue
  set pin [$inst findITerm core_clk]
  lassign [view_insertion SS] low high
  set arrival [expr {[dict get [arrival_ps [$inst getName]/core_clk] SS] + ($low + $high) / 2.0}]
  set stages [expr {int(round(($mean - $arrival) / $balance_stage_delay))}]
  if {$stages <= 0} continue
  set net [$pin getNet]
  $pin disconnect
  $pin connect [delay_chain $net $stages [iterm_xy $pin]]
  incr part_delayed $stages
  puts [format "clock: %s registers at %.1f ps, %d stages in front of its clock pin" [$inst getName] $arrival $stages]
}
if {$part_delayed} {
  detailed_placement -max_displacement $max_displacement
  update_arrivals
}

# Restitch the top's scan chains in clock-arrival order
source flow/scan_stitch.tcl
source flow/amur_rlb/scan_restitch.tcl

# Legalize and join the new cells to the supplies
detailed_placement -max_displacement $max_displacement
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
  set registers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} continue
    set arrival [arrival_ps [$inst getName]/CLK]
    if {[dict exists $arrival $corner]} { lappend registers [dict get $arrival $corner] }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  puts [format "clock: core_clk   %-3s %2d SRAM pins %6.1f to %6.1f ps, %+.1f to %+.1f ps from the top registers' mean %6.1f, partition registers at %6.1f" \
    $corner [llength $times] $low $high [expr {$low - $mean}] [expr {$high - $mean}] $mean [dict get $partitions $corner]]
}
report_corner_slack
report_sram_slack
report_cell_shares

save_stage 6_1_cts
