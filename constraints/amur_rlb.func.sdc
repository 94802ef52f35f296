# amur_rlb functional mode

# Clocks
create_clock -name core_clk -period 853 [get_ports core_clk]
set_clock_uncertainty -setup 26 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach plane {0 1 2 3} {
  create_clock -name plane${plane}_clk -period 1280 [get_ports plane${plane}_clk]
  set_clock_uncertainty -setup 38 [get_clocks plane${plane}_clk]
  set_clock_uncertainty -hold 8 [get_clocks plane${plane}_clk]
}

# Mode
# Hold scan_en low so that only the mission paths through the scan muxes are timed.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] amur_rlb.ports.sdc]
