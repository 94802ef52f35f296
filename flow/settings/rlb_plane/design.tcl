# rlb_plane design

set top rlb_plane
set black_boxes {}
set macro_libs {}
