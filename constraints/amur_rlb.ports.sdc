# amur_rlb interfaces, resets and derates

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Plane interfaces
# Each MAC abuts its partition's south pins and launches from its forwarded plane clock.
foreach plane {0 1 2 3} {
  set plane_arrival [at_mean_arrival plane${plane}_clk]
  set rx_ports [get_ports "plane${plane}_tdata\[*\] plane${plane}_tkeep\[*\] plane${plane}_tlast plane${plane}_tvalid"]
  set_input_delay {*}$plane_arrival -max 512 $rx_ports
  set_input_delay {*}$plane_arrival -min 60 $rx_ports
  set_input_delay {*}$plane_arrival -max 400 [get_ports "scan_in\[$plane\]"]
  set_input_delay {*}$plane_arrival -min 40 [get_ports "scan_in\[$plane\]"]
  set_output_delay {*}$plane_arrival -max 400 [get_ports "scan_out\[$plane\]"]
  set_output_delay {*}$plane_arrival -min 0 [get_ports "scan_out\[$plane\]"]
}

# Release interface
# The host DMA is adjacent and drives rel_tready with the release outputs' budget.
set core_arrival [at_mean_arrival core_clk]
set rel_out [get_ports {rel_tdata[*] rel_tkeep[*] rel_tlast rel_tuser* rel_tvalid}]
set_output_delay {*}$core_arrival -max 341 $rel_out
set_output_delay {*}$core_arrival -min 0 $rel_out
set_input_delay {*}$core_arrival -max 341 [get_ports rel_tready]
set_input_delay {*}$core_arrival -min 60 [get_ports rel_tready]

# Spill interface
set spill_out [get_ports {spill_tdata[*] spill_tkeep[*] spill_tlast spill_tid[*] spill_tuser[*] spill_tvalid}]
set_output_delay {*}$core_arrival -max 470 $spill_out
set_output_delay {*}$core_arrival -min 0 $spill_out
set_input_delay {*}$core_arrival -max 470 [get_ports spill_tready]
set_input_delay {*}$core_arrival -min 60 [get_ports spill_tready]

# Scan ports
# Chains 0 to 3 shift on the plane clocks (above), 4 to 11 on core_clk.
set core_scan_in [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_out [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core_arrival -max 400 $core_scan_in
set_input_delay {*}$core_arrival -min 40 $core_scan_in
set_output_delay {*}$core_arrival -max 400 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out

# Resets
# Every reset asserts asynchronously and is released by a reset synchroniser in its own domain. Each is clocked by
# its own domain at zero delay so that the partitions' reset pins count as constrained, and then gets a bound of one
# core period in place of a budget, and no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
foreach plane {0 1 2 3} {
  set_input_delay 0 -clock plane${plane}_clk [get_ports plane${plane}_rst_n]
}
set reset_ports [get_ports {core_rst_n plane0_rst_n plane1_rst_n plane2_rst_n plane3_rst_n}]
set_max_delay 853 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view alone, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x34}]
