# Hand-off netlist load check

set level $::env(LEVEL)
set root [expr {[info exists ::env(VIEWS_ROOT)] ? $::env(VIEWS_ROOT) : "build"}]
set views $root/$level/views
set name $level.netlist
source flow/kit.tcl
source flow/settings/$level/design.tcl
set failed 0

# Read the kit's views, the SRAMs' and the partition's hand-off LEF and Liberty at SS
# The kit's SIMPLE libraries give some cells a timing group from an output port (STA-1212), so that warning is
# silenced while they are read, as in the flow, and counts again for the views of this project.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_libs { read_lef $platform/lef/$macro.lef }
foreach block $black_boxes { read_lef $root/$block/views/$block.lef }
suppress_message STA 1212
foreach lib [kit_libs SS {LVT RVT SLVT}] { read_liberty $lib }
unsuppress_message STA 1212
foreach macro $macro_libs { read_liberty $platform/lib/NLDM/$macro.lib }
foreach block $black_boxes { read_liberty $root/$block/views/${block}_ss.lib }

# Link the routed netlist on those views
read_verilog $views/$level.v
link_design $level
set block [ord::get_db_block]
puts "handoff_check: $name linked [llength [$block getInsts]] instances"

# Check that every scan flop has its scan input and enable connected
set scan_flops 0
set loose {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  incr scan_flops
  foreach pin_name {SI SE} {
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      lappend loose [$inst getName]/$pin_name
    }
  }
}
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
puts "handoff_check: $name has $scan_flops scan flops and $chains scan inputs"
if {$scan_flops == 0 || [llength $loose]} {
  puts "handoff_check: $name FAIL, scan pins left open: [llength $loose] ([lrange $loose 0 4])"
  set failed 1
}

# Check each partition instance against its abstract and timing view
foreach block_name $black_boxes {
  set master [[ord::get_db] findMaster $block_name]
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
  }
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { lappend supplies [$mterm getName] }
  }
  set lib_pins {}
  foreach port [get_lib_pins */$block_name/*] {
    if {![$port is_bus] && [get_name $port] ni $supplies} { lappend lib_pins [get_name $port] }
  }
  set missing [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
  set extra [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }]
  if {[llength $missing] || [llength $extra]} {
    puts "handoff_check: $name FAIL, $block_name pins only in the LEF: [lrange $missing 0 9], only in the Liberty: [lrange $extra 0 9]"
    set failed 1
  }
  set count 0
  foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq $block_name} { incr count } }
  puts "handoff_check: $name has $count instances of $block_name, [llength $lef_pins] signal pins in LEF and Liberty alike"
  if {$count == 0} {
    puts "handoff_check: $name FAIL, no instance of $block_name"
    set failed 1
  }
}

# Read the functional constraints and the parasitics
read_sdc $views/$level.func.sdc
read_spef $views/$level.spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  puts "handoff_check: $name FAIL, no count of unannotated drivers in the report"
  set failed 1
}

# Skip drivers that drive nothing
# The clock tree builder leaves dummy loads (clkload*) whose outputs are unconnected, so they have no wire.
set floating {}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match "Found *" $pin_name]} continue
  set net [[get_pins $pin_name] net]
  if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    lappend floating $pin_name
  } else {
    lappend unannotated $pin_name
  }
}
puts "handoff_check: $name SPEF read, $count drivers without parasitics, [llength $floating] of them drive nothing"
if {[llength $unannotated]} {
  puts "handoff_check: $name FAIL, drivers of nets without parasitics: [lrange $unannotated 0 9]"
  set failed 1
}

# Time the linked design once to show that it is complete
set setup [sta::format_time [sta::worst_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]
puts "handoff_check: $name worst slack at SS in the functional mode, setup $setup ps, hold $hold ps"

if {$failed} { exit 1 }
puts "handoff_check: $name pass"
