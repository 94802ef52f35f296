# amur_rlb final database

set stage finish
source flow/open_corners.tcl
source flow/checks.tcl
open_stage 11_eco

# Write the database, DEF and netlist
check_supplies
save_stage final
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out/final.v
puts "final: wrote $out/final.def and $out/final.v"

# Save a picture of the layout
save_image -width 800 $out/final_layout.png
puts "final: layout picture in $out/final_layout.png"
