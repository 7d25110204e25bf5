set stage_database $::env(BUILD)/4_cts.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/mgw_func.sdc
set_propagated_clock [all_clocks]

# global route
# Without -allow_congestion an overflow stops the run here, before detailed routing.
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_route -congestion_report_file $build/reports/5_1_congestion.rpt
write_db $build/5_1_grt.odb

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max > $build/reports/5_1_grt_slack.rpt
report_worst_slack -min >> $build/reports/5_1_grt_slack.rpt
global_route -start_incremental
repair_design
repair_timing -setup
set hold_margin 10
if {[llength [info procs route_before_hold]]} {
  route_before_hold
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_worst_slack -max >> $build/reports/5_1_grt_slack.rpt
report_worst_slack -min >> $build/reports/5_1_grt_slack.rpt
report_tns >> $build/reports/5_1_grt_slack.rpt
report_checks -path_delay max -group_path_count 10 > $build/reports/5_1_grt_paths.rpt
write_db $build/5_1_grt_repaired.odb

# detailed route
detailed_route -output_drc $build/reports/5_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
write_db $build/5_route.odb
