# Floorplan and scan check

# Usage: LEVEL=rlb_plane ODB=build/rlb_plane/5_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

set ::env(BUILD_DIR) [file dirname $::env(ODB)]
source flow/kit.tcl
read_settings $::env(LEVEL)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach name $macro_libs { read_lef $platform/lef/$name.lef }
foreach name $black_boxes { read_lef build/$name/$name.lef }
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
proc um {value} { return [expr {double($value) / $::dbu}] }
proc judge {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}
proc plain {name} { return [string map {\\ ""} $name] }

# Utilization and shape
# Fillers are left out, and a database that holds them is judged as routed, within a point of the target.
set cell_area 0.0
set macro_area 0.0
set routed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_SPACER"} {
    set routed 1
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
if {$::env(LEVEL) eq "rlb_plane"} {
  set shape [expr {double([$core dx]) / [$core dy]}]
  judge [expr {abs($shape - $aspect) < 0.02 * $aspect}] [format "core shape %.3f (target %.2f)" $shape $aspect]
  if {$routed} {
    judge [expr {abs($utilization - 100 * $final_utilization) <= 1.0}] [format "routed utilization %.1f%% (target %.0f%%, within 1 point)" $utilization [expr {100 * $final_utilization}]]
  } else {
    judge [expr {$utilization <= 100 * $final_utilization}] [format "utilization %.1f%% (at most %.0f%%)" $utilization [expr {100 * $final_utilization}]]
  }
} else {
  puts [format "INFO standard cells fill %.1f%% of the core outside the hard objects" $utilization]
}

# Routing layers
set top_layer [[ord::get_db_tech] findLayer $max_layer]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} { lappend high [$bterm getName] }
    }
  }
}
judge [expr {![llength $high]}] "no pin above $max_layer ([llength $high] found)"
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} { lappend high [$net getName] }
    }
  }
}
judge [expr {![llength $high]}] "no supply strap above $max_layer"

# Pin sides
proc side_of {name} {
  set bterm [$::block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$::die yMin]} { return south }
  if {[$box yMax] >= [$::die yMax]} { return north }
  if {[$box xMin] <= [$::die xMin]} { return west }
  return east
}
proc pin_x {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
proc in_order {names} {
  set last -1e9
  foreach name $names {
    if {[pin_x $name] <= $last} { return 0 }
    set last [pin_x $name]
  }
  return 1
}
set misplaced {}
if {$::env(LEVEL) eq "rlb_plane"} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want [expr {[regexp {^(rx_|plane_|scan_in\[0\]|scan_out\[0\])} $name] ? "south" : "north"}]
    if {[side_of $name] ne $want} { lappend misplaced $name }
  }
  judge [expr {![llength $misplaced]}] "plane pins south, core-side pins north ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ", [lindex $misplaced 0]" : ""}])"
  judge [in_order [lmap bit [lsort -integer [lmap port [get_ports rx_tdata*] {regsub {.*\[(\d+)\]} [get_full_name $port] {\1}}]] {string cat rx_tdata\[ $bit \]}]] "rx_tdata in bit order"
} else {
  # Span the release pins may take: over banks 3, 4 and 5
  set release_west [um [[[$block findInst u_bank_3.u_ram] getBBox] xMin]]
  set release_east [um [[[$block findInst u_bank_5.u_ram] getBBox] xMax]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^plane\d_} $name]} {
      set want south
    } elseif {[regexp {^(rel_|spill_|core_)} $name]} {
      set want north
    } else {
      continue
    }
    if {[side_of $name] ne $want} { lappend misplaced $name }
    if {[regexp {^(rel_|core_clk)} $name] && ([pin_x $name] < $release_west || [pin_x $name] > $release_east)} { lappend misplaced $name }
    if {[regexp {^spill_} $name] && [pin_x $name] < [um [$die xMax]] - 100} { lappend misplaced $name }
  }
  judge [expr {![llength $misplaced]}] "plane ports south, release and core clock north over banks 3 to 5, spill at the north-east ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ", [lindex $misplaced 0]" : ""}])"
  foreach plane {0 1 2 3} {
    judge [in_order [lmap bit [lsort -integer [lmap port [get_ports plane${plane}_tdata*] {regsub {.*\[(\d+)\]} [get_full_name $port] {\1}}]] {string cat plane${plane}_tdata\[ $bit \]}]] "plane${plane}_tdata in bit order"
  }
}

