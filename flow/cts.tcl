set stage_database $::env(BUILD)/3_place.odb
source flow/setup.tcl
set block [ord::get_db_block]

# clock roots and the six regional gates at the middle of the south edge
# The regional gates are the clock gates that the top instantiates itself, so their
# flat names have a single level above the kit cell.
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set step [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
set slot 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set cell [[$inst getMaster] getName]
  set name [$inst getName]
  set regional [expr {[string match ICG* $cell] && [regexp {^[^.]+\.[^.]+$} $name]}]
  set root [expr {[string match AO22* $cell] && [string match *root*.u_mux $name]}]
  if {!$regional && !$root} continue
  set x [expr {$centre + (($slot % 2) ? 1 : -1) * (($slot + 1) / 2) * $step}]
  $inst setLocation $x [expr {[$core yMin] + $step}]
  $inst setPlacementStatus PLACED
  incr slot
}
detailed_placement

# register file and staging clock pins join the register tree after it is built, so
# that the tree builder does not balance them on a macro tree of their own
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -max_skew 60

foreach pair $macro_clocks {
  lassign $pair iterm net
  $iterm connect $net
}

# constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc constraints/mgw_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin 0.005
detailed_placement
check_placement

report_clock_skew > $build/reports/4_cts_skew.rpt
report_clock_latency > $build/reports/4_cts_latency.rpt
report_worst_slack -max > $build/reports/4_cts_slack.rpt
report_worst_slack -min >> $build/reports/4_cts_slack.rpt
write_db $build/4_cts.odb
