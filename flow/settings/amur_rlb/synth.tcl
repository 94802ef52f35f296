# amur_rlb synthesis

set rtl_dirs {rtl/lib rtl/plane rtl/top}
set keep_hierarchy {}
set synth_period 853

# Keep the RTL's register names and copies for the comparison with the RTL
set keep_register_names 1
