set stage_database $::env(BUILD)/5_route.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/mgw_func.sdc
set_propagated_clock [all_clocks]

# fill
filler_placement [concat [lmap vt {R L SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt}]]
global_connect
check_placement

# the platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max > $build/reports/6_final_slack.rpt
report_worst_slack -min >> $build/reports/6_final_slack.rpt
