# rlb_plane synthesis

set rtl_dirs {rtl/lib rtl/plane}
set keep_hierarchy {}
set synth_period 853

# Synthesize as the signed-off partition was
set keep_register_names 0
