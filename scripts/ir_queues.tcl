# Top static drop with the descriptor SRAMs' bridges

# Open the routed database
# ODB is a routed top, POWER the instance power report of its sign-off run (power/instances.tsv), OUT the folder
# for the solver's files. With BRIDGES=1 the bridges of flow/amur_rlb/pdn.tcl are drawn on the database first,
# by the same lines that the power grid stage runs.
set odb $::env(ODB)
set out $::env(OUT)
set bridges [expr {[info exists ::env(BRIDGES)] ? $::env(BRIDGES) : 1}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
puts "ir: reading $odb"
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Set each layer's sheet resistance from the platform's wire model
# setRC.tcl gives kilohms per um of a minimum-width wire and kilohms per cut.
set file [open $platform/setRC.tcl]
while {[gets $file line] >= 0} {
  if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name kilohms]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$kilohms * 1000.0 * [$layer getWidth] / $dbu}]
  } elseif {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kilohms]} {
    [$tech findLayer $name] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $file
foreach name {M1 M4 M7 V4 V6} { puts [format "ir: %s %.3f ohm" $name [[$tech findLayer $name] getResistance]] }

# Draw the bridges
if {$bridges} {
  set file [open flow/amur_rlb/pdn.tcl]
  set text [read $file]
  close $file
  if {![regexp {\n(# Join the descriptor SRAMs' straps.*?\nbridge_queues VSS\n)} $text -> lines]} {
    error "ir: no bridges in flow/amur_rlb/pdn.tcl"
  }
  eval $lines
}

# Give each instance the sign-off's power, each SRAM its budget on top and each partition its own run's power
set limits [read [open signoff/amur_rlb.limits.toml]]
if {![regexp {macro_mw = \{ fakeram7_256x256 = ([0-9.]+), fakeram7_256x34 = ([0-9.]+) \}} $limits -> bank_mw queue_mw]} {
  error "ir: no macro_mw in signoff/amur_rlb.limits.toml"
}
set plane_mw ""
foreach line [split [read [open runs/signoff.csv]] "\n"] {
  if {[regexp {^rlb_plane,power_mw,([0-9.]+)} $line -> plane_mw]} break
}
if {$plane_mw eq ""} { error "ir: no partition power in runs/signoff.csv" }
set added [dict create fakeram7_256x256 $bank_mw fakeram7_256x34 $queue_mw rlb_plane $plane_mw]
set watts {}
set file [open $::env(POWER)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name cell - - - total
  if {[dict exists $added $cell]} { set total [expr {$total + 1e-3 * [dict get $added $cell]}] }
  dict set watts $name $total
}
close $file
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} continue
  psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
  incr count
}
puts "ir: $count instances with power, SRAMs $bank_mw and $queue_mw mW added, partitions $plane_mw mW"

# Feed each net at the sign-off's sources
set config [read [open signoff/amur_rlb.toml]]
foreach {net volts} {VDD 0.7 VSS 0.0} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $config -> list]} { error "ir: no sources.$net in signoff/amur_rlb.toml" }
  set file [open $out/$net.vsrc w]
  set points [regexp -all -inline {\["M7", ([0-9.]+), ([0-9.]+)\]} $list]
  foreach {- x y} $points { puts $file "$x, $y, 0.16, $volts" }
  close $file
  puts "ir: $net fed at [expr {[llength $points] / 3}] points on M7"
}

# Solve each net and report the SRAMs and the worst terminal
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
  set file [open $out/$net.voltage.csv]
  gets $file
  set worst -1.0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst - layer x y volts
    set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
    if {[string match *u_ram $inst]} { puts [format "ir: %s %-26s %6.2f mV" $net $inst [expr {1e3 * $drop}]] }
    if {$drop > $worst} { set worst $drop; set place "$inst ($x, $y)" }
  }
  close $file
  puts [format "ir: %s worst %.2f mV, %.2f%%, at %s" $net [expr {1e3 * $worst}] [expr {100.0 * $worst / 0.7}] $place]
}
