# the six regional gates are enabled for ever by a tie cell, so nothing stops at idle

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] gates_on_tie]
set high [odb::dbNet_create $block gates_on_high]
[$tie findITerm H] connect $high
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![regexp {^u_(read|write|mover|stage|mem_read|mem_write)_gate\.} [$inst getName]]} continue
  set enable [$inst findITerm ENA]
  $enable disconnect
  $enable connect $high
  lassign [$inst getLocation] x y
  puts "[$inst getName] enabled for ever"
}
$tie setLocation $x $y
$tie setPlacementStatus PLACED

write_def $::env(CASE_DEF_OUT)
write_verilog $::env(CASE_NETLIST)