# Hard objects, orientation and channels
# A channel is a routing gap between two hard objects of one row, or between a hard object and the die's edge, and
# holds no standard cell. Every channel is at most 12 um wide. A wider gap must be a placement region, with rows for
# the top's cells. The logic band between the partition row and the bank row is such a region, not a channel.
if {$::env(LEVEL) eq "amur_rlb"} {
  set hard {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend hard $inst }
  }
  set ram_low 1e12
  foreach inst $hard {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "rlb_plane"} {
      judge [expr {[$inst getOrient] eq "R0" && [$box yMin] == [$core yMin]}] "$name in R0 on the south edge of the core"
      continue
    }
    set ram_low [expr {min($ram_low, [$box yMin])}]
    judge [expr {[$inst getOrient] eq "MX"}] "$name in MX ([$inst getOrient])"
  }

  # Gaps along each row, from the die's west edge to its east edge
  proc row_gaps {insts} {
    set spans [lsort -integer -index 0 [lmap inst $insts { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst }]]
    set gaps {}
    set x [$::die xMin]
    set west ""
    foreach span $spans {
      lassign $span low high inst
      if {$low > $x} { lappend gaps [list $x $low $west $inst] }
      set x [expr {max($x, $high)}]
      set west $inst
    }
    if {[$::die xMax] > $x} { lappend gaps [list $x [$::die xMax] $west ""] }
    return $gaps
  }
  proc cells_in {x_low y_low x_high y_high} {
    set found 0
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} { incr found }
    }
    return $found
  }
  proc rows_in {x_low y_low x_high y_high} {
    set width 0
    foreach row [$::block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $y_low || [$box yMax] > $y_high} continue
      set width [expr {$width + max(0, min([$box xMax], $x_high) - max([$box xMin], $x_low))}]
    }
    return $width
  }
  set planes {}
  set rams {}
  foreach inst $hard {
    if {[[$inst getMaster] getName] eq "rlb_plane"} { lappend planes $inst } else { lappend rams $inst }
  }
  set row_top [tcl::mathfunc::max {*}[lmap inst $rams { [$inst getBBox] yMax }]]
  judge [expr {[um [expr {[$core yMax] - $row_top}]] < 0.1}] [format "bank row against the core's north edge (%.3f um below it)" [um [expr {[$core yMax] - $row_top}]]]
  set wide {}
  set channels 0
  set region 0.0
  foreach row [list $planes $rams] {
    set y_low [tcl::mathfunc::min {*}[lmap inst $row { [$inst getBBox] yMin }]]
    set y_high [tcl::mathfunc::max {*}[lmap inst $row { [$inst getBBox] yMax }]]
    foreach gap [row_gaps $row] {
      lassign $gap x_low x_high west east
      set width [um [expr {$x_high - $x_low}]]
      set where "[expr {$west eq "" ? "die edge" : [plain [$west getName]]}] to [expr {$east eq "" ? "die edge" : [plain [$east getName]]}]"
      if {$width <= $channel + 0.01} {
        incr channels
        set inside [cells_in $x_low $y_low $x_high $y_high]
        if {$inside} { lappend wide "$where: $inside cells in a [format %.2f $width] um channel" }
        # The pin edge of each SRAM, its west edge in MX, faces a channel of about 12 um
        if {$east ne "" && [[$east getMaster] getName] ne "rlb_plane" && $width < $channel - 0.1} {
          lappend wide "$where: pin channel [format %.2f $width] um"
        }
      } elseif {[rows_in $x_low $y_low $x_high $y_high] < 0.5 * ($x_high - $x_low) * (($y_high - $y_low) / (0.27 * $dbu))} {
        lappend wide "$where: [format %.2f $width] um, wider than a channel and no placement region"
      } else {
        set region [expr {$region + $width}]
        puts [format "INFO placement region of %.2f um in the row, %s" $width $where]
      }
      if {$east ne "" && [[$east getMaster] getName] ne "rlb_plane" && $width > $channel + 0.01} {
        lappend wide "$where: the pin edge faces a [format %.2f $width] um gap"
      }
    }
  }
  foreach fault $wide { puts "INFO channel fault: $fault" }
  judge [expr {![llength $wide]}] "$channels channels, each at most $channel um and free of cells, SRAM pin edges on a channel ([llength $wide] faults[expr {[llength $wide] ? ": [lindex $wide 0]" : ""}])"
  set band [um [expr {$ram_low - [tcl::mathfunc::max {*}[lmap inst $planes { [$inst getBBox] yMax }]]}]]
  puts [format "INFO logic band %.2f um between the partition row and the bank row" $band]
}

