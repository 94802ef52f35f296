# amur_rlb scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 26 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach plane {0 1 2 3} {
  create_clock -name plane${plane}_clk -period 10000 [get_ports plane${plane}_clk]
  set_clock_uncertainty -setup 38 [get_clocks plane${plane}_clk]
  set_clock_uncertainty -hold 8 [get_clocks plane${plane}_clk]
}

# Mode
# Hold scan_en high so that the chains and the clock gates' test enables are timed.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] amur_rlb.ports.sdc]
