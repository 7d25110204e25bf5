# one gate changed: the gate nearest to the D pin of the hub's inbound credit
# register that has a dual cell is swapped for it

set dual {AND OR OR AND NAND NOR NOR NAND XOR XNOR XNOR XOR AO OA OA AO AOI OAI OAI AOI INV BUF BUF INV}

# a cell of the dual function with the same threshold and pins, of the same size if there is one
proc dual_master {old} {
  if {![regexp {^([A-Z]+?)([0-9]*)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} [$old getName] -> family inputs size vt]} { return "" }
  if {![dict exists $::dual $family]} { return "" }
  set function [dict get $::dual $family]$inputs
  set pins [lsort [lmap mterm [$old getMTerms] { $mterm getName }]]
  set found ""
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {![string match "${function}x*_ASAP7_75t_$vt" [$master getName]]} continue
      if {[lsort [lmap mterm [$master getMTerms] { $mterm getName }]] ne $pins} continue
      if {$found eq "" || [$master getName] eq "${function}x${size}_ASAP7_75t_$vt"} { set found $master }
    }
  }
  return $found
}

foreach inst [$block getInsts] {
  if {[string match {u_hub.noc_in_credit*} [$inst getName]]} { set flop $inst }
}
if {![info exists flop]} { error "no inbound credit register in the placed design" }

# walk back from the D pin, nearest gates first
set pins [list [$flop findITerm D]]
set gate ""
while {$gate eq "" && [llength $pins]} {
  set pin [lindex $pins 0]
  set pins [lrange $pins 1 end]
  foreach iterm [[$pin getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] isSequential]} continue
    set new [dual_master [$driver getMaster]]
    if {$new ne ""} {
      set gate $driver
      break
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pins $input }
    }
  }
}
if {$gate eq ""} { error "no gate with a dual drives [$flop getName]" }

set old [$gate getMaster]
$gate swapMaster $new
puts "lec_bad_gate: [$gate getName] [$old getName] -> [$new getName], in the cone of [$flop getName]"
