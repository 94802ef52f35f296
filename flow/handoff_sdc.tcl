# Stand-alone constraints of one mode

set stage finish
source flow/open_corners.tcl
open_stage final
source $platform/setRC.tcl
foreach corner $corners { read_spef -corner $corner $out/final.spef }

set source_sdc $::env(SDC_FILE)
set mode [lindex [split [file tail $source_sdc] .] 1]
set target $out/views/$top.$mode.sdc
set check_dir $out/views_check
file mkdir $out/views $check_dir

# Record every constraint as the timer receives it
# Each SDC command is wrapped, so that its arguments arrive with every variable, expression and query of the
# project's constraints already evaluated. The caller's file and line give the comments that go with it. A command
# left off this list is still applied here but not written, and the load check then finds the written SDC short
# of the timer's own copy.
namespace eval ::handoff {
  variable records {}
  variable depth 0
}
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition set_clock_groups
  set_clock_sense set_sense set_propagated_clock set_ideal_network set_ideal_latency set_ideal_transition
  set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing
  set_driving_cell set_drive set_input_transition set_load set_fanout_load set_port_fanout_number
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_clock_gating_check set_data_check
  set_max_time_borrow set_min_pulse_width set_operating_conditions set_wire_load_model set_wire_load_mode set_max_area
}
foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    incr ::handoff::depth
    if {$::handoff::depth == 1} { ::handoff::record COMMAND $args [info frame -1] }
    try {
      uplevel 1 [linsert $args 0 ::handoff::real_COMMAND]
    } finally {
      incr ::handoff::depth -1
    }
  }]
}

proc ::handoff::record {command arguments frame} {
  variable records
  set file ""
  set line 0
  if {[dict exists $frame file] && [dict exists $frame line]} {
    set file [file normalize [dict get $frame file]]
    set line [dict get $frame line]
  }
  set words [list $command]
  foreach argument $arguments { lappend words [word $argument] }
  lappend records [list $file $line [join $words " "]]
}

# Write an argument as SDC text: objects as queries by name, numbers to 1e-6
# At the write_sdc precision of four places, a value that lies on a rounding boundary (-66.04385 ps for the
# partition's plane inputs) came out a unit lower than the timer's own copy of it.
proc ::handoff::word {value} {
  set type [object_type $value]
  if {$type ne ""} { return [query $type $value] }
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set text [string trimright [string trimright [format %.6f $value] 0] .]
    if {$text eq "-0"} { set text 0 }
    return $text
  }
  return [list $value]
}

proc ::handoff::object_type {value} {
  if {[catch {llength $value} count] || $count == 0} { return "" }
  set types {}
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} { return "" }
    if {$type ni $types} { lappend types $type }
  }
  if {[llength $types] != 1} { utl::error FLW 81 "handoff_sdc: an argument mixes objects of types $types" }
  return [lindex $types 0]
}

proc ::handoff::query {type objects} {
  set names {}
  foreach object $objects {
    switch $type {
      Port - Pin - Instance - Net { set name [get_full_name $object] }
      Clock { set name [get_name $object] }
      LibertyCell { set name */[get_name $object] }
      LibertyPort { set name */[get_name [$object cell]]/[get_name $object] }
      default { utl::error FLW 82 "handoff_sdc: no query for objects of type $type" }
    }
    if {[regexp {[\s{}\\]} $name]} { utl::error FLW 83 "handoff_sdc: $type name '$name' needs escaping" }
    if {$name ni $names} { lappend names $name }
  }
  set command [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
    LibertyCell get_lib_cells LibertyPort get_lib_pins} $type]
  if {$type eq "Port"} { set names [whole_buses $names] }
  return "\[$command {[join $names]}\]"
}

# Write a bus as base[*] where every bit of it is listed
proc ::handoff::whole_buses {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} { dict lappend bits $base $name }
  }
  set written {}
  foreach name $names {
    if {![regexp {^(.*)\[\d+\]$} $name -> base]} {
      lappend written $name
      continue
    }
    set count [llength [dict get $bits $base]]
    if {$count > 1 && $count == [llength [get_ports -quiet "$base\[*\]"]]} {
      if {"$base\[*\]" ni $written} { lappend written "$base\[*\]" }
    } else {
      lappend written $name
    }
  }
  return $written
}

# Evaluate the project's constraints against the routed clock trees at every corner
set ::clock_tree_built 1
source $source_sdc
if {![llength $::handoff::records]} { utl::error FLW 84 "handoff_sdc: $source_sdc gave no constraints" }
puts "handoff_sdc: recorded [llength $::handoff::records] constraints from $source_sdc"

# Comments of the paragraph around a line of a constraint file
# A paragraph runs between blank lines, and its comments give the reason for the constraints in it.
proc ::handoff::paragraph {file line} {
  variable lines
  if {![info exists lines($file)]} {
    set channel [open $file]
    set lines($file) [split [read $channel] \n]
    close $channel
  }
  set text $lines($file)
  set first [expr {$line - 1}]
  while {$first > 0 && [string trim [lindex $text [expr {$first - 1}]]] ne ""} { incr first -1 }
  set last [expr {$line - 1}]
  while {$last < [llength $text] - 1 && [string trim [lindex $text [expr {$last + 1}]]] ne ""} { incr last }
  set comments {}
  foreach row [lrange $text $first $last] {
    set row [string trim $row]
    if {[string match "#*" $row]} { lappend comments $row }
  }
  return [list $file:$first $comments]
}

# Write the constraints in the order they were given, each paragraph after its comments
set channel [open $target.tmp w]
puts $channel "# $top [dict get {func functional shift {scan shift}} $mode] mode, stand-alone"
puts $channel "# Generated by flow/handoff_sdc.tcl from $source_sdc and the routed database."
puts $channel "# Port budgets count from the register clock pin given as -reference_pin, which the project's constraints"
puts $channel "# choose nearest the mean clock arrival at SS, TT and FF. Times are in ps and loads in fF."
set previous ""
set written {}
foreach record $::handoff::records {
  lassign $record file line text
  set key ""
  set comments {}
  if {$file ne ""} { lassign [::handoff::paragraph $file $line] key comments }
  if {$key ne $previous} {
    puts $channel ""
    if {$key ni $written} {
      foreach comment $comments { puts $channel $comment }
      lappend written $key
    }
    set previous $key
  }
  puts $channel $text
}
close $channel
file rename -force $target.tmp $target
puts "handoff_sdc: wrote $target"

# Write the constraints as the timer holds them, for the load check to compare with
write_sdc -no_timestamp $check_dir/$top.$mode.project.sdc
puts "handoff_sdc: wrote $check_dir/$top.$mode.project.sdc"
