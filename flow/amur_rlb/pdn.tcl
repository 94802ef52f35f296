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

# Join the descriptor SRAMs' straps across their columns
# A descriptor SRAM's own M6 straps, 8.2 um long, cross one M7 strap of each net, and the upper SRAM of each column
# stands 10 to 50 um north of the nearest feed row. Each SRAM's whole current then ran down that one strap: on run
# T4 the static drop was 53.6 mV on VDD and 78.5 mV on VSS there, and 5 mV at the banks. The straps of all four
# descriptor SRAMs are joined into bridges that run from the bank west of them to the bank east of them, across
# both columns and the pin channels beside them, and two more M7 straps of each net stand between the grid's own
# over that span.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set queues {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} { lappend queues $inst }
}
set queue_west [tcl::mathfunc::min {*}[lmap inst $queues { [$inst getBBox] xMin }]]
set queue_east [tcl::mathfunc::max {*}[lmap inst $queues { [$inst getBBox] xMax }]]
set queue_south [tcl::mathfunc::min {*}[lmap inst $queues { [$inst getBBox] yMin }]]
set queue_north [tcl::mathfunc::max {*}[lmap inst $queues { [$inst getBBox] yMax }]]
set bridge_west [[$block getCoreArea] xMin]
set bridge_east [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $queue_west} { set bridge_west [expr {max($bridge_west, [$box xMax] + round(1.0 * $dbu))}] }
  if {[$box xMin] >= $queue_east} { set bridge_east [expr {min($bridge_east, [$box xMin] - round(1.0 * $dbu))}] }
}
set m7_shifts [list [expr {round(1.8 * $dbu)}] [expr {round(3.6 * $dbu)}]]

proc bridge_queues {name} {
  global block tech queues bridge_west bridge_east queue_south queue_north m7_shifts
  set net [$block findNet $name]

  # Find the SRAMs' M6 straps, the M7 straps over the span and the M6 to M7 via of the SRAM grid
  set spans {}
  set straps {}
  set vias {}
  set via NULL
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set block_via [$box getBlockVia]
        if {$block_via eq "NULL" || [[$block_via getBottomLayer] getName] ne "M6"} continue
        dict set vias "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]" 1
        foreach inst $queues {
          set edge [$inst getBBox]
          if {[$box xMax] > [$edge xMin] && [$box xMin] < [$edge xMax] && [$box yMax] > [$edge yMin] && [$box yMin] < [$edge yMax]} {
            set via $block_via
          }
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M7" && [$box xMin] > $bridge_west && [$box xMax] < $bridge_east
          && [$box yMin] <= $queue_south && [$box yMax] >= $queue_north} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDX]]
      }
      if {$layer ne "M6"} continue
      foreach inst $queues {
        set edge [$inst getBBox]
        if {[$box xMin] >= [$edge xMin] && [$box xMax] <= [$edge xMax] && [$box yMin] >= [$edge yMin] && [$box yMax] <= [$edge yMax]} {
          dict set spans "[$box yMin] [$box yMax]" 1
        }
      }
    }
  }
  if {$via eq "NULL" || ![dict size $spans] || ![llength $straps]} {
    utl::error FLW 70 "pdn: $name has no SRAM straps or M6 to M7 via over the descriptor SRAMs"
  }

  # Draw the bridges, the added M7 straps and a via at each crossing
  set wire [odb::dbSWire_create $net ROUTED]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set columns {}
  foreach strap $straps {
    lassign $strap x width
    lappend columns $x
    foreach shift $m7_shifts {
      set added [expr {$x + $shift}]
      if {$added + $width / 2 >= $bridge_east} continue
      odb::dbSBox_create $wire $m7 [expr {$added - $width / 2}] $queue_south [expr {$added + $width / 2}] $queue_north STRIPE
      lappend columns $added
    }
  }
  set count 0
  foreach span [dict keys $spans] {
    lassign $span low high
    odb::dbSBox_create $wire $m6 $bridge_west $low $bridge_east $high STRIPE
    foreach x $columns {
      set y [expr {($low + $high) / 2}]
      if {[dict exists $vias "$x $y"]} continue
      odb::dbSBox_create $wire $via $x $y STRIPE
      incr count
    }
  }
  puts "pdn: $name bridges [dict size $spans] SRAM straps over [llength $straps] M7 straps, adds [expr {[llength $columns] - [llength $straps]}] M7 straps and $count vias"
}
bridge_queues VDD
bridge_queues VSS

check_supplies
save_stage 4_pdn
