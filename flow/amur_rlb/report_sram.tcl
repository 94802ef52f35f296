# amur_rlb SRAM pin slack

# Report worst setup and hold slack at the SRAMs' inputs, and worst setup from their read data, per corner
proc report_sram_slack {} {
  set rams [get_cells -filter "ref_name =~ fakeram7_*" *]
  set inputs {}
  foreach pin [get_pins -of_objects $rams -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} { lappend inputs $pin }
  }
  set reads [get_pins -of_objects $rams -filter "direction == output"]
  foreach name [sta::scenes] {
    set figures {}
    foreach {label arguments} [list "write setup" [list -to $inputs -path_delay max] "write hold" [list -to $inputs -path_delay min] \
      "read setup" [list -from $reads -path_delay max]] {
      set path [lindex [find_timing_paths {*}$arguments -scenes $name -group_path_count 1] 0]
      lappend figures [expr {$path eq "" ? "$label none" : [format "%s %.1f ps" $label [get_property $path slack]]}]
    }
    puts [format "timing: %-3s SRAM pins: %s" $name [join $figures ", "]]
  }
}
