# release 2.2: release 2.0.1's hook, with hold on the global routes repaired only at
# the ends that fail
source flow/base2/hook.tcl
source $::env(HOLD_REPAIR_HOOK)

# The timing repair on the global routes swaps thresholds by the thousand, which can
# leave a few ends just short of hold. Those are repaired alone, so that the stage's
# own hold repair finds none and pads none. The rounds on the extracted wires then
# size one delay cell for each end that misses their margin.
rename route_before_hold base2_route_before_hold
proc route_before_hold {} {
  base2_route_before_hold
  repair_hold_failing $::hold_margin
}

# scan clock balance, trimmed
# The balance ahead of the root muxes adds whole buffers until the tree is within
# half a buffer of the noc tree, so a tree may end up to 9 ps after it. The shift
# mode times every input port against the mean scan clock arrival, which the noc
# registers set, so each ps that the mem tree lies behind is hold to buy on every
# axi input path. The chain is set again to the length and thresholds whose mean
# arrival at SS lies nearest the noc tree's.
proc scan_balance_state {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF" || $late eq "-INF"} continue
    set total [expr {$total + $late}]
    incr count
  }
  if {$count == 0} { error "no scan_clk arrival at the clock pins of a domain" }
  expr {$total / $count}
}

proc scan_balance_chain {domain} {
  set chain {}
  set net [[[$::block findInst u_${domain}_mux.u_mux] findITerm B1] getNet]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![string match clkbuf_scan_* [[$driver getInst] getName]]} break
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# thresholds of a chain: the first count_lvt buffers in LVT, the next count_rvt in RVT
proc scan_balance_set {chain count_lvt count_rvt} {
  set db [ord::get_db]
  set index 0
  foreach buffer $chain {
    set vt [expr {$index < $count_lvt ? "L" : ($index < $count_lvt + $count_rvt ? "R" : "SL")}]
    $buffer swapMaster [$db findMaster BUFx4_ASAP7_75t_$vt]
    incr index
  }
}

proc scan_balance_trim {} {
  set domain_pins {}
  foreach domain {noc mem apb} {
    dict set domain_pins $domain [all_registers -clock ${domain}_clk -clock_pins]
  }
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_case_analysis 1 [get_ports scan_mode]
  set_propagated_clock [get_clocks scan_clk]
  estimate_parasitics -placement
  set noc_mean [scan_balance_state [dict get $domain_pins noc]]
  foreach domain {mem apb} {
    set pins [dict get $domain_pins $domain]
    set chain [scan_balance_chain $domain]
    if {![llength $chain]} { error "no scan clock balance buffers ahead of u_${domain}_mux" }
    set start [expr {[scan_balance_state $pins] - $noc_mean}]

    # the whole chain, then without its last buffer
    set choices {}
    foreach length [list [llength $chain] [expr {[llength $chain] - 1}]] {
      if {$length < [llength $chain]} {
        set last [lindex $chain end]
        set mux_input [[$::block findInst u_${domain}_mux.u_mux] findITerm B1]
        set last_net [$mux_input getNet]
        set last_place [$last getLocation]
        set last_name [$last getName]
        set last_net_name [$last_net getName]
        set previous [[$last findITerm A] getNet]
        $mux_input disconnect
        $mux_input connect $previous
        odb::dbInst_destroy $last
        odb::dbNet_destroy $last_net
        set chain [lrange $chain 0 end-1]
        estimate_parasitics -placement
      }
      for {set count_lvt 0} {$count_lvt <= $length} {incr count_lvt} {
        for {set count_rvt 0} {$count_lvt + $count_rvt <= $length} {incr count_rvt} {
          scan_balance_set $chain $count_lvt $count_rvt
          set offset [expr {[scan_balance_state $pins] - $noc_mean}]
          lappend choices [list [expr {abs($offset)}] $offset $length $count_lvt $count_rvt]
        }
      }
    }
    lassign [lindex [lsort -real -index 0 $choices] 0] miss offset length count_lvt count_rvt

    # the last buffer back where it stood, if the whole chain is chosen
    if {$length > [llength $chain]} {
      set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] $last_name]
      set net [odb::dbNet_create $::block $last_net_name]
      $net setSigType CLOCK
      set mux_input [[$::block findInst u_${domain}_mux.u_mux] findITerm B1]
      [$buffer findITerm A] connect [$mux_input getNet]
      [$buffer findITerm Y] connect $net
      $mux_input disconnect
      $mux_input connect $net
      $buffer setLocation {*}$last_place
      $buffer setPlacementStatus PLACED
      lappend chain $buffer
      estimate_parasitics -placement
    }
    scan_balance_set $chain $count_lvt $count_rvt
    set offset [expr {[scan_balance_state $pins] - $noc_mean}]
    puts [format "scan clock balance trimmed: %s tree %+.1f ps from the noc tree's mean at SS (was %+.1f), %d buffers, %d in LVT and %d in RVT" \
      $domain $offset $start $length $count_lvt $count_rvt]
  }
  unset_case_analysis [get_ports scan_mode]
  delete_clock [get_clocks scan_clk]
  read_sdc constraints/mgw_func.sdc
  set_propagated_clock [all_clocks]
  global_connect
  estimate_parasitics -placement
}

rename cts_before_repair base2_cts_before_repair
proc cts_before_repair {} {
  scan_balance_trim
  base2_cts_before_repair
}
