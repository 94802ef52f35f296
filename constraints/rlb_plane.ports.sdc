# rlb_plane interfaces, crossings and derates

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
# The partition's timing views are written without the driver, because write_timing_model would count its delay
# into every arc, the clock port's too.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Plane interface
# The MAC abuts the south edge and launches from the forwarded plane clock.
# At the top the plane clock has no registers of its own, so its ports' budgets count from the clock's edge at the
# port, ahead of this partition's registers by their whole insertion. The hold side therefore counts from the port:
# the least input delay is taken back by the latest mean insertion of any corner (0 before the tree).
set plane_arrival [at_mean_arrival plane_clk]
set plane_insertion 0.0
lassign [::clock_arrival::measure plane_clk] plane_name plane_pins plane_means
foreach corner [dict keys $plane_means] {
  set plane_insertion [expr {max($plane_insertion, [mean_clock_arrival plane_clk $corner])}]
}
set rx_ports [get_ports {rx_tdata[*] rx_tkeep[*] rx_tlast rx_tvalid}]
set_input_delay {*}$plane_arrival -max 512 $rx_ports
set_input_delay {*}$plane_arrival -min [expr {60 - $plane_insertion}] $rx_ports

# Core interface, inputs from the top's registers
# The top keeps half the period for its clock-to-output and the wire to the north edge.
set core_arrival [at_mean_arrival core_clk]
set from_top [get_ports {desc_free page_valid page_id[*] slot_bank[*] free_cells[*] resv_pages[*] head_psn[*] head_valid spill_room}]
set_input_delay {*}$core_arrival -max 430 $from_top
set_input_delay {*}$core_arrival -min 40 $from_top

# Core interface, cell bus to the bank write selects
# Outside the partition the bus crosses up to 470 um to a bank and its select, so the partition keeps only its
# output register's clock-to-output and the wire to the pin.
set cell_bus [get_ports {cell_kind[*] cell_last cell_aux[*] cell_data[*] cell_plan}]
set_output_delay {*}$core_arrival -max 640 $cell_bus
set_output_delay {*}$core_arrival -min 0 $cell_bus

# Core interface, outputs to the top's registers
set to_top [get_ports {desc_valid desc_data[*] desc_pend desc_pend_psn[*] page_req resv_held[*] ahead_valid ahead_psn[*] mark_valid mark_id[*] evt_admit evt_spill evt_drop evt_error}]
set_output_delay {*}$core_arrival -max 430 $to_top
set_output_delay {*}$core_arrival -min 0 $to_top

# Scan ports
# Chain 0 shifts on plane_clk and chain 1 on core_clk.
set_input_delay {*}$plane_arrival -max 400 [get_ports {scan_in[0]}]
set_input_delay {*}$plane_arrival -min [expr {40 - $plane_insertion}] [get_ports {scan_in[0]}]
set_output_delay {*}$plane_arrival -max 400 [get_ports {scan_out[0]}]
set_output_delay {*}$plane_arrival -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_arrival -max 400 [get_ports {scan_in[1]}]
set_input_delay {*}$core_arrival -min 40 [get_ports {scan_in[1]}]
set_output_delay {*}$core_arrival -max 400 [get_ports {scan_out[1]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[1]}]

# Resets
# Both resets assert asynchronously and are released by their own reset synchronisers. The assertion reaches only
# registers that the reset then holds for many cycles and, for admission's copy of the plane cut, the first stage of
# a synchroniser, so only its arrival within a cycle matters. Each is clocked by its own domain at zero delay so that
# its endpoints count as constrained, and then gets a bound of one core period in place of a budget, and no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock plane_clk [get_ports plane_rst_n]
set reset_ports [get_ports {core_rst_n plane_rst_n}]
set_max_delay 853 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings between plane_clk and core_clk
# Every path between the domains passes the FIFO: storage read under a synchronised pointer, Gray pointers into
# 2-flop synchronisers, and the synchronised reset and its acknowledgment. Bound each to one core period, which keeps
# Gray bits within a source cycle of each other, and drop the hold check, which has no meaning between asynchronous
# clocks.
set_max_delay 853 -ignore_clock_latency -from [get_clocks plane_clk] -to [get_clocks core_clk]
set_max_delay 853 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks plane_clk]
set_false_path -hold -from [get_clocks plane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks plane_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
