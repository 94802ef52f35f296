# amur_rlb design repair, legalization and setup repair

source flow/open.tcl
source flow/checks.tcl
open_stage 5_1_gplace
source $platform/setRC.tcl
read_sdc_strict $::env(SDC_FILE)

# Keep cells without scan twins or with poor pin access out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DFFL* SDFL* DHL* DLL* ASYNC* *SRAM*}
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Clone each wide gate in the ready ports' cones beside its groups of loads
# spill_tready reaches the D select of every spill output register through one gate, and repair turned that gate's
# 300 loads into a chain of 14 buffers (run L3 placed: -187.0 ps). With that gate cloned, the gate behind it that
# selects the control fields stood 100 um away (-148.4 ps), and so did the AND of each data bit (-101.5 ps). Down to
# $ready_depth gates from the port, a wide gate gets a clone beside each group of $ready_group loads and a narrower
# one moves beside its loads, so that each leaves one short net. rel_tready, whose registers span 280 um, is treated
# alike (-15.8 ps placed).
proc load_leaves {net buffers_name} {
  upvar $buffers_name buffers
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend leaves {*}[load_leaves $output buffers] }
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

proc split_loads {loads size} {
  if {[llength $loads] <= $size} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] [split_loads [lrange $sorted $half end] $size]]
}

set block [ord::get_db_block]
set port_buffers {}
set visited {}
set ready_moved 0
set levels {}
foreach port $ready_ports {
  set pending [lmap iterm [load_leaves [[$block findBTerm $port] getNet] port_buffers] { $iterm getInst }]
  for {set depth 0} {$depth < $ready_depth && [llength $pending]} {incr depth} {
    set next {}
    foreach gate $pending {
      if {[dict exists $visited [$gate getName]] || [regexp {^(DFF|SDF|ICG)} [[$gate getMaster] getName]]} continue
      dict set visited [$gate getName] $port
      dict lappend levels $depth $gate
      foreach pin [$gate getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        set ignored {}
        foreach leaf [load_leaves [$pin getNet] ignored] { lappend next [$leaf getInst] }
      }
    }
    set pending $next
  }
}

