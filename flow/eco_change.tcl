set stage_database $::env(ECO_BASE)/6_final.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/mgw_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_build $::env(ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports

# cells and nets of the release
proc cell_table {block} {
  set table {}
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

proc net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getMaster] $x $y]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list port [$bterm getName]]
  }
  lsort $pins
}

proc net_table {block} {
  set table {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set table [$net getName] [net_shape $net]
  }
  return $table
}

proc is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

set start_cells [cell_table $block]
set start_nets [net_table $block]

# fill makes room for the new cells and is placed again at the end
set fill_removed 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: $fill_removed fill cells removed"

# the new logic
global_route -start_incremental
source $::env(ECO_NETLIST_HOOK)
eco_take_netlist $::env(ECO_NETLIST)

# A net of the release that the change gave more than three new loads keeps its
# timing: the new loads get a buffer of their own, placed beside the driver so that
# the release's wire grows little.
set buffered 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $start_cells [[$driver getInst] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [dict exists $start_cells [[$iterm getInst] getName]]} continue
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  if {[llength $loads] <= 3} continue
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set location [list [expr {$driver_x / double($units)}] [expr {$driver_y / double($units)}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -location $location \
    -buffer_name eco_load_buffer_$buffered -net_name eco_load_net_$buffered
  puts "eco: [llength $loads] new loads of [$net getName] buffered"
  incr buffered
}

# every output port keeps a buffer, as the release has it
set outputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [dict exists $start_cells [[$driver getInst] getName]]} continue
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [get_nets -of_objects [get_ports [$bterm getName]]] \
    -buffer_name eco_output_buffer_$outputs -net_name eco_output_net_$outputs
  puts "eco: output [$bterm getName] buffered"
  incr outputs
}

# placement of the new cells; every cell of the release is locked where it is
set new_cells {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend new_cells $inst
    $inst setPlacementStatus PLACED
    continue
  }
  dict set held $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
puts "eco: [llength $new_cells] new cells to place"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held $name]} {
    $inst setPlacementStatus [dict get $held $name]
  }
}
check_placement

# routing of the nets whose pins changed or moved
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_shape $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "eco: [llength $rerouted] nets to route"
set nets_file [open $eco_build/eco_nets_rerouted.txt w]
foreach name $rerouted { puts $nets_file [list $name] }
close $nets_file
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer

# fill again, as the release's final stage does
filler_placement [concat {*}[lmap vt {R L SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt}]]
global_connect
check_placement

# the release's cells and the new ones, for the timing round
set table [open $eco_build/eco_cells_start.txt w]
dict for {name entry} $start_cells {
  if {![string match FILLER_* $name]} { puts $table [list $name {*}$entry] }
}
close $table

# routed layout, saved before extraction, which drops the router's patches
write_db $eco_build/6_1_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/6_1_eco.spef
