# Netlist of a database for simulation, without physical-only cells

read_db $::env(ODB)
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} [$cell getName]]} { lappend physical [$cell getName] }
  }
}
write_verilog -remove_cells $physical $::env(OUT)
puts "write_sim_netlist: wrote $::env(OUT)"
