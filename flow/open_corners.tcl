# Design and views at several corners for the stages after placement

source flow/kit.tcl
read_settings $::env(LEVEL)
set out $::env(BUILD_DIR)
set_thread_count 4

# Read the settings of the stages after placement, up to this one
foreach name {cts route finish} {
  set file flow/settings/$::env(LEVEL)/$name.tcl
  if {[file exists $file]} { source $file }
  if {$name eq $stage} break
}

# Read the physical views
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach name $macro_libs { read_lef $platform/lef/$name.lef }
foreach name $black_boxes { read_lef $::env(BLOCK_DIR)/$name.lef }

# Read the timing views of each corner, the slow one first
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_libs $corner {LVT RVT SLVT}] { read_liberty -corner $corner $lib }
  foreach name $macro_libs { read_liberty -corner $corner $platform/lib/NLDM/$name.lib }
  foreach name $black_boxes { read_liberty -corner $corner $::env(BLOCK_DIR)/${name}_[string tolower $corner].lib }
}

# Open the previous stage
proc open_stage {stage} {
  global out
  read_db $out/$stage.odb
}

# Write a stage's checkpoint
proc save_stage {stage} {
  global out
  write_db $out/$stage.odb
  puts "stage: wrote $out/$stage.odb"
}
