# amur_rlb constraints for chip integration

source flow/open.tcl
open_stage final
source $platform/setRC.tcl
read_spef $out/final.spef

# Resolve the port budgets against the routed trees and write one mode's constraints as plain SDC
# The project's constraints place each budget at a register chosen by its clock arrival, which only a session
# with the layout can find.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set mode [lindex [split [file tail $::env(SDC_FILE)] .] 1]
file mkdir $out/views
write_sdc -no_timestamp $out/views/$top.$mode.sdc
puts "views: wrote $out/views/$top.$mode.sdc"
