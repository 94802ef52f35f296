# Design and views for an OpenROAD stage

source flow/kit.tcl
read_settings $::env(LEVEL)
set out $::env(BUILD_DIR)
set_thread_count 4

# Read the physical views
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach name $macro_libs { read_lef $platform/lef/$name.lef }
foreach name $black_boxes { read_lef $::env(BLOCK_DIR)/$name.lef }

# Read the timing views of one corner, the slow one unless named
# Only one corner is loaded in a session, because a partition view written with several takes the slow one's delays.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
suppress_message STA 1212
foreach lib [kit_libs $corner {LVT RVT SLVT}] { read_liberty $lib }
foreach name $macro_libs { read_liberty $platform/lib/NLDM/$name.lib }
foreach name $black_boxes { read_liberty $::env(BLOCK_DIR)/${name}_[string tolower $corner].lib }

# Open the netlist or the previous stage
proc open_stage {stage} {
  global out top
  if {$stage eq "synth"} {
    read_verilog $out/synth.v
    link_design $top
  } else {
    read_db $out/$stage.odb
  }
}

# Read the functional constraints and the wire model
proc read_constraints {} {
  global top platform
  read_sdc constraints/$top.func.sdc
  source $platform/setRC.tcl
}

# Write a stage's checkpoint
proc save_stage {stage} {
  global out
  write_db $out/$stage.odb
  puts "stage: wrote $out/$stage.odb"
}
