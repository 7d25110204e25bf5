# scan flops
# Every flop becomes the scan flop of its size and threshold under the same name,
# with SE on scan_en; SI is joined by the stitch after the first global placement.
# The scan flop has two more pins, so the instance is made anew rather than swapped.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "[$inst getName] is a [$master getName], which has no scan flop"
  }
}
puts "scan: $swapped flops swapped"
