# Flat timing across the hierarchy: the top's and the partition's final netlists and parasitics

# Usage: CORNER=SS|TT|FF MODE=func|shift TOP_NETLIST=... TOP_SPEF=... PLANE_NETLIST=... PLANE_SPEF=...
#        REPORT=... sta -no_init -exit scripts/flat_timing.tcl

set ::env(BUILD_DIR) build/flat
set ::env(LEVEL) amur_rlb
source flow/kit.tcl
read_settings amur_rlb
set corner $::env(CORNER)
set mode $::env(MODE)
foreach name {TOP_NETLIST TOP_SPEF PLANE_NETLIST PLANE_SPEF} {
  if {![file exists $::env($name)]} {
    puts "flat_timing: FAIL, $name $::env($name) missing"
    exit 1
  }
}

# One corner per session, every level's cells from the kit
foreach lib [kit_libs $corner {LVT RVT SLVT}] { read_liberty $lib }
foreach name $macro_libs { read_liberty $platform/lib/NLDM/$name.lib }
read_verilog $::env(PLANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design amur_rlb
read_sdc constraints/amur_rlb.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
foreach plane {0 1 2 3} { read_spef -path u_plane$plane $::env(PLANE_SPEF) }

set report [open $::env(REPORT) w]
set failures 0
proc judge {ok text} {
  global report failures
  set line "[expr {$ok ? "PASS" : "FAIL"}] $text"
  puts "flat_timing: $line"
  puts $report $line
  if {!$ok} { incr failures }
}
puts $report "amur_rlb flat, mode $mode, corner $corner"

# Worst setup and hold slack per capturing clock
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  foreach {delay kind} {max setup min hold} {
    set paths [find_timing_paths -to [get_clocks $clock] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      judge 0 "$clock $kind: no path"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    judge [expr {$slack >= 0}] [format "%s %s slack %.1f ps" $clock $kind $slack]
  }
}

# Core clock insertion and skew across both levels
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  set level [expr {[string match u_plane* [get_full_name $pin]] ? "partition" : "top"}]
  dict lappend arrivals [get_full_name $clocks] $arrival
  dict lappend arrivals "[get_full_name $clocks] $level" $arrival
}
foreach key [lsort [dict keys $arrivals]] {
  set values [lsort -real [dict get $arrivals $key]]
  puts $report [format "INFO %s insertion %.1f to %.1f ps, spread %.1f ps, %d sinks" $key [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] [llength $values]]
}
if {[dict exists $arrivals core_clk]} {
  set values [lsort -real [dict get $arrivals core_clk]]
  judge [expr {[lindex $values end] <= 600.0}] [format "core_clk insertion at most %.1f ps across levels (at most 600)" [lindex $values end]]
  judge [expr {[lindex $values end] - [lindex $values 0] <= 100.0}] [format "core_clk skew %.1f ps across levels (at most 100)" [expr {[lindex $values end] - [lindex $values 0]}]]
} else {
  judge 0 "core_clk reaches no register"
}

puts $report "[expr {$failures ? "FAIL" : "PASS"}] $failures failed"
close $report
puts "flat_timing: [expr {$failures ? "FAIL" : "PASS"}], $failures failed, report in $::env(REPORT)"
if {$failures} { exit 1 }
