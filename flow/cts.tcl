set stage_database $::env(BUILD)/3_place.odb
source flow/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]
proc dbu_of {value} { expr {round($value * [$::block getDbUnitsPerMicron])} }

# root muxes and regional gates
# The floorplan fixes them at the middle of the south edge; a tree below a gate that
# has moved away would start late and eat the wake path.
set fixed 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(noc|mem|apb)_mux\.u_mux$|^u_[a-z_]+_gate\.u_icg$} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    incr fixed
  }
}
if {$fixed != 9} {
  error "expected 3 root muxes and 6 regional gates fixed by the floorplan, found $fixed"
}

# macro clock pins
# The tree builder would balance the register files and the staging store on a macro
# tree of their own, which reaches them well before the registers. Their clock pins
# are taken off before the tree is built and joined to the register tree after.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# tree in SLVT
# The latest sinks lie at the north edge, about 220 um from the gates at the south
# edge. With LVT buffers, muxes and gates the tree reached 352 ps there on sign-off's
# extraction (run 008), against the limit of 350; in SLVT it reaches about 290 ps
# (run 009). The tree adds about 700 cells to the SLVT share.
foreach inst [$block getInsts] {
  if {[regexp {^u_(noc|mem|apb)_mux\.u_mux$} [$inst getName]]} { $inst swapMaster [$db findMaster AO22x2_ASAP7_75t_SL] }
  if {[regexp {^u_[a-z_]+_gate\.u_icg$} [$inst getName]]} { $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL] }
}

