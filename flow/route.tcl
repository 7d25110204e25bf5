set stage_database $::env(BUILD)/4_cts.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/mgw_func.sdc
set_propagated_clock [all_clocks]

source $platform/fastroute.tcl
global_route -congestion_report_file $build/reports/5_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 0.005
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $build/reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer

write_db $build/5_route.odb
