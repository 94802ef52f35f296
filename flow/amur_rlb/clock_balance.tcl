# amur_rlb core tree balancing

# Earliest and latest arrival at SS of each leaf net's register clock pins, in ps
proc leaf_arrivals {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set leaves {}
  dict for {pin corners} $pins {
    dict lappend leaves [[sta::sta_to_db_net [$pin net]] getName] [expr {1e12 * [dict get $corners SS]}]
  }
  return [dict map {net times} $leaves { list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] }]
}

# The buffer that drives a net, or nothing
proc driving_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
  return $inst
}

# The clock gate above a net, through buffers, or nothing
proc gating_cell {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    if {![string match BUF* $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The buffer or clock gate that drives a tree cell's clock input, or nothing
proc clock_parent {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set parent [$driver getInst]
  if {![regexp {^(BUF|ICG)} [[$parent getMaster] getName]]} { return "" }
  return $parent
}

# A chain of balance buffers after a net at a place, returning the net that its last buffer drives
proc delay_chain {net stages location} {
  global block balance_buffer balance_count
  set master [[ord::get_db] findMaster $balance_buffer]
  lassign $location x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr balance_count
    set inst [odb::dbInst_create $block $master clkbalance_$balance_count]
    set output [odb::dbNet_create $block clkbalance_net_$balance_count]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net $output
  }
  return $net
}

# Move the branches outside the skew window toward it
# A late branch's buffer moves up one level of the tree, to the net that drives its own driver. An early leaf gets
# buffers in series after its driver, one for each stage delay that it lies below the window, and a clock gate
# whose leaves are all early gets the stages that they share on its clock input.
set balance_count 0
proc balance_round {low high} {
  global block balance_buffer balance_stage_delay balance_count balance_max_loads
  set late {}
  set early {}
  set leaves [leaf_arrivals]
  dict for {name range} $leaves {
    lassign $range first last
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf_buffer [driving_buffer $net]
    if {$last > $high && $leaf_buffer ne ""} { lappend late $leaf_buffer }
    set stages [expr {min(int(ceil(($low - $first) / $balance_stage_delay)), int(floor(($::balance_last - $last) / $balance_stage_delay)))}]
    if {$first < $low && $stages > 0} { lappend early [list $name [$driver getInst] $stages] }
  }

  # Delay a clock gate whose leaves are all early by the stages that the least early of them needs
  # The stages go on the gate's clock input, so the gate's enable check gains the same time as its registers.
  set gate_leaves {}
  dict for {name range} $leaves {
    set gate [gating_cell [$block findNet $name]]
    if {$gate ne ""} { dict lappend gate_leaves [$gate getName] $name }
  }
  set early_stages {}
  foreach item $early {
    lassign $item name leaf_buffer stages
    dict set early_stages $name $stages
  }
  set gates_delayed 0
  dict for {gate_name names} $gate_leaves {
    set stages [tcl::mathfunc::min {*}[lmap name $names {
      expr {[dict exists $early_stages $name] ? [dict get $early_stages $name] : 0}
    }]]
    if {$stages == 0} continue
    set gate [$block findInst $gate_name]
    set input [$gate findITerm CLK]
    set net [$input getNet]
    $input disconnect
    set net [delay_chain $net $stages [$gate getLocation]]
    $input connect $net
    incr gates_delayed
    foreach name $names { dict set early_stages $name [expr {[dict get $early_stages $name] - $stages}] }
  }

  # Delay the early leaves: each stage is a buffer beside the leaf's driver that takes over its register loads
  foreach item $early {
    lassign $item name leaf_buffer stages
    set stages [dict get $early_stages $name]
    if {$stages <= 0} continue
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      # A net of the tree's upper levels can drive registers and buffers of the levels below: only the registers
      # move behind the chain, since their arrivals are the ones measured. With every load moved, run F1's chain
      # of three stages on such a net delayed a whole branch, whose far leaves were already the latest, to 720 ps.
      if {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
      lappend loads $iterm
    }
    if {![llength $loads]} continue
    foreach iterm $loads { $iterm disconnect }
    set output [delay_chain $net $stages [$leaf_buffer getLocation]]
    foreach iterm $loads { $iterm connect $output }
  }

  # Raise the late branches
  # A late leaf's buffer climbs while every leaf below the next buffer up is late too, so that a late branch moves
  # up whole, and moves up one level unless the net it lands on already has balance_max_loads loads.
  set below {}
  dict for {name range} $leaves {
    set inst [[[$block findNet $name] getFirstOutput] getInst]
    while {[set inst [clock_parent $inst]] ne ""} { dict lappend below [$inst getName] $name }
  }
  set late_names {}
  dict for {name range} $leaves {
    if {[lindex $range 1] > $high} { dict set late_names $name 1 }
  }
  set branches {}
  foreach leaf_buffer $late {
    set branch $leaf_buffer
    while {1} {
      set parent [clock_parent $branch]
      if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]] || [clock_parent $parent] eq ""} break
      set all_late 1
      foreach name [dict get $below [$parent getName]] {
        if {![dict exists $late_names $name]} { set all_late 0 }
      }
      if {!$all_late} break
      set branch $parent
    }
    dict set branches [$branch getName] $branch
  }
  set raised 0
  if {$::balance_no_raise} { set branches {} }
  foreach branch [dict values $branches] {
    set parent [clock_parent $branch]
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
    set grandparent_net [[$parent findITerm A] getNet]
    if {[llength [$grandparent_net getITerms]] > $balance_max_loads} continue
    set input [$branch findITerm A]
    lappend ::balance_raises [list $input [$input getNet]]
    $input disconnect
    $input connect $grandparent_net
    incr raised
  }
  return [list $raised [llength $early] $gates_delayed]
}

