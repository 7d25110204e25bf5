# feed points of the drop analysis, as [power] lines of the sign-off configuration
# The top's M8 straps come every 20 um per rail pair, VDD and VSS 10 um apart; each
# feeds the block where it crosses one of the block's M7 straps of its net.
read_db $::env(BUILD)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_pitch 20.0
set offsets {VDD 5.0 VSS 15.0}

foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low [expr {[$box yMin] / double($dbu)}]
      set high [expr {[$box yMax] / double($dbu)}]
      for {set y [dict get $offsets $net_name]} {$y < $high} {set y [expr {$y + $top_pitch}]} {
        if {$y > $low} { lappend points [format {["M7", %.3f, %.3f]} $x $y] }
      }
    }
  }
  if {![llength $points]} { error "no M7 strap of $net_name" }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
