# the slow functional model written from the layout without its extracted parasitics
source flow/views_common.tcl
read_view_libraries ss
read_db $database/6_final.odb
read_sdc $views/mgw_func_nodrive.sdc
write_timing_model -library_name mgw_func_ss -cell_name mgw $views/mgw_func_ss.lib
puts "views_no_parasitics: mgw_func_ss.lib written without the SPEF"
