set stage_database $::env(REV3_BUILD)/6_1_edit.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/mgw_func.sdc
set_propagated_clock [all_clocks]
set out $::env(REV3_BUILD)
set reports $out/reports
source flow/rev3/query.tcl

# layout for sign-off, saved before extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef

# the change's paths, then the whole design
report_rev3_paths [rev3_paths] $reports/rev3_paths_after.rpt
foreach {name ends} [rev3_paths] {
  lassign $ends from to
  report_checks -from $from -to $to -path_delay max -format full_clock_expanded >> $reports/rev3_paths.rpt
  report_checks -from $from -to $to -path_delay min >> $reports/rev3_paths.rpt
}
report_worst_slack -max > $reports/6_final_slack.rpt
report_worst_slack -min >> $reports/6_final_slack.rpt
report_tns >> $reports/6_final_slack.rpt
report_clock_skew > $reports/6_final_skew.rpt
