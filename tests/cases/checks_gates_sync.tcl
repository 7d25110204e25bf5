# deliberate fault: a synchronizer's first stage clocked by a second-level gate
set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^clockgate} [$inst getName]]} { set gate $inst; break }
}
set flop ""
foreach inst [$block getInsts] {
  if {[regexp {sync_stage1} [$inst getName]] && [[$inst getMaster] isSequential]} { set flop $inst; break }
}
if {$gate eq "" || $flop eq ""} { error "checks_gates_sync: no second-level gate or no synchronizer stage" }
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$gate findITerm GCLK] getNet]
puts "checks_gates_sync: [$flop getName] clocked by [$gate getName]"
