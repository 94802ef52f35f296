# ASAP7 views shared by every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set kit_dir $::env(BUILD_DIR)/kit

# Liberty at one corner for the Vt flavours in use
proc kit_libs {corner flavours} {
  global platform kit_dir
  set found {}
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set source [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] 0]
      set target $kit_dir/[file rootname [file tail $source]]
      if {[file extension $source] ne ".gz"} { set target $kit_dir/[file tail $source] }
      if {![file exists $target]} {
        file mkdir $kit_dir
        if {[file extension $source] eq ".gz"} {
          exec gzip -dc $source > $target.tmp
          file rename -force $target.tmp $target
        } else {
          file copy -force $source $target
        }
      }
      lappend found $target
    }
  }
  return $found
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set ram_names {fakeram7_256x256 fakeram7_256x34}

# Read a level's settings, one file per stage
# Every stage sees them all, but make reruns a stage only for its own file, so a stage reads only its own
# settings, the design's and those of earlier stages.
proc read_settings {level} {
  foreach stage {design synth floorplan gplace place groute views} {
    set file flow/settings/$level/$stage.tcl
    if {[file exists $file]} { uplevel #0 [list source $file] }
  }
}