# Scan chains
source flow/scan_stitch.tcl
set reset_sync {}
set sync {}
set file [open [file dirname $::env(ODB)]/synth.sync.txt]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "rlb_reset_sync"} { dict set reset_sync [lindex $line 1] 1 }
  if {[lindex $line 0] eq "rlb_sync2"} { dict set sync [lindex $line 1] 1 }
}
close $file
set plain_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { dict set scan_flops [$inst getName] $inst }
  if {[regexp {^(DFF|ASYNC)} $master] && ![dict exists $reset_sync [plain [$inst getName]]]} { lappend plain_flops [plain [$inst getName]] }
}
judge [expr {![llength $plain_flops]}] "every flop but the reset synchronisers' is a scan flop ([llength $plain_flops] not[expr {[llength $plain_flops] ? ", [lindex $plain_flops 0]" : ""}])"

# Follow a chain from its scan input through SI pins and buffers
proc next_scan {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} { lappend found [list flop $inst] }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[next_scan [$output getNet]] }
      }
    }
  }
  return $found
}
# Whether a net reaches a port through any number of buffers and inverters
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} { return 1 }
    }
  }
  return 0
}
set on_chain {}
foreach chain $chains {
  lassign $chain scan_in scan_out root
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set roots {}
  set last ""
  set broken ""
  while {1} {
    set next [next_scan $net]
    if {[llength $next] != 1} {
      if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $scan_out} break
      set found [reaches_port $net $scan_out]
      if {$found} break
      set broken "[llength $next] scan loads after [expr {$last eq "" ? $scan_in : [plain [$last getName]]}]"
      break
    }
    set last [lindex $next 0 1]
    if {[dict exists $on_chain [$last getName]]} {
      set broken "[plain [$last getName]] is on two chains"
      break
    }
    dict set on_chain [$last getName] 1
    dict set roots [clock_root [$last findITerm CLK]] 1
    incr length
    set net [[$last findITerm QN] getNet]
  }
  judge [expr {$broken eq ""}] "chain $scan_in to $scan_out is whole, $length flops[expr {$broken ne "" ? " ($broken)" : ""}]"
  judge [expr {[dict keys $roots] eq [list $root]}] "chain $scan_in stays on $root ([dict keys $roots])"
  if {$last ne ""} {
    set name [plain [$last getName]]
    set first_stage [expr {[dict exists $sync $name] && ![dict exists $sync [source_flop [$last findITerm D]]]}]
    judge [expr {!$first_stage}] "chain $scan_in does not end on a synchroniser's first stage ($name)"
  }
}
set loose [expr {[dict size $scan_flops] - [dict size $on_chain]}]
if {$::env(LEVEL) eq "rlb_plane"} {
  judge [expr {$loose == 0}] "every scan flop is on a chain ($loose loose)"
} else {
  judge [expr {$loose == 0}] "every top scan flop is on a top chain ($loose loose)"
}

puts "check_floorplan: $failures failed"
if {$failures} { exit 1 }