# Work from the registers back toward the ports, so that each gate's loads stand in their final places
foreach depth [lsort -integer -decreasing [dict keys $levels]] {
  foreach gate [dict get $levels $depth] {
    set output ""
    foreach pin [$gate getITerms] {
      if {[$pin isOutputSignal]} { set output [$pin getNet] }
    }
    if {$output eq "" || $output eq "NULL"} continue
    set buffers {}
    set leaves [load_leaves $output buffers]
    if {![llength $leaves]} continue
    if {[llength $leaves] <= $ready_group} {
      set xs [lmap leaf $leaves { lindex [[$leaf getInst] getLocation] 0 }]
      set ys [lmap leaf $leaves { lindex [[$leaf getInst] getLocation] 1 }]
      $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      incr ready_moved
      continue
    }
    set loads [lmap leaf $leaves {
      lassign [[$leaf getInst] getLocation] x y
      list $leaf $x $y
    }]
    set index 0
    foreach group [split_loads $loads $ready_group] {
      set cx [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
      if {$index == 0} {
        set clone $gate
        set net $output
      } else {
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_ready$index"]
        set net [odb::dbNet_create $block "[$output getName]_ready$index"]
        foreach pin [$gate getITerms] {
          if {[$pin isOutputSignal]} {
            [$clone findITerm [[$pin getMTerm] getName]] connect $net
          } elseif {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
            [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
          }
        }
      }
      foreach load $group {
        set leaf [lindex $load 0]
        $leaf disconnect
        $leaf connect $net
      }
      $clone setLocation $cx $cy
      $clone setPlacementStatus PLACED
      incr index
    }
    foreach buffer $buffers {
      set dead [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$dead ne "NULL"} { odb::dbNet_destroy $dead }
    }
    puts "place: [$gate getName] in [dict get $visited [$gate getName]]'s cone split into $index clones of at most $ready_group loads"
  }
}
puts "place: $ready_moved narrower gates in the ready ports' cones moved beside their loads"
global_connect

# Give every SRAM write data pin a buffer of its own below its pin channel, and hold the net to the pin
# Timing-driven global placement takes out the buffers that split each pair's write data nets, and in run L2 the
# nets joining both banks' write pins at one height overflowed across the SRAMs (write data 91 of 124 placed). With
# a buffer only at the bank nearer the middle, each pair's net still ran from that buffer, in the band's top rows,
# 45 um to the farther bank's pin, and the global route turned these nets onto M6 over the nearer SRAM (run M3
# placed: most of the 2,889 units of overflow at 240 to 260 um, over bank 4, on the nets of bank 5's write data). The
# same held for pins that the placer's own buffers had already split off, driven from under the other bank. With a
# buffer at every pin, each net from the select ends at two buffers in the band, which the router may join at any
# height, and every write data wire climbs its own channel. The net from each buffer to its pin is held, so the
# buffers stay through every later repair.
# The buffers and the lane gates of a bank take the band's top rows over the bank's pitch (channel and SRAM) centred
# on its channel, the buffers first, each cell with $mouth_padding free sites on either side. Set at one point beside
# the channel and legalized, the buffers had stood in a wedge of about 6 by 2.5 um at full density under the channel's
# mouth, beside the lane gates at half density in a 24 um window, and run D2's detailed route left 17,064 of its
# 23,737 violations in those rows (runs/top_band_height.rst). Global placement still holds the lane gates in the
# window, so that it draws the logic behind them as before.
set split_master [[ord::get_db] findMaster $split_buffer]
set band_rows {}
set ram_low [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match fakeram* [[$inst getMaster] getName]]} {
    set ram_low [expr {min($ram_low, [[$inst getBBox] yMin])}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ram_low} { lappend band_rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth]] }
}
set band_rows [lsort -integer -decreasing -index 0 $band_rows]
set dbu [$block getDbUnitsPerMicron]
set split 0
set spread 0
foreach ram [$block getInsts] {
  if {[[$ram getMaster] getName] ne "fakeram7_256x256"} continue
  set centre [expr {[[$ram getBBox] xMin] - round($lane_channel / 2.0 * $dbu)}]
  set pitch [expr {[[$ram getBBox] xMax] - [[$ram getBBox] xMin] + round($lane_channel * $dbu)}]
  set low [expr {$centre - $pitch / 2}]
  set high [expr {$centre + $pitch / 2}]
  set writes {}
  set reads {}
  foreach iterm [$ram getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[string match wd_in* [[$iterm getMTerm] getName]]} { lappend writes $iterm }
    if {[string match rd_out* [[$iterm getMTerm] getName]]} { lappend reads $iterm }
  }
  set by_name {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}}
  set cells {}
  foreach iterm [lsort -dictionary -command $by_name $writes] {
    set net [$iterm getNet]
    set name wd_hold_[incr split]
    set buffer [odb::dbInst_create $block $split_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm Y] connect $output
    $output setDoNotTouch 1
    lappend cells $buffer
  }
  foreach iterm [lsort -dictionary -command $by_name $reads] {
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$load ne $iterm && ![[$inst getMaster] isBlock] && ![$inst isFixed]} { lappend cells $inst }
    }
  }
  foreach row $band_rows {
    lassign $row y row_low_x row_high_x site
    set x [expr {$row_low_x + max(0, ($low - $row_low_x + $site - 1) / $site) * $site}]
    while {[llength $cells]} {
      set inst [lindex $cells 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width + $mouth_padding * $site > min($high, $row_high_x)} break
      $inst setLocation [expr {$x + $mouth_padding * $site}] $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + $width + 2 * $mouth_padding * $site}]
      set cells [lrange $cells 1 end]
      incr spread
    }
    if {![llength $cells]} break
  }
  if {[llength $cells]} { utl::error FLW 44 "[llength $cells] mouth cells of [$ram getName] found no row" }
}
global_connect
source flow/amur_rlb/mouth.tcl
pad_mouth_cells $mouth_padding
puts "place: $split write data pins given a held buffer, $spread cells spread over the banks' mouths"

# Repair wires, slews, loads and fanout
# The fanout limit makes the repair build buffer trees, because slew repair alone strings the buffers of a wide
# select into one chain of up to 45 stages.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin 10 -cap_margin 10

# Legalize
# The lane gates follow the SRAMs' read pins, which stand up to 84 um north of the band, and global placement leaves
# some of them over the bank row, where no row is.
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# Report before setup repair
estimate_parasitics -placement
set report_stage 5_2_repair
source flow/report_timing.tcl

# Repair setup
repair_timing -setup -setup_margin 0 -skip_pin_swap -max_passes 4 -max_utilization $repair_max_utilization -repair_tns $repair_tns
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# Join the new buffers to the supplies
global_connect

check_supplies
check_endpoints
save_stage 5_place

# Report
estimate_parasitics -placement
set report_stage 5_place
source flow/report_timing.tcl
