# the mover gate is moved to the north-east corner, and one mover register is clocked
# from the root ahead of its gate

set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match u_mover_gate.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} { set mover_gate $inst }
}
$mover_gate setPlacementStatus PLACED
$mover_gate setLocation [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 20 * $dbu}]

set root_net [[$mover_gate findITerm CLK] getNet]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match u_mover.* [$inst getName]] && [$master isSequential] && ![string match ICG* [$master getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $root_net
    break
  }
}
