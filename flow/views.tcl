# hand-off views of one corner, in a session of its own so that no other corner's
# clock-to-output leaks into the timing model
source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set corner $::env(VIEW_CORNER)
set tag [string toupper $corner]
set_thread_count $::env(PNR_THREADS)

foreach vt {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $build/6_final.odb

# the views take the constraints without the port drivers, which name the slow library
set ::clock_tree_built 1
read_sdc constraints/mgw_func.sdc
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/mgw_$corner.spef
write_timing_model $build/views/mgw_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef $build/views/mgw.lef
  write_verilog $build/views/mgw.v
  write_sdc $build/views/mgw_func.sdc
  file copy -force $build/6_final.gds $build/views/mgw.gds
}
