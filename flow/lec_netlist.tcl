# placed or routed netlist for the equivalence check: the scan outputs, which the
# RTL ties low, are taken off, and so are taps, end caps and fill, which have no function
if {[info exists ::env(LEC_DATABASE)]} {
  read_db $::env(LEC_DATABASE)
} else {
  read_db $::env(BUILD)/3_place.odb
}
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    odb::dbInst_destroy $inst
  }
}

# a test case may change the design before it is written
if {[info exists ::env(LEC_CASE)] && $::env(LEC_CASE) ne ""} {
  source $::env(LEC_CASE)
}

write_verilog $::env(LEC_NETLIST)
