# release 2.0 on release 1.0's outline, macro places and pins
# The core is release 1.0's, so the die, macro places and grid repeat; the smaller
# netlist starts below 54% and the room goes to spares and buffers.
set core_size {148.23 222.48}
set pin_lef views/mgw.lef

# The banks behind inferred gates share a leaf, so a run of first stages can sit
# where a chain would be cut; the cut then goes to the nearest allowed place. The
# placement stitch, too, ends no chain on a synchronizer's first stage.
set scan_cut_nearest 1
set scan_end_rule 1

# pins as the committed abstract of release 1.0 has them
proc place_block_pins {} {
  set lef [open $::pin_lef]
  set pin ""
  set layer ""
  set placed 0
  foreach line [split [read $lef] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1]; set layer "" }
      LAYER { set layer [lindex $words 1] }
      RECT {
        set bterm [$::block findBTerm $pin]
        if {$bterm eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
        lassign [lrange $words 1 4] x0 y0 x1 y1
        place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
          -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
      }
      END { if {[lindex $words 1] eq $pin} { set pin "" } }
    }
  }
  close $lef
  set signals 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} { incr signals }
  }
  if {$placed != $signals} {
    error "$::pin_lef places $placed pins, the design has $signals"
  }
  puts "floorplan: $placed pins placed as in $::pin_lef"
}

proc floorplan_extra {} {
  # inferred gates: test enable on scan_en, as for the regional gates
  set scan_enable [[$::block findBTerm scan_en] getNet]
  set gates 0
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {^clockgate\$} [$inst getName]]} continue
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
  puts "floorplan: $gates inferred clock gates take scan_en"

  source flow/base2/spares.tcl
  insert_spares
  global_connect
}

# Each inferred gate is sized for its bank before the tree is built, so that it
# drives the bank itself as a leaf buffer would and the builder balances it with
# the rest of the tree.
proc cts_before_tree {} {
  set db [ord::get_db]
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {^clockgate\$} [$inst getName]]} continue
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} { incr sinks }
    }
    $inst swapMaster [$db findMaster ICGx[expr {$sinks <= 16 ? 3 : 4}]_ASAP7_75t_SL]
  }
}

# The builder still hangs a cluster buffer below most gates. Where a gate drives one
# buffer alone, the gate takes its place: the buffer goes, and the gate's size and
# threshold are chosen so that its bank's clock arrives as it did through the buffer.
proc cts_after_tree {} {
  set db [ord::get_db]
  estimate_parasitics -placement
  set targets {}
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {^clockgate\$} [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set buffer [[lindex $loads 0] getInst]
    set sinks {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    lappend targets [list $inst $buffer $sinks [mean_clock_arrival $sinks]]
  }
  foreach target $targets {
    lassign $target inst buffer sinks
    set leaf [[$buffer findITerm Y] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $gated
    }
    odb::dbNet_destroy $leaf
  }
  estimate_parasitics -placement
  set error_sum 0.0
  foreach target $targets {
    lassign $target inst buffer sinks arrival
    set best ""
    foreach size {2 3 4 5} {
      foreach vt {R L SL} {
        $inst swapMaster [$db findMaster ICGx${size}_ASAP7_75t_$vt]
        set miss [expr {abs([mean_clock_arrival $sinks] - $arrival)}]
        if {$best eq "" || $miss < [lindex $best 1]} { set best [list ICGx${size}_ASAP7_75t_$vt $miss] }
      }
    }
    $inst swapMaster [$db findMaster [lindex $best 0]]
    set error_sum [expr {$error_sum + [lindex $best 1]}]
  }
  puts [format "clock tree: %d inferred gates drive their banks in place of a leaf buffer, arrival kept within %.1f ps on average" \
    [llength $targets] [expr {[llength $targets] ? $error_sum / [llength $targets] : 0}]]
}

proc mean_clock_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]}]
  }
  expr {$total / [llength $iterms]}
}

# Hold repair may take the kit's delay cells, so that one cell sized for the
# deficit replaces a chain of buffers, most of all at the macro inputs.
# Timing repair after the tree removes buffers that it finds on data paths, and the
# scan clock's balance buffers are data in the functional mode, so they are held.
proc cts_before_repair {} {
  set balance [get_cells -quiet clkbuf_scan_*]
  if {![llength $balance]} { error "no scan clock balance buffers before timing repair" }
  set_dont_touch $balance
  foreach cell $balance { [sta::sta_to_db_inst $cell] setDoNotTouch 1 }
}

proc cts_before_hold {} {
  if {![llength [get_cells -quiet clkbuf_scan_*]]} { error "the scan clock balance buffers are gone" }
  unset_dont_use {HB*xp67_ASAP7_75t_*}
}

