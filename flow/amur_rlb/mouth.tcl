# amur_rlb cells at the mouths of the banks' pin channels
# Each 256x256 SRAM's write buffers and read lane gates stand spread below its pin channel and the SRAM itself, each
# with $mouth_padding free sites on either side (place.tcl). Legalization keeps that room only while the padding is
# set, and the padding lives in the session, so every stage that legalizes sets it again.

# The cells on the nets of every write data and read data pin of the 256x256 SRAMs
proc mouth_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp {^(wd_in|rd_out)} [[$iterm getMTerm] getName]]} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {![[$cell getMaster] isBlock]} { dict set cells [$cell getName] $cell }
      }
    }
  }
  return [dict values $cells]
}

proc pad_mouth_cells {padding} {
  set cells [mouth_cells]
  set_placement_padding -left $padding -right $padding -instances [get_cells [lmap cell $cells { $cell getName }]]
  puts "mouth: $padding sites of padding on either side of [llength $cells] cells"
}
