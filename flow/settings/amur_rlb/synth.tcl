# amur_rlb synthesis

set rtl_dirs {rtl/lib rtl/plane rtl/top}
set keep_hierarchy {}
set synth_period 853
