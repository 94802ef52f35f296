# Scan replacement

source flow/open.tcl
open_stage 2_floorplan

# Read the reset synchroniser flops, which stay plain
set keep {}
set sync_file [open $out/synth.sync.txt]
foreach line [split [read $sync_file] "\n"] {
  if {[lindex $line 0] eq "rlb_reset_sync"} { lappend keep [lindex $line 1] }
}
close $sync_file

# Find the scan enable
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# Swap every other flop for the SDFH of the same drive and Vt
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
  set name [$inst getName]
  if {[string map {\\ ""} $name] in $keep} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}
puts "scan: $swapped flops replaced, $kept reset synchroniser flops kept"

# Stop on any flop left without a scan twin
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF} $name] && [string map {\\ ""} [$inst getName]] ni $keep} {
    utl::error FLW 10 "[$inst getName] ($name) has no scan twin"
  }
}

save_stage 3_scan
