set stage_database $::env(BUILD)/5_4_eco.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/mgw_func.sdc
set_propagated_clock [all_clocks]

# fill every row
filler_placement [concat {*}[lmap vt {R L SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt}]]
global_connect
check_placement

# layout for sign-off, saved before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_worst_slack -max > $build/reports/6_final_slack.rpt
report_worst_slack -min >> $build/reports/6_final_slack.rpt
report_tns >> $build/reports/6_final_slack.rpt
report_checks -path_delay max -group_path_count 10 > $build/reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 10 > $build/reports/6_final_hold_paths.rpt
report_clock_skew > $build/reports/6_final_skew.rpt
report_design_area > $build/reports/6_final_area.rpt
