# copy of an abstract with one signal pin moved by one M4 track
lassign $argv original damaged
set source [open $original]
set lines [split [read $source] "\n"]
close $source
set in_pin 0
set moved 0
set kept {}
foreach line $lines {
  if {[regexp {^\s*PIN noc_in_flit\[0\]\s*$} $line]} { set in_pin 1 }
  if {$in_pin && !$moved && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$} $line -> head x1 y1 x2 y2 tail]} {
    set line [format "%s%s %.3f %s %.3f%s" $head $x1 [expr {$y1 + 0.048}] $x2 [expr {$y2 + 0.048}] $tail]
    set moved 1
  }
  lappend kept $line
}
if {!$moved} { error "views_pin_moved: no shape of noc_in_flit\[0\] in $original" }
file delete $damaged
set sink [open $damaged w]
puts -nonewline $sink [join $kept "\n"]
close $sink
puts "views_pin_moved: noc_in_flit\[0\] moved up by 0.048 um"
