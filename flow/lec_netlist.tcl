# placed netlist for the equivalence check: the scan outputs, which the RTL ties
# low, are taken off, and so are taps and end caps, which have no function
set build $::env(BUILD)
read_db $build/3_place.odb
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
write_verilog $build/3_place_lec.v
