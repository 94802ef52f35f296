# Top power grid static drop estimate

# Open the database and the typical corner's views
set odb $::env(ODB)
set out $::env(IR_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set views [expr {[info exists ::env(PLANE_VIEWS)] ? $::env(PLANE_VIEWS) : "build/rlb_plane/views"}]
set activity [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : 0.1}]
file mkdir $out
puts "ir: reading $odb"
read_db $odb
suppress_message STA 1212
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*] 0]
  }
}
foreach name {fakeram7_256x256 fakeram7_256x34} { read_liberty $platform/lib/NLDM/$name.lib }
read_liberty $views/rlb_plane_tt.lib
read_sdc constraints/amur_rlb.func.sdc
source $platform/setRC.tcl

# Set the inputs' activity and let the registers propagate it
set_power_activity -input -activity $activity
report_power > $out/power.rpt
puts "ir: input activity $activity, power in $out/power.rpt"

# Give each macro its budgeted power
# pdnsim adds a user power to the power that STA finds for the instance, so each macro gets the difference. The
# fakeram views give every SRAM the same clock-pin power whatever its size, and the partition's view has none.
set budget_mw {fakeram7_256x256 6.0 fakeram7_256x34 1.5 rlb_plane 12.92}
set block [ord::get_db_block]
set macro_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $budget_mw $master]} continue
  set name [$inst getName]
  set own [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]
  set budget [dict get $budget_mw $master]
  set_pdnsim_inst_power -inst $name -power [expr {$budget * 1e-3 - $own}]
  set macro_mw [expr {$macro_mw + $budget}]
  puts [format "ir: %-26s %-17s view %6.3f mW, budget %6.2f mW" $name $master [expr {$own * 1e3}] $budget]
}
puts [format "ir: macros %.2f mW" $macro_mw]

# Read the feed points from the sign-off configuration
# Each point becomes a 1 um square on M7, which takes the grid's nearest M7 node when it covers none.
set text [read [open signoff/amur_rlb.toml]]
set supply 0.7
foreach {net volts} [list VDD $supply VSS 0.0] {
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> list]} { error "ir: no sources.$net in signoff/amur_rlb.toml" }
  set points [regexp -all -inline {\["M7", ([0-9.]+), ([0-9.]+)\]} $list]
  set file [open $out/$net.vsrc w]
  foreach {- x y} $points { puts $file "$x, $y, 1.0, $volts" }
  close $file
  puts "ir: $net fed at [expr {[llength $points] / 3}] points on M7"
}

# Solve each rail and name its worst terminal
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
    -enable_em -em_outfile $out/$net.current.csv -error_file $out/$net.error.rpt
  set file [open $out/$net.voltage.csv]
  gets $file
  set worst -1.0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst - layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} { set worst $drop; set place "$inst ($x, $y) on $layer" }
  }
  close $file
  puts [format "ir: %s worst drop %.2f mV, %.2f%%, at %s" $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $place]
}
