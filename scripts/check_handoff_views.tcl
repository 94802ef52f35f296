# Hand-off abstract and Liberty load check

set level $::env(LEVEL)
set root [expr {[info exists ::env(VIEWS_ROOT)] ? $::env(VIEWS_ROOT) : "build"}]
set views $root/$level/views
set name $level.views
source flow/kit.tcl
set failed 0

# Read the abstract on the kit's technology
read_lef $tech_lef
read_lef $views/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || ![$master isBlock]} {
  puts "handoff_check: $name FAIL, $views/$level.lef has no block $level"
  exit 1
}

# Count signal and supply pins, their shapes and the obstructions
set signal_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }
  if {$shapes == 0} {
    puts "handoff_check: $name FAIL, pin [$mterm getName] has no shape"
    set failed 1
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]:[$mterm getSigType]
  } else {
    lappend signal_pins [$mterm getName]
  }
}
set obstructions [llength [$master getObstructions]]
set width [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set height [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts "handoff_check: $name LEF block $width by $height um, [llength $signal_pins] signal pins, supplies $supplies, $obstructions obstructions"
if {[lsearch -glob $supplies *:POWER] < 0 || [lsearch -glob $supplies *:GROUND] < 0} {
  puts "handoff_check: $name FAIL, the abstract lacks a power or a ground pin"
  set failed 1
}
if {$obstructions == 0} {
  puts "handoff_check: $name FAIL, the abstract has no obstructions"
  set failed 1
}

# Read the Liberty of every corner and match its pins to the abstract
# write_timing_model lists the supply pins as plain inputs, so they are left out of the comparison.
set supply_names [lmap supply $supplies { lindex [split $supply :] 0 }]
set first_delays {}
foreach corner {ss tt ff} {
  set file $views/${level}_$corner.lib
  read_liberty $file
  set lib_pins {}
  foreach port [get_lib_pins ${level}_$corner/$level/*] {
    if {![$port is_bus] && [get_name $port] ni $supply_names} { lappend lib_pins [get_name $port] }
  }
  set missing [lmap pin $signal_pins { if {$pin in $lib_pins} continue; set pin }]
  set extra [lmap pin $lib_pins { if {$pin in $signal_pins} continue; set pin }]
  if {[llength $missing] || [llength $extra]} {
    puts "handoff_check: $name FAIL, $corner pins only in the LEF: [lrange $missing 0 9], only in the Liberty: [lrange $extra 0 9]"
    set failed 1
  }

  # Take the least clock-to-output of the corner at the smallest load
  set channel [open $file]
  set text [read $channel]
  close $channel
  set delays [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([-0-9.]+)} $text]
  set values [lmap {match value} $delays { set value }]
  if {![llength $values]} {
    puts "handoff_check: $name FAIL, $file has no clock-to-output arc"
    set failed 1
    continue
  }
  set least [tcl::mathfunc::min {*}$values]
  dict set first_delays $corner $least
  puts "handoff_check: $name $corner Liberty, [llength $lib_pins] pins, [llength $values] clock-to-output arcs from $least ps"
}

# Check the corner order of the clock-to-output
# A view written with several corners loaded gets the slow clock-to-output at every corner, which hides hold at the
# level above.
if {[dict size $first_delays] == 3} {
  lassign [dict values $first_delays] slow typical fast
  if {!($fast < $typical && $typical < $slow)} {
    puts "handoff_check: $name FAIL, clock-to-output out of corner order: SS $slow, TT $typical, FF $fast ps"
    set failed 1
  }
}

if {$failed} { exit 1 }
puts "handoff_check: $name pass"
