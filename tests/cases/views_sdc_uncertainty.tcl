# copy of a hand-off SDC whose noc_clk setup uncertainty is left out
lassign $argv original damaged
set source [open $original]
set text [read $source]
close $source
if {![regsub -line {^set_clock_uncertainty -setup \S+ noc_clk\n} $text {} text]} {
  error "views_sdc_uncertainty: $original sets no setup uncertainty on noc_clk"
}
file delete $damaged
set sink [open $damaged w]
puts -nonewline $sink $text
close $sink
puts "views_sdc_uncertainty: the setup uncertainty of noc_clk left out"
