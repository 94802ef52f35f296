# amur_rlb power grid

source flow/open.tcl
source flow/checks.tcl
open_stage 3_scan

# Join supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and M7, and few M6 straps
# M6 pairs stand 10.8 um apart, from 5.2 um. At 21.6 um from 2.0 um the pair over the band's south edge fell on the
# partitions and was left out, so the band's lowest 20 um hung on the M5 straps alone: the static drop estimated on
# run I's trees was 4.29% on VDD there, and 1.52% with this pitch, for 3.3% of M6's routing capacity.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.2
# M7 pairs stand 5.4 um apart, so that every SRAM's own M6 straps, 10.9 um long over a descriptor SRAM, cross both
# supplies wherever the row falls.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 0.34 um apart along the strap and 80 nm across it, because pdngen's default arrays, and a
# 78 nm pitch, leave the cuts closer than the kit's V6 spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Strap each SRAM on M5 over its M4 supply pins and reach the M7 straps through M6 pairs every 5.4 um
# M5 and M7 both run north to south, so only M6 can join them. No signal runs east and west over the bank row, so
# its M6 tracks go to the supplies. With pairs every 21 um, a descriptor SRAM, which draws its power on 8.9 um of
# width, dropped 3.4% behind the few M6 to M7 cuts.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $ram_names -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

# Land the M7 straps on the partitions' M6 pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells rlb_plane
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

check_supplies
save_stage 4_pdn
