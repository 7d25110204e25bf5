# With REV3_PLACED=1 the same netlist edit is made on the placed database of
# release 2.0.1, without wiring, for the equivalence check of CI.
set placed [expr {[info exists ::env(REV3_PLACED)] && $::env(REV3_PLACED) eq "1"}]
set stage_database $::env(REV3_BASE)/[expr {$placed ? "3_place.odb" : "6_final.odb"}]
source flow/setup.tcl
if {!$placed} {
  set ::clock_tree_built 1
  read_sdc constraints/mgw_func.sdc
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
set out $::env(REV3_BUILD)
set reports $out/reports
file mkdir $reports
source flow/rev3/query.tcl

set start_cells [cell_table $block]
set start_nets [net_table $block]

if {!$placed} {
  # new paths on release 2.0.1, before the change
  read_spef $::env(REV3_BASE)/6_final.spef
  set before_paths [rev3_paths]
  report_rev3_paths $before_paths $reports/rev3_paths_before.rpt

  global_route -start_incremental
}

# scale byte of a failed pair
# The scale is clamped - 8. Forcing clamped to 7 on a pair error gives 0xFF, so
# each clamped bit gets a gate between its flop and the scale logic: bits 0 to 2
# are forced high, bits 3 to 7 low. Each flop's QN drives an inverter whose true
# value feeds its own hold multiplexer, which keeps the flop's value, and the
# scale logic, which takes the forced value; a few scale gates take QN itself.
# The pair error then no longer masks the scale.
set pair_error [find_inst {u_mover.xform.pair_err$_DFFE_PP_}]
set pair_error_n [pin_net $pair_error QN]
set mask_gates [scale_mask_gates $pair_error_n]
set pair_error_high [spare_gate xform inv [list [list A $pair_error_n]] rev3_pair_err "pair error, true polarity"]
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [find_inst "u_mover.xform.clamped\[$bit\]\$_DFFE_PP_"]
  set clamped_n [pin_net $flop QN]
  lassign [scale_fork $flop] clamped q_loads qn_loads
  if {$bit < 3} {
    set true_gate [list or2 [list [list A $clamped] [list B $pair_error_high]] "clamped\[$bit\] high on a pair error"]
    set complement_gate [list and2 [list [list A $clamped_n] [list B $pair_error_n]] \
      "clamped\[$bit\] high on a pair error, complement"]
  } else {
    set true_gate [list and2 [list [list A $clamped] [list B $pair_error_n]] "clamped\[$bit\] low on a pair error"]
    set complement_gate [list or2 [list [list A $clamped_n] [list B $pair_error_high]] \
      "clamped\[$bit\] low on a pair error, complement"]
  }
  if {[llength $q_loads]} {
    lassign $true_gate kind inputs point
    move_loads $q_loads [spare_gate xform $kind $inputs rev3_clamped_$bit $point]
  }
  if {[llength $qn_loads]} {
    lassign $complement_gate kind inputs point
    move_loads $qn_loads [spare_gate xform $kind $inputs rev3_clamped_n_$bit $point]
  }
}
foreach gate $mask_gates {
  lassign $gate inst pin other
  retie $inst $pin [pin_net $inst $other] "scale mask: the pair error no longer clears the scale"
}

# drop flag: a taken part 0 replaced while a taken part 0 waits
# The new term take_first & open_valid & not reset is added to the flag's input.
set drop [find_inst {u_mover.queue.drop$_DFF_P_}]
set drop_gate [driver_inst [pin_net $drop D]]
check_master $drop_gate AND4x1_ASAP7_75t_R
set running [rev3_net not_reset]
set open_valid [find_inst {u_mover.queue.open_valid$_DFFE_PP_}]
set open_valid_high [inverter_output [pin_net $open_valid QN]]
set take [rev3_net take]
set part1_n [rev3_net second_n]
set group [nearest_grid $drop]
set take_first [spare_gate $group and2 [list [list A $take] [list B $part1_n]] rev3_take_first \
  "take_first: a part 0 taken"]
set replaced [spare_gate $group and3 [list [list A $take_first] [list B $open_valid_high] [list C $running]] \
  rev3_part0_replaced "a taken part 0 replaced, out of reset"]
set drop_next [spare_gate $group or2 [list [list A [pin_net $drop D]] [list B $replaced]] rev3_drop_next \
  "drop: part 1 terms or a replaced part 0"]
retie $drop D $drop_next "drop: the flag takes the new sum"