# Balance in rounds
# A late branch is raised when its latest register lies beyond half the window above the mean. An early leaf is
# delayed up to the window below the first round's latest register, since only delay can be added with a known
# step, and never past that register. Following the latest register from round to round, the stages' overshoot
# pushed every leaf later in each round (run L2 with the tree's padding taken out). The stock tree with leaves balanced on their mean arrival left 90.7 ps between the earliest and the
# latest register at SS (run K), where the leaves' means spread by 73.3 ps.
# A round whose raised branches widen the spread is taken back, since a raised branch can load its new net so much
# that the leaves below it end later than before.
proc leaf_spread {leaves} {
  set firsts [lmap range [dict values $leaves] { lindex $range 0 }]
  set lasts [lmap range [dict values $leaves] { lindex $range 1 }]
  set means [lmap range [dict values $leaves] { expr {([lindex $range 0] + [lindex $range 1]) / 2.0} }]
  return [list [tcl::mathfunc::min {*}$firsts] [tcl::mathfunc::max {*}$lasts] \
    [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]]
}
set spread 1e9
set ::balance_raises {}
set ::balance_no_raise 0
for {set round 1} {$round <= $balance_rounds + 1} {incr round} {
  update_arrivals
  lassign [leaf_spread [leaf_arrivals]] first last mean
  set now [expr {$last - $first}]
  if {$now > $spread && [llength $::balance_raises]} {
    foreach raise $::balance_raises {
      lassign $raise input net
      $input disconnect
      $input connect $net
    }
    puts [format "clock: balance round %d widened the spread to %.1f ps, its %d raised branches taken back, no more raised" \
      [expr {$round - 1}] $now [llength $::balance_raises]]
    set ::balance_no_raise 1
    update_arrivals
    lassign [leaf_spread [leaf_arrivals]] first last mean
    set now [expr {$last - $first}]
  }
  set spread $now
  if {$round > $balance_rounds} break
  set high [expr {$mean + $balance_window / 2.0}]
  if {$round == 1} { set anchor $last }
  set low [expr {$anchor - $balance_window}]
  set ::balance_last $anchor
  set ::balance_raises {}
  lassign [balance_round $low $high] raised lowered gates
  puts [format "clock: balance round %d, registers %.1f to %.1f ps, mean %.1f, %d raised, %d delayed (%d at their clock gate)" \
    $round $first $last $mean $raised $lowered $gates]
  detailed_placement -max_displacement $max_displacement
  if {$raised + $lowered == 0} break
}
update_arrivals
