# settings and layout that break the floorplan and scan targets

set core_aspect 1.0
set top_routing_layer M9

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { set regfile $inst }
}
$regfile setPlacementStatus PLACED
$regfile setOrient MY

set pin [lindex [[$block findBTerm "noc_in_flit\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set y [$box yMin]
set x [expr {[[$block getDieArea] xMax] - $width}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]

# chain 2 is cut at its middle flop
set net [[$block findBTerm "scan_in\[2\]"] getNet]
# buffers and inverters on the way are passed through
set step 0
while {$step < 100} {
  set flop ""
  set buffer ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {[[$iterm getMTerm] getName] eq "SI"} { set flop [$iterm getInst] }
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
  }
  if {$flop ne ""} {
    set net [[$flop findITerm QN] getNet]
    incr step
  } elseif {$buffer ne ""} {
    set net [[$buffer findITerm Y] getNet]
  } else {
    error "scan chain 2 cannot be followed from scan_in\[2\]"
  }
}
set scan_out [$block findBTerm "scan_out\[2\]"]
$scan_out disconnect
$scan_out connect $net
