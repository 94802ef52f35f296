# amur_rlb core tree balancing

# Mean arrival at SS of each leaf net's register clock pins, in ps
proc leaf_arrivals {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set leaves {}
  dict for {pin corners} $pins {
    dict lappend leaves [[sta::sta_to_db_net [$pin net]] getName] [expr {1e12 * [dict get $corners SS]}]
  }
  return [dict map {net times} $leaves { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
}

# The buffer that drives a net, or nothing
proc driving_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
  return $inst
}

# Move the branches outside the skew window toward it
# A late leaf's buffer moves up one level of the tree, to the net that drives its own driver. An early leaf gets
# buffers in series after its driver, one for each stage delay that it lies below the window.
set balance_count 0
proc balance_round {low high} {
  global block balance_buffer balance_stage_delay balance_count
  set late {}
  set early {}
  dict for {name arrival} [leaf_arrivals] {
    set leaf_buffer [driving_buffer [$block findNet $name]]
    if {$leaf_buffer eq ""} continue
    if {$arrival > $high} { lappend late $leaf_buffer }
    if {$arrival < $low} { lappend early [list $name $leaf_buffer [expr {int(ceil(($low - $arrival) / $balance_stage_delay))}]] }
  }

  # Delay the early leaves: each stage is a buffer beside the leaf's driver that takes over all its loads
  set master [[ord::get_db] findMaster $balance_buffer]
  foreach item $early {
    lassign $item name leaf_buffer stages
    lassign [$leaf_buffer getLocation] x y
    set net [$block findNet $name]
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr balance_count
      set inst [odb::dbInst_create $block $master clkbalance_$balance_count]
      set output [odb::dbNet_create $block clkbalance_net_$balance_count]
      $output setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $output
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net $output
    }
  }

  # Raise the late leaves
  set raised 0
  foreach leaf_buffer $late {
    set parent [driving_buffer [[$leaf_buffer findITerm A] getNet]]
    if {$parent eq ""} continue
    set input [$leaf_buffer findITerm A]
    set grandparent_net [[$parent findITerm A] getNet]
    $input disconnect
    $input connect $grandparent_net
    incr raised
  }
  return [list $raised [llength $early]]
}

# Balance in rounds around the registers' mean arrival
for {set round 1} {$round <= $balance_rounds} {incr round} {
  update_arrivals
  set arrivals [dict values [leaf_arrivals]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [expr {$mean - $balance_window / 2.0}]
  set high [expr {$mean + $balance_window / 2.0}]
  lassign [balance_round $low $high] raised lowered
  puts [format "clock: balance round %d, leaves %.1f to %.1f ps around %.1f, %d raised, %d delayed" $round \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $raised $lowered]
  detailed_placement
  if {$raised + $lowered == 0} break
}
update_arrivals
