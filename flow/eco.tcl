# an ECO round on the routed database: the change script named by ECO_SCRIPT edits
# the netlist, and only the touched nets are routed again
set stage_database $::env(BUILD)/5_route.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/mgw_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental
source $::env(ECO_SCRIPT)
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
global_connect

write_db $build/5_route_eco.odb
