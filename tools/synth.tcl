set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner, macros last
foreach vt {R L SL} {
  foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# cells the flow avoids
# DFFHQx4 has no scan twin; scan flops are swapped in after the floorplan; clock
# gates, latches and flops with asynchronous controls appear only where instantiated
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}
if {[info exists ::env(SYNTH_GATE_CELL)]} {
  unset_dont_use $::env(SYNTH_GATE_CELL)
}

# registers keep their names, their polarity and their duplicates, so the
# sign-off comparison with the RTL pairs every flop
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set sources {}
set list [open $::env(SYNTH_RTL_LIST)]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach assignment $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $assignment }
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# second-level clock gates below the regional gates, for banks of registers that
# share an enable; SYNTH_GATE_EXCEPT lists the registers that keep their multiplexer
if {[info exists ::env(SYNTH_GATE_CELL)]} {
  set except {}
  if {[info exists ::env(SYNTH_GATE_EXCEPT)]} {
    set list [open $::env(SYNTH_GATE_EXCEPT)]
    foreach line [split [read $list] \n] {
      if {[string trim $line] ne "" && ![string match #* $line]} { lappend except [string trim $line] }
    }
    close $list
  }
  set_clock_gating -cells $::env(SYNTH_GATE_CELL) -min_bits $::env(SYNTH_GATE_MIN_BITS) \
    -max_bits $::env(SYNTH_GATE_MAX_BITS) {*}[expr {[llength $except] ? [list -except $except] : {}}]
}

synthesize -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$::env(SYNTH_TOP).v
if {[info exists ::env(SYNTH_GATE_CELL)]} {
  write_hints $out/hints
}
