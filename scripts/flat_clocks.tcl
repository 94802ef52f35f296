# Clock arrival across both levels

# Usage: CORNER=SS|TT|FF TOP_NETLIST=... TOP_SPEF=... PLANE_NETLIST=... PLANE_SPEF=... OUT=...
#        sta -no_init -exit scripts/flat_clocks.tcl

foreach name {CORNER OUT TOP_NETLIST TOP_SPEF PLANE_NETLIST PLANE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_clocks: FAIL, $name not given"
    exit 1
  }
}
foreach name {TOP_NETLIST TOP_SPEF PLANE_NETLIST PLANE_SPEF} {
  if {![file exists $::env($name)]} {
    puts "flat_clocks: FAIL, $name $::env($name) missing"
    exit 1
  }
}
set ::env(BUILD_DIR) [file dirname $::env(OUT)]
set ::env(LEVEL) amur_rlb
source flow/kit.tcl
read_settings amur_rlb
set corner $::env(CORNER)
puts "flat_clocks: amur_rlb with its partitions at $corner"

# Read both levels' netlists and parasitics at one corner
foreach lib [kit_libs $corner {LVT RVT SLVT}] { read_liberty $lib }
foreach name $macro_libs { read_liberty $platform/lib/NLDM/$name.lib }
read_verilog $::env(PLANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design amur_rlb
read_sdc constraints/amur_rlb.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
foreach plane {0 1 2 3} { read_spef -path u_plane$plane $::env(PLANE_SPEF) }

set figures [open $::env(OUT) w]
puts $figures "level flat corner $corner mode func"

# Collect arrivals by clock and by the level or partition instance that holds the sink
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
  if {[regexp {^(u_plane[0-9]+)/} [get_full_name $pin] -> instance]} {
    set group $instance
  } elseif {[string match fakeram7_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set group sram
  } else {
    set group registers
  }
  dict lappend arrivals "[get_full_name $clocks] $group" $arrival
}
puts "flat_clocks: [llength $pins] clock pins read, $left_out without one clock and an arrival"
puts $figures "left_out $left_out"

# Write least, mean and largest arrival of each group
foreach key [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $key]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "sinks %s %d %.3f %.3f %.3f" $key [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  puts $figures $line
  puts "flat_clocks: $line"
}
close $figures
puts "flat_clocks: wrote $::env(OUT)"
