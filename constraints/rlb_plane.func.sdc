# rlb_plane functional mode

# Clocks
create_clock -name core_clk -period 853 [get_ports core_clk]
set_clock_uncertainty -setup 26 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name plane_clk -period 1280 [get_ports plane_clk]
set_clock_uncertainty -setup 38 [get_clocks plane_clk]
set_clock_uncertainty -hold 8 [get_clocks plane_clk]

# Mode
# Hold scan_en low so that only the mission paths through the scan muxes are timed.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rlb_plane.ports.sdc]
