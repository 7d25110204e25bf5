# functional clock ports that reach a clock net, traced back through buffers,
# clock gates (their CLK pin only) and the root muxes
proc clock_sources {net} {
  set found {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend pending [[$inst findITerm CLK] getNet]
      } elseif {![$master isSequential] && ![$master isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend pending [$input getNet] }
        }
      }
    }
  }
  return [lsort -unique [lsearch -all -inline -regexp $found {^(noc|mem|apb)_clk$}]]
}

# domain of a register or macro clock pin: noc, mem or apb
proc clock_domain {iterm} {
  set ports [clock_sources [$iterm getNet]]
  if {[llength $ports] != 1} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is clocked by '$ports', not one functional clock"
  }
  return [string map {_clk ""} [lindex $ports 0]]
}
