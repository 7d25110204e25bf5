source flow/settings.tcl

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set_thread_count $::env(PNR_THREADS)

# corners
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {R L SL} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  # the macros have a typical view only, which serves both corners
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

# design
if {[info exists stage_netlist]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_verilog $stage_netlist
  link_design $design_top
} else {
  read_db $stage_database
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
# constraints, once the scan swap has made the flops anew
if {![info exists stage_netlist]} {
  if {![info exists stage_sdc]} { set stage_sdc constraints/mgw_func.sdc }
  read_sdc $stage_sdc
}

# wire estimates
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# cells the flow avoids
# DFFHQx4 has no scan twin; latches, flops with asynchronous controls and clock
# gates appear only where the RTL instantiates them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* ICG* DHL* DLL*}

# stage hook
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
  source $::env(FLOW_HOOK)
}