# ID bit 0: the read mux gives read_data | read_id, as bit 1 does
# The routed layout has a port buffer, and the new gate goes ahead of it. On the
# placed database the read mux drives the port itself, and the new gate goes
# between them.
set read_id [find_inst {u_apb.read_id$_SDFF_PP0_}]
set port_net [[$block findBTerm {apb_prdata[0]}] getNet]
set port_driver [driver_inst $port_net]
set id_high [rev3_net read_id]
if {[string match BUFx* [[$port_driver getMaster] getName]]} {
  set bit0 [pin_net $port_driver A]
  set id_bit [spare_gate [nearest_grid $port_driver] or2 [list [list A $bit0] [list B $id_high]] rev3_id_bit0 \
    "ID bit 0 set on a read of ID"]
  retie $port_driver A $id_bit "ID bit 0: the port buffer takes the new read mux"
} else {
  if {!$placed} { error "rev3: apb_prdata\[0\] has no port buffer in the routed layout" }
  set mux_net [odb::dbNet_create $block rev3_read_mux0]
  set mux_output [$port_net getFirstOutput]
  $mux_output disconnect
  $mux_output connect $mux_net
  set id_bit [spare_gate [nearest_grid $port_driver] or2 [list [list A $mux_net] [list B $id_high]] rev3_id_bit0 \
    "ID bit 0 set on a read of ID"]
  set gate_output [$id_bit getFirstOutput]
  set gate [$gate_output getInst]
  $gate setDoNotTouch 0
  $gate_output disconnect
  $gate_output connect $port_net
  $gate setDoNotTouch 1
  odb::dbNet_destroy $id_bit
}

if {$placed} {
  write_used_spares $out/spares_used_placed.tsv
  write_db $out/3_place_edit.odb
  puts "rev3: netlist edit on the placed database, [llength [changed_nets $block $start_nets]] nets changed"
  exit 0
}

# routing of the nets whose pins changed, on M2 to M4
set changed [changed_nets $block $start_nets]
set above {}
# A net that only gained loads keeps its wiring and gets a branch; one that lost
# a pin is routed anew, so it must lie on M2 to M4.
set restricted {}
foreach net $changed {
  set name [$net getName]
  set layers [net_layers $net]
  if {[llength [lmap layer $layers {expr {$layer in {M2 M3 M4 V1 V2 V3} ? [continue] : $layer}}]] == 0} {
    lappend restricted $net
  }
  if {![dict exists $start_nets $name] || [$net getWire] eq "NULL"} continue
  set now [net_shape $net]
  set lost [lmap pin [dict get $start_nets $name] {expr {[lsearch -exact $now $pin] < 0 ? $pin : [continue]}}]
  if {![llength $lost]} continue
  foreach layer $layers {
    if {$layer ni {M2 M3 M4 V1 V2 V3}} { lappend above "$name $layer" }
  }
  odb::dbWire_destroy [$net getWire]
}
if {[llength $above]} {
  puts "rev3: nets with wiring above M4 before the change: $above"
  error "rev3: a changed net had wiring outside M2 to M4"
}
puts "rev3: [llength $changed] nets to route on M2 to M4"

# The router moves a neighbour's wiring to make way, on any layer, whatever its
# dont_touch or wire type. For this session every other net near the change
# has its wiring turned into special wiring, which the router leaves alone; the
# change's nets are then spliced into the start layout by flow/rev3/splice.py.
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set boxes {}
foreach net $changed {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $changed $net] >= 0} continue
  set box [[$net getWire] getBBox]
  if {$box eq "NULL"} continue
  foreach near $boxes {
    lassign $near x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    hold_wiring $net
    incr held
    break
  }
}
puts "rev3: $held nets near the change held as special wiring"

source $::env(REV3_ROUTE_HOOK)
route_layers_of_nets $changed M2 M4
global_route -end_incremental
detailed_route -output_drc $reports/rev3_drc.rpt -bottom_routing_layer M2 -no_timing

# the change's nets after routing
set outside {}
foreach net $changed {
  foreach layer [net_layers $net] {
    if {$layer ni {M2 M3 M4 V1 V2 V3}} { lappend outside "[$net getName] $layer" }
  }
}
puts "rev3: nets routed outside M2 to M4: [llength $outside] $outside"
if {[llength $outside]} { error "rev3: the router took a changed net outside M2 to M4" }
set nets_file [open $out/nets_changed.txt w]
foreach net $changed { puts $nets_file [list [$net getName] [net_layers $net]] }
close $nets_file
set rewired_file [open $out/pins_rewired.txt w]
foreach entry $::rev3_rewired { puts $rewired_file [join $entry \t] }
close $rewired_file

write_used_spares $out/spares_used.tsv
write_dead_cells $out/dead_cells.tsv
write_def $out/6_1_route.def
