# rlb_plane scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 26 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name plane_clk -period 10000 [get_ports plane_clk]
set_clock_uncertainty -setup 38 [get_clocks plane_clk]
set_clock_uncertainty -hold 8 [get_clocks plane_clk]

# Mode
# Hold scan_en high so that the chains and the clock gates' test enables are timed.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rlb_plane.ports.sdc]