# A slew aim of 50 ps at SS keeps each level lightly loaded, which gives a shorter
# tree than fewer levels near the 60 ps limit at typical.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
if {[llength [info procs cts_before_tree]]} {
  cts_before_tree
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list $clock_buffers \
  -max_skew 45 -max_slew 50
if {[llength [info procs cts_after_tree]]} {
  cts_after_tree
}

# The tree builder buffers the port ahead of each root mux, although the mux sits at
# the pin; the buffer only adds delay, so the mux takes the port again.
foreach domain {noc mem apb} {
  set input [[$block findInst u_${domain}_mux.u_mux] findITerm A1]
  set driver [driver_of [$input getNet]]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set buffer [$driver getInst]
  set port_net [[$buffer findITerm A] getNet]
  if {[llength [$port_net getBTerms]] != 1} continue
  set buffered [$input getNet]
  $input disconnect
  $input connect $port_net
  if {[llength [$buffered getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffered
  }
}

# leaf nets below a clock net, through the tree's buffers but not through a gate
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

# Each macro clock pin loads a leaf with 25 fF and sits up to 30 um from it, so it
# gets a buffer of its own beside its pin, driven from the level above that leaf.
# A BUFx6f took 63 ps into the pin and made the staging macros the latest sinks
# (run 008); a BUFx12f brings them level with the registers. Taken from two levels
# above, the added wire load made the registers behind those levels later (run 009).
set index 0
foreach pair $macro_clocks {
  lassign $pair iterm net
  lassign [$iterm getAvgXY] found px py
  set best NULL
  set best_distance inf
  foreach leaf [leaf_nets $net] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found dx dy
    if {!$found} continue
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "no leaf of [$net getName] for [[$iterm getInst] getName]" }
  set parent [[[$best getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] clkbuf_macro_$index]
  set leaf [odb::dbNet_create $block clknet_macro_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  $buffer setLocation [expr {$px - [dbu_of 2.0]}] $py
  $buffer setPlacementStatus PLACED
  puts [format "clock pin %s/%s from %s through clkbuf_macro_%d" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$parent getName] $index]
  incr index
}
if {[llength [info procs cts_after_macro_clocks]]} {
  cts_after_macro_clocks
}
global_connect
detailed_placement

# scan clock balance
# In shift mode scan_clk drives all three trees through the root muxes, so a path
# between two functional domains is timed as a path of one clock, and the difference
# between the trees' insertion delays is skew on it: the sign-off of run 005 found
# hold misses of up to 96 ps from apb registers into noc ones in shift mode, and the
# flow's hold repair in that mode put long buffer chains onto crossing paths that
# the functional mode times. Clock buffers on scan_clk ahead of the muxes of the
# shorter trees make up the difference; the functional clocks do not pass them.
read_sdc constraints/mgw_func.sdc
set_propagated_clock [all_clocks]
set domain_pins {}
foreach domain {noc mem apb} {
  dict set domain_pins $domain [all_registers -clock ${domain}_clk -clock_pins]
}
# shift mode on top of the functional constraints: the muxes take scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_case_analysis 1 [get_ports scan_mode]
set_propagated_clock [get_clocks scan_clk]

proc mean_scan_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF" || $late eq "-INF"} continue
    set total [expr {$total + $late}]
    incr count
  }
  if {$count == 0} { error "no scan_clk arrival at the clock pins of a domain" }
  return [expr {$total / $count}]
}

set balance_buffer BUFx4_ASAP7_75t_SL
set balance_index 0
estimate_parasitics -placement
set noc_mean [mean_scan_arrival [dict get $domain_pins noc]]
foreach domain {mem apb} {
  set mux_input [[$block findInst u_${domain}_mux.u_mux] findITerm B1]
  lassign [[$mux_input getInst] getLocation] mux_x mux_y
  set added 0
  while 1 {
    set mean [mean_scan_arrival [dict get $domain_pins $domain]]
    set short [expr {$noc_mean - $mean}]
    # stop within half a buffer's delay of the noc tree
    if {$added > 0} {
      set step [expr {($mean - $previous) }]
    } else {
      set step 14.0
    }
    if {$short < $step / 2.0 || $added >= 40} break
    set previous $mean
    # one more buffer right ahead of the mux input
    set net [$mux_input getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $balance_buffer] clkbuf_scan_${domain}_$balance_index]
    set next [odb::dbNet_create $block clknet_scan_${domain}_$balance_index]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $mux_input disconnect
    $mux_input connect $next
    $buffer setLocation [expr {$mux_x + [dbu_of [expr {0.3 * $added}]]}] [expr {$mux_y + [dbu_of 2.16]}]
    $buffer setPlacementStatus PLACED
    incr balance_index
    incr added
    estimate_parasitics -placement
  }
  puts [format "scan clock balance: %s tree %.1f ps mean at SS against noc %.1f ps, %d buffers ahead of its mux" \
    $domain [mean_scan_arrival [dict get $domain_pins $domain]] $noc_mean $added]
}
unset_case_analysis [get_ports scan_mode]
delete_clock [get_clocks scan_clk]
global_connect
detailed_placement

# scan chains by clock leaf
source flow/scan_restitch.tcl

# constraints again, against the built tree
set ::clock_tree_built 1
read_sdc constraints/mgw_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max > $build/reports/4_cts_before_repair.rpt
report_worst_slack -min >> $build/reports/4_cts_before_repair.rpt

# setup, then hold at both corners
# Each macro input wants about 50 ps of hold; the margin covers the difference
# between the estimate and the extracted wires.
if {[llength [info procs cts_before_repair]]} {
  cts_before_repair
}
repair_timing -setup
if {[llength [info procs cts_before_hold]]} {
  cts_before_hold
}
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts_skew.rpt
report_clock_latency > $build/reports/4_cts_latency.rpt
report_worst_slack -max > $build/reports/4_cts_slack.rpt
report_worst_slack -min >> $build/reports/4_cts_slack.rpt
report_tns >> $build/reports/4_cts_slack.rpt
report_checks -path_delay max -group_path_count 10 > $build/reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 > $build/reports/4_cts_hold_paths.rpt
report_design_area > $build/reports/4_cts_area.rpt

write_db $build/4_cts.odb
write_def $build/4_cts.def
