# eight buffers in front of the clock pin of one register behind the read gate, which
# delays it by more than the skew limit

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match u_read.* [$inst getName]] && [$master isSequential] && ![string match ICG* [$master getName]]} {
    set register $inst
    break
  }
}
lassign [$register getLocation] x y
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set stage 0} {$stage < 8} {incr stage} {
  set inst [odb::dbInst_create $block $buffer detour_buffer_$stage]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block detour_net_$stage]
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net
