# placed netlist for the equivalence check: the scan outputs, which the RTL ties
# low, are taken off, and so are taps and end caps, which have no function
read_db $::env(BUILD)/3_place.odb
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    odb::dbInst_destroy $inst
  }
}

# a test case may change the design before it is written
if {[info exists ::env(LEC_CASE)] && $::env(LEC_CASE) ne ""} {
  source $::env(LEC_CASE)
}

write_verilog $::env(LEC_NETLIST)