# On the global routes hold is repaired only where it fails; the margin is left to
# the rounds on the extracted wires, which size each string for its deficit. At a
# margin of 0 the repair still pads ends that meet hold narrowly (1,076 cells in
# run 015's first build), which a margin just under 0 leaves out.
proc route_before_hold {} {
  if {![llength [get_cells -quiet clkbuf_scan_*]]} { error "the scan clock balance buffers are gone" }
  unset_dont_use {HB*xp67_ASAP7_75t_*}
  set ::hold_margin -0.1
}

# delay cells for a hold deficit in ps after routing, and their delay at FF: the
# smallest that covers it, or a chain of the largest
proc hold_cells {deficit} {
  set db [ord::get_db]
  set cells {}
  set added 0.0
  while {$deficit - $added > 34.0} {
    lappend cells [$db findMaster HB4xp67_ASAP7_75t_R]
    set added [expr {$added + 34.0}]
  }
  foreach {size delay} {1 11.0 2 18.0 3 25.0 4 34.0} {
    if {$delay >= $deficit - $added} {
      lappend cells [$db findMaster HB${size}xp67_ASAP7_75t_R]
      return [list $cells [expr {$added + $delay}]]
    }
  }
}

# Where an end that misses hold after routing is driven by a delay cell of an
# earlier repair that drives it alone, a larger cell in its place covers the
# deficit without a new one. In the first layout with early macro clocks, 275 of
# the 449 cells that the rounds on the extracted wires added sat right behind such
# a cell, most of them the smallest delay cell (run 017).
proc hold_resize {iterm deficit} {
  set net [$iterm getNet]
  set driver NULL
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver $other } elseif {[$other isInputSignal]} { incr loads }
  }
  if {$driver eq "NULL" || $loads != 1} { return 0 }
  set inst [$driver getInst]
  if {![regexp {^hold[0-9]+$|_hold_[0-9]+_[0-9]+$} [$inst getName]]} { return 0 }
  set delays {BUFx2_ASAP7_75t_R 9.0 HB1xp67_ASAP7_75t_R 11.0 HB2xp67_ASAP7_75t_R 18.0 HB3xp67_ASAP7_75t_R 25.0 HB4xp67_ASAP7_75t_R 34.0}
  set master [[$inst getMaster] getName]
  if {![dict exists $delays $master]} { return 0 }
  set now [dict get $delays $master]
  foreach size {1 2 3 4} {
    set larger HB${size}xp67_ASAP7_75t_R
    if {[dict get $delays $larger] - $now >= $deficit} {
      $inst swapMaster [[ord::get_db] findMaster $larger]
      return 1
    }
  }
  return 0
}

# A macro's origin lies up to 76 um from its input pins, and a delay cell placed
# there drove the wire to the pin at 0.325 ns of slew (limit 0.32) in run 015's
# first sign-off. Delay cells go to the pin itself.
proc hold_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [[$iterm getInst] getLocation]
  }
  return [list $x $y]
}

# early macro clocks
# In release 2.0's first layout the buffer and staging macros were clocked level
# with the registers, and 982 of its 2,261 hold buffers sat at their inputs (run
# 015). Each macro clock whose inputs miss the repair margin is taken instead from
# a higher level of its region's tree, through a tap buffer beside that level's
# driver. Of the levels and macro buffer sizes below the regional gate, the latest
# arrival that gives the inputs macro_clock_hold ps of hold is chosen, or else the
# one with the most hold. A choice must stay within macro_clock_skew ps of the
# latest register of its domain at SS (skew limit 80 ps), and keep
# macro_clock_setup ps of setup at the inputs and macro_clock_slew ps of slew at
# the macro buffer. Timing repair after the tree shortens some of these paths, so
# the aim is above the margin: the tree stage added 1,252 hold buffers with an aim
# of 10 ps and 1,114 with 25 ps, against 1,761 in run 015 (run 017).
set macro_clock_skew 70.0
set macro_clock_setup 60.0
set macro_clock_slew 50.0
set macro_clock_margin 10.0
set macro_clock_hold 25.0

proc macro_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc macro_clock_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the input nets of the tree levels above a net, up to the output of its regional
# gate, and that gate's name
proc macro_clock_levels {net} {
  set levels {}
  while 1 {
    set driver [macro_clock_driver $net]
    if {$driver eq "NULL"} { error "clock net [$net getName] has no driver below a regional gate" }
    set inst [$driver getInst]
    if {[regexp {^u_[a-z_]+_gate\.u_icg$} [$inst getName]]} {
      return [list $levels [$inst getName]]
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      error "clock net [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName]) below its regional gate"
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      error "clock net [$net getName] is driven by an inverter below its regional gate"
    }
    set net [[$inst findITerm A] getNet]
    lappend levels $net
  }
}

proc macro_clock_state {buffer pin inputs} {
  estimate_parasitics -placement
  set hold inf
  set setup inf
  foreach iterm $inputs {
    set sta_pin [macro_clock_pin $iterm]
    set hold [expr {min($hold, [get_property $sta_pin slack_min])}]
    set setup [expr {min($setup, [get_property $sta_pin slack_max])}]
  }
  set slew [get_property [get_pins [$buffer getName]/A] slew_max]
  list [get_property [macro_clock_pin $pin] arrival_max_rise] $hold $setup $slew
}

