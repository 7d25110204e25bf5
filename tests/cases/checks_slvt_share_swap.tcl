# RVT cells take their SLVT twins until SLVT is 29% of the standard cells, one point over the limit

set db [ord::get_db]
set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  lappend logic $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

set wanted [expr {int(ceil(0.29 * [llength $logic])) - $slvt}]
foreach inst $logic {
  if {$wanted <= 0} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr wanted -1
}
