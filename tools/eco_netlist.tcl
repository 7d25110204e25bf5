# The router's own functional ECO: registers, macros and ports take on the
# signals of the new netlist, cells that still serve stay, and new cells get a
# place nearby, which detailed placement then makes legal.
proc eco_take_netlist {netlist} {
  set changed [update_netlist $netlist]
  puts "eco: $changed nets have other pins"
}
