# every hold buffer takes a name outside the flow's two patterns

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$|^eco_[0-9a-z_]+_hold_[0-9]+_[0-9]+$} $name]} {
    $inst rename buffer_$name
  }
}
