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
