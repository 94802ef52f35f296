# Clock arrival and hold buffers of one level

# Usage: LEVEL=rlb_plane|amur_rlb ODB=... SPEF=... CORNER=SS|TT|FF OUT=... [BLOCK_DIR=...]
#        openroad -no_init -exit scripts/level_clocks.tcl

foreach name {ODB SPEF OUT CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "level_clocks: FAIL, $name not given"
    exit 1
  }
}
foreach name {ODB SPEF} {
  if {![file exists $::env($name)]} {
    puts "level_clocks: FAIL, $name $::env($name) missing"
    exit 1
  }
}
set ::env(BUILD_DIR) [file dirname $::env(OUT)]
if {![info exists ::env(BLOCK_DIR)]} { set ::env(BLOCK_DIR) build/rlb_plane/views }
source flow/open.tcl
puts "level_clocks: $top at $corner from $::env(ODB)"
read_db $::env(ODB)
read_sdc constraints/$top.func.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set figures [open $::env(OUT) w]
puts $figures "level $top corner $corner mode func"

# Group each clock pin by what it belongs to
# A partition's clock pin is where the top's tree ends, so it is kept apart from the registers and SRAMs.
proc sink_group {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram7_* $cell]} { return sram }
  if {$cell eq "rlb_plane"} { return partition_pin }
  return registers
}

# Collect arrivals at every clocked pin, SRAMs and partitions included
set arrivals {}
set left_out 0
set pins [all_registers -clock_pins]
foreach pin $pins {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    incr left_out
    continue
  }
  dict lappend arrivals "[get_full_name $clocks] [sink_group $pin]" $arrival
}
puts "level_clocks: [llength $pins] clock pins read, $left_out without one clock and an arrival"
puts $figures "left_out $left_out"

# Write least, mean and largest arrival of each group
foreach key [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $key]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "sinks %s %d %.3f %.3f %.3f" $key [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  puts $figures $line
  puts "level_clocks: $line"
}

# Count hold buffers, which the hold repair names hold<N>, against the standard-cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set line [format "hold %d %.3f %.3f" $hold_count $hold_area $cell_area]
puts $figures $line
puts "level_clocks: $line"
close $figures
puts "level_clocks: wrote $::env(OUT)"