proc cts_after_macro_clocks {} {
  set db [ord::get_db]
  read_sdc constraints/mgw_func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # latest register clock arrival at SS in each domain
  set latest {}
  foreach clock {noc_clk mem_clk} {
    set last -inf
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
      set last [expr {max($last, $arrival)}]
    }
    dict set latest $clock $last
  }
  set domain_of {u_read_gate noc_clk u_write_gate noc_clk u_mover_gate noc_clk u_stage_gate noc_clk
    u_mem_read_gate mem_clk u_mem_write_gate mem_clk}

  set row [expr {round(0.27 * [$::block getDbUnitsPerMicron])}]
  set taps 0
  foreach buffer [$::block getInsts] {
    if {![regexp {^clkbuf_macro_(\d+)$} [$buffer getName] -> index]} continue
    set pin NULL
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set pin $iterm }
    }
    set macro [$pin getInst]
    set inputs {}
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[lsearch -exact {clk wclk rclk} [[$iterm getMTerm] getName]] >= 0} continue
      lappend inputs $iterm
    }
    # only the inputs timed against this clock pin
    set timed {}
    foreach iterm $inputs {
      set name [[$iterm getMTerm] getName]
      set side [expr {[string match w* [[$pin getMTerm] getName]] ? "w" : ([string match r* [[$pin getMTerm] getName]] ? "r" : "")}]
      if {$side eq "" || [string match ${side}* $name]} { lappend timed $iterm }
    }
    set parent [[$buffer findITerm A] getNet]
    lassign [macro_clock_levels $parent] levels gate
    set clock [dict get $domain_of [lindex [split $gate .] 0]]
    set earliest [expr {[dict get $latest $clock] - $::macro_clock_skew}]
    set master [[$buffer getMaster] getName]
    set start [macro_clock_state $buffer $pin $timed]
    lassign $start arrival hold setup slew
    set name "[$macro getName]/[[$pin getMTerm] getName]"
    if {$hold >= $::macro_clock_margin} {
      puts [format "macro clock %s: %.1f ps at SS, hold %.1f ps, kept" $name $arrival $hold]
      continue
    }
    set choices [list [list $arrival $hold $setup $slew -1 $master]]
    # a tap buffer beside the driver of each higher level, driving the macro buffer
    set tap [odb::dbInst_create $::block [$db findMaster BUFx12f_ASAP7_75t_SL] clkbuf_macro_tap_$index]
    set tap_net [odb::dbNet_create $::block clknet_macro_tap_$index]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $tap_net
    $tap setPlacementStatus PLACED
    set level 0
    foreach net $levels {
      lassign [[macro_clock_driver $net] getAvgXY] found x y
      $tap setLocation $x [expr {$y + $row}]
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $net
      foreach size {BUFx12f BUFx8 BUFx6f BUFx4} {
        $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_SL]
        lappend choices [concat [macro_clock_state $buffer $pin $timed] $level ${size}_ASAP7_75t_SL]
      }
      incr level
    }
    # the choice: the latest arrival that meets the margin, else the most hold
    set best ""
    foreach choice $choices {
      lassign $choice arrival hold setup slew
      if {$arrival < $earliest || $setup < $::macro_clock_setup || $slew > $::macro_clock_slew} continue
      if {$best eq ""} { set best $choice; continue }
      set best_hold [lindex $best 1]
      if {$hold >= $::macro_clock_hold} {
        if {$best_hold < $::macro_clock_hold || $arrival > [lindex $best 0]} { set best $choice }
      } elseif {$best_hold < $::macro_clock_hold && $hold > $best_hold} {
        set best $choice
      }
    }
    if {$best eq ""} { set best [lindex $choices 0] }
    lassign $best arrival hold setup slew level size
    $buffer swapMaster [$db findMaster $size]
    if {$level < 0} {
      $input disconnect
      $input connect $parent
      odb::dbInst_destroy $tap
      odb::dbNet_destroy $tap_net
      puts [format "macro clock %s: %.1f ps at SS, hold %.1f ps, no earlier choice within the bounds, kept" \
        $name $arrival $hold]
      continue
    }
    set net [lindex $levels $level]
    lassign [[macro_clock_driver $net] getAvgXY] found x y
    $tap setLocation $x [expr {$y + $row}]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
    incr taps
    puts [format "macro clock %s: %.1f ps at SS (was %.1f, earliest allowed %.1f), hold %.1f ps (was %.1f), setup %.1f ps, slew %.1f ps; from %s through clkbuf_macro_tap_%d and a %s" \
      $name $arrival [lindex $start 0] $earliest $hold [lindex $start 1] $setup $slew [$net getName] $index $size]
  }
  estimate_parasitics -placement
  puts "clock tree: $taps macro clock pins taken from a higher level of their region's tree"
}
