# Scan stitching by placement

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flop that drives a pin, through buffers and inverters
proc source_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [string map {\\ ""} [$inst getName]]
    }
  }
  return ""
}

# Order flops in bands across the core, starting from the band nearest the scan input
proc band_order {insts start_y band} {
  set rows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {int(abs($y - $start_y) / $band)}] [list $x $inst]
  }
  set ordered {}
  set forward 1
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$forward} { set row [lreverse $row] }
    foreach pair $row { lappend ordered [lindex $pair 1] }
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Hand a port's net over to a new driver
proc drive_port {block port_name iterm} {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    $driver disconnect
    if {[regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      set used 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $inst }
    }
  }
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    $iterm connect $net
  } else {
    # Keep the flop's own loads and add the port to them.
    $bterm disconnect
    if {[$net getITermCount] == 0} { odb::dbNet_destroy $net }
    $bterm connect $old
  }
}

# Stitch the chains named in the settings
proc stitch_chains {chains sync_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set first_stage {}
  set sync {}
  set file [open $sync_file]
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "rlb_sync2"} { dict set sync [lindex $line 1] 1 }
  }
  close $file

  # Sort the scan flops by clock root
  set by_root {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} { utl::error FLW 11 "[$inst getName] has no clock port behind its clock pin" }
    dict lappend by_root $root $inst
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $sync $name] && ![dict exists $sync [source_flop [$inst findITerm D]]]} {
      dict set first_stage $name 1
    }
  }

  foreach chain $chains {
    lassign $chain scan_in scan_out root part parts
    set members [dict get $by_root $root]

    # Take one slice of the root's flops, split by x
    if {$parts > 1} {
      set members [lsort -integer -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
      set size [expr {([llength $members] + $parts - 1) / $parts}]
      set members [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    }

    # Order the slice from the scan input
    set in_box [[lindex [[$block findBTerm $scan_in] getBPins] 0] getBBox]
    set start_y [expr {([$in_box yMin] + [$in_box yMax]) / 2}]
    set ordered [band_order $members $start_y [expr {5 * $dbu}]]

    # Keep a synchroniser's first stage off the end of the chain
    set last [expr {[llength $ordered] - 1}]
    for {set index $last} {$index >= 0 && [dict exists $first_stage [string map {\\ ""} [[lindex $ordered $index] getName]]]} {incr index -1} {}
    if {$index < 0} { utl::error FLW 12 "chain $scan_out holds only synchroniser first stages" }
    if {$index != $last} {
      set tail [lindex $ordered $index]
      set ordered [linsert [lreplace $ordered $index $index] end $tail]
    }

    # Connect scan in, each QN to the next SI, and the last QN to scan out
    set previous [[$block findBTerm $scan_in] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $scan_in]
      [$block findBTerm $scan_in] connect $previous
    }
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $net
      }
      set previous [$output getNet]
    }
    drive_port $block $scan_out [[lindex $ordered end] findITerm QN]
    puts "scan: chain $scan_in to $scan_out on $root, [llength $ordered] flops, ends at [[lindex $ordered end] getName]"
  }
}
