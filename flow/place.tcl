set stage_database $::env(BUILD)/2_floorplan.odb
source flow/setup.tcl
source flow/query.tcl
set block [ord::get_db_block]

# first global placement, for the scan order
global_placement -timing_driven -density [expr {$core_utilization + 0.1}]
write_db $build/3_1_global.odb

source flow/scan_stitch.tcl

# placement with the chains
global_placement -incremental -timing_driven -density [expr {$core_utilization + 0.1}]
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# checks of the placed design
# Every supply pin must be on its net and every macro legal before timing means anything.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % [[ord::get_db_tech] getManufacturingGrid]} { error "macro [$inst getName] is off the manufacturing grid" }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/3_place_electrical.rpt
check_setup -verbose > $build/reports/3_place_check_setup.rpt
estimate_parasitics -placement
report_worst_slack -max > $build/reports/3_place_slack.rpt
foreach clock {noc_clk mem_clk apb_clk} {
  report_checks -path_delay max -group_path_count 5 -format end -to [get_clocks $clock] >> $build/reports/3_place_slack.rpt
}
report_checks -path_delay max -group_path_count 10 > $build/reports/3_place_paths.rpt
report_design_area > $build/reports/3_place_area.rpt

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
