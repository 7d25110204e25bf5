# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 and M6, M7 straps as the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants 45 nm between V6 cuts, against pdngen's 34
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M5 M7}

# macros: their M4 supply stripes join the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M6 crossing bands
# Signals of the mem_clk side reach the west pin faces of the register files over
# the macros on M6, so every other M6 strap pair and its vias are taken out of each
# band. The pairs that stay are the only way from the macros' M5 straps to the M7
# pins, since M5 and M7 both run north to south.
set m6_pitch [dbu 5.4]
set m6_first [expr {[[$block getCoreArea] yMin] + [dbu 0.513]}]
set m6 [[ord::get_db_tech] findLayer M6]
set bands {}
foreach low [list $write_low [lindex $rows(return) 0]] {
  set high [expr {$low + 2 * $regfile_height + $buffer_row_gap}]
  lappend bands [list [dbu [expr {$west_column - $regfile_channel}]] [dbu $low] [[$block getDieArea] xMax] [dbu $high]]
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set on_m6 0
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set on_m6 [expr {[[$via getBottomLayer] getName] eq "M6" || [[$via getTopLayer] getName] eq "M6"}]
      } else {
        set on_m6 [expr {[[$box getTechLayer] getName] eq "M6"}]
      }
      if {!$on_m6} continue
      set pair [expr {int(floor((([$box yMin] + [$box yMax]) / 2.0 - $m6_first) / $m6_pitch))}]
      if {$pair % 2 == 0} continue
      foreach band $bands {
        lassign $band bx0 by0 bx1 by1
        if {[$box yMin] >= $by1 || [$box yMax] <= $by0 || [$box xMax] <= $bx0 || [$box xMin] >= $bx1} continue
        if {![$box isVia] && [$box xMin] < $bx0} {
          odb::dbSBox_create $swire $m6 [$box xMin] [$box yMin] $bx0 [$box yMax] [$box getWireShapeType]
        }
        if {![$box isVia] && [$box xMax] > $bx1} {
          odb::dbSBox_create $swire $m6 $bx1 [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]
        }
        odb::dbSBox_destroy $box
        break
      }
    }
  }
}
