# rlb_plane floorplan

source flow/open.tcl
source flow/checks.tcl
open_stage synth
source $platform/setRC.tcl
read_sdc_strict $::env(SDC_FILE)

# Size the core from the synthesized area
# Scan replacement grows each flop by the SDFH's extra area, and placement repair and the clock tree add the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match DFFHQN* [$master getName]]} { incr flops }
}
set scan_area [expr {$flops * (0.3645 - 0.2916)}]
set final_area [expr {($cell_area + $scan_area) * (1 + $repair_growth)}]
set core_area [expr {$final_area / $final_utilization}]
set row 0.270
set site 0.054
set core_height [expr {ceil(sqrt($core_area / $aspect) / (2 * $row)) * 2 * $row}]
set core_width [expr {ceil($core_height * $aspect / $site) * $site}]
puts [format "floorplan: %d cells, %.1f um2, %d flops; core %.3f x %.3f um for %.1f um2 at %.0f%%" \
  [llength [$block getInsts]] $cell_area $flops $core_width $core_height $final_area [expr {100 * $final_utilization}]]
if {[info exists core_size]} {
  lassign $core_size core_width core_height
  set fill [expr {$final_area / ($core_width * $core_height)}]
  puts [format "floorplan: fixed core %.3f x %.3f um, %.1f%% filled at the placed estimate" $core_width $core_height \
    [expr {100 * $fill}]]
  if {$fill > $max_fill} {
    utl::error FLW 22 [format "the fixed core would be %.1f%% filled, above %.0f%%" [expr {100 * $fill}] \
      [expr {100 * $max_fill}]]
  }
}

# Lay out the die and rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the plane pins on the south edge in bit order
set south {plane_clk plane_rst_n}
foreach bus {rx_tdata rx_tkeep} {
  set width [llength [get_ports $bus\[*\]]]
  for {set bit 0} {$bit < $width} {incr bit} { lappend south $bus\[$bit\] }
}
lappend south rx_tlast rx_tvalid {scan_in[0]} {scan_out[0]}
set_io_pin_constraint -region bottom:* -group -order -pin_names $south

# Place the core-side bus on the north edge, with core_clk at its middle
set north {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $south} { lappend north $name }
}
set north [lsort -dictionary $north]
set middle [expr {[llength $north] / 2}]
set north [linsert [lsearch -all -inline -not -exact $north core_clk] $middle core_clk]
set_io_pin_constraint -region top:* -group -order -pin_names $north
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Insert taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

check_endpoints
check_macros
save_stage 2_floorplan
