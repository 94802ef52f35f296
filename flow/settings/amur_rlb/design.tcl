# amur_rlb design

set top amur_rlb
set black_boxes {rlb_plane}
set macro_libs {fakeram7_256x256 fakeram7_256x34}
