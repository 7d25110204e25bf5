# netlist queries and edits of the metal-only change

set ::rev3_used {}
set ::rev3_rewired {}
set ::rev3_dead {}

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
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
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

# layers of a net's routing: wires by their metal, vias by their cut
proc net_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} { dict set layers [$layer getName] 1 }
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  lsort [dict keys $layers]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "rev3: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "rev3: [$inst getName]/$pin is on no net" }
  $iterm getNet
}

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "rev3: [$net getName] has no driving cell" }
  $driver getInst
}

proc check_master {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    error "rev3: [$inst getName] is a [[$inst getMaster] getName], not a $master"
  }
}

proc is_register {inst} {
  regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]
}

# loads of a net but the scan inputs of the chain
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI"} continue
    lappend loads $iterm
  }
  return $loads
}

# the output net of an inverter on a net; the nearest to its driver if there are several
proc inverter_output {net} {
  set best {}
  lassign [[driver_inst $net] getLocation] x y
  foreach iterm [functional_loads $net] {
    set inst [$iterm getInst]
    if {![string match INVx* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance [pin_net $inst Y]]
    }
  }
  if {![llength $best]} { error "rev3: no inverter on [$net getName]" }
  lindex $best 1
}

# registers that a net reaches through logic
proc reached_registers {net} {
  set seen {}
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set registers [$inst getName] 1
        continue
      }
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  dict keys $registers
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  error "rev3: [$inst getName] drives no net"
}

proc check_scale_only {registers what} {
  foreach register $registers {
    if {![string match {u_mover.xform.scale_data*} $register]} {
      error "rev3: $what reaches $register, which is no scale register"
    }
  }
}

# The loads of a clamped register that the scale change moves. Its QN drives one
# inverter whose output, the true value, goes to the register's own hold
# multiplexer and to the scale logic; other loads of QN go to the scale logic
# alone. Returns the true net, the loads on it that reach scale registers only, and
# the loads on QN that do; fails on a load that reaches both the register and other
# registers, or registers other than the scale bytes.
proc scale_fork {flop} {
  set own [$flop getName]
  set qn [pin_net $flop QN]
  set fork {}
  set qn_loads {}
  foreach iterm [functional_loads $qn] {
    set inst [$iterm getInst]
    if {[is_register $inst]} { error "rev3: $own QN drives the register [$inst getName]" }
    set reached [reached_registers [output_net $inst]]
    if {[lsearch -exact $reached $own] >= 0} {
      if {[llength $fork] || ![string match INVx* [[$inst getMaster] getName]]} {
        error "rev3: $own QN has no single inverter towards its own input"
      }
      set fork $inst
      continue
    }
    check_scale_only $reached "$own QN load [$inst getName]"
    lappend qn_loads $iterm
  }
  if {![llength $fork]} { error "rev3: $own QN has no inverter towards its own input" }
  set q [output_net $fork]
  set q_loads {}
  set feedback 0
  foreach iterm [functional_loads $q] {
    set inst [$iterm getInst]
    if {[is_register $inst]} { error "rev3: the true value of $own drives the register [$inst getName]" }
    set reached [reached_registers [output_net $inst]]
    if {$reached eq [list $own]} {
      incr feedback
      continue
    }
    if {[lsearch -exact $reached $own] >= 0} { error "rev3: [$inst getName] reaches $own and other registers" }
    check_scale_only $reached "$own true load [$inst getName]"
    lappend q_loads $iterm
  }
  if {$feedback != 1} { error "rev3: $own has $feedback hold multiplexers on its true value, 1 expected" }
  list $q $q_loads $qn_loads
}

# gates of the pair error that feed only scale registers: each is an AND2 of the
# error's complement and the write term
proc scale_mask_gates {pair_error_n} {
  set gates {}
  foreach iterm [functional_loads $pair_error_n] {
    set inst [$iterm getInst]
    if {[is_register $inst]} continue
    set registers [reached_registers [pin_net $inst Y]]
    set scale [lsearch -all -inline -glob $registers {u_mover.xform.scale_data*}]
    if {[llength $scale] == 0} continue
    if {[llength $scale] != [llength $registers]} {
      error "rev3: [$inst getName] feeds scale and other registers"
    }
    if {![string match AND2x* [[$inst getMaster] getName]]} {
      error "rev3: scale mask [$inst getName] is a [[$inst getMaster] getName]"
    }
    set pin [[$iterm getMTerm] getName]
    set other [expr {$pin eq "A" ? "B" : "A"}]
    lappend gates [list $inst $pin $other]
    puts "rev3: scale mask [$inst getName] reaches [llength $scale] scale registers"
  }
  if {[llength $gates] == 0} { error "rev3: no scale mask gate on [$pair_error_n getName]" }
  return $gates
}

# nets of the queue and the register file that the change reads
proc rev3_net {what} {
  set block [ord::get_db_block]
  switch $what {
    take - second_n {
      # the drop flag's part 1 term is take & second, an AND2 of take and an
      # inverter of second's complement; take comes from the ready register
      set drop_gate [driver_inst [pin_net [find_inst {u_mover.queue.drop$_DFF_P_}] D]]
      set term [driver_inst [pin_net $drop_gate C]]
      if {![string match AND2x* [[$term getMaster] getName]]} { error "rev3: drop term is a [[$term getMaster] getName]" }
      set ready_n [pin_net [find_inst {u_mover.queue.in_ready$_DFF_P_}] QN]
      set found {}
      foreach pin {A B} {
        set net [pin_net $term $pin]
        set driver [driver_inst $net]
        if {![string match INVx* [[$driver getMaster] getName]]} continue
        set before [pin_net $driver A]
        set gate [driver_inst $before]
        set inputs [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
        if {[lsearch -exact $inputs $ready_n] >= 0} {
          dict set found take $net
        } else {
          dict set found second_n $before
        }
      }
      if {![dict exists $found $what]} { error "rev3: no $what net at [$term getName]" }
      return [dict get $found $what]
    }
    not_reset {
      # The drop flag's fourth term is the queue's reset in low-true form, from a
      # tree of buffers and inverters. A branch to it must stay on M2 to M4, so the
      # copy taken is the one nearest the flag whose wiring lies there already.
      set drop [find_inst {u_mover.queue.drop$_DFF_P_}]
      set drop_gate [driver_inst [pin_net $drop D]]
      set net [pin_net $drop_gate D]
      set polarity 1
      while 1 {
        set driver [driver_inst $net]
        set master [[$driver getMaster] getName]
        if {[string match BUFx* $master]} {
        } elseif {[string match INVx* $master]} {
          set polarity [expr {!$polarity}]
        } else {
          break
        }
        set net [pin_net $driver A]
      }
      if {!$polarity} { error "rev3: the root of the reset tree has the wrong polarity" }
      lassign [$drop getLocation] x y
      set best {}
      set pending [list [list $net 1]]
      set seen {}
      while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry current high
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        if {$high && [llength [lmap layer [net_layers $current] {expr {$layer in {M2 M3 M4 V1 V2 V3} ? [continue] : $layer}}]] == 0} {
          lassign [[driver_inst $current] getLocation] dx dy
          set distance [expr {abs($dx - $x) + abs($dy - $y)}]
          if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $current] }
        }
        foreach iterm [functional_loads $current] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match BUFx* $master]} {
            lappend pending [list [pin_net $inst Y] $high]
          } elseif {[string match INVx* $master]} {
            lappend pending [list [pin_net $inst Y] [expr {!$high}]]
          }
        }
      }
      if {![llength $best]} { error "rev3: no copy of the queue's reset on M2 to M4" }
      return [lindex $best 1]
    }
    read_id {
      # read_id in true polarity: an inverter of a buffer of the flop's QN, beside bit 0's mux
      set flop_n [pin_net [find_inst {u_apb.read_id$_SDFF_PP0_}] QN]
      set port_buffer [driver_inst [[$block findBTerm {apb_prdata[0]}] getNet]]
      set mux [driver_inst [pin_net $port_buffer A]]
      lassign [$mux getLocation] x y
      set best {}
      foreach iterm [functional_loads $flop_n] {
        set buffer [$iterm getInst]
        if {![string match BUFx* [[$buffer getMaster] getName]]} continue
        foreach load [functional_loads [pin_net $buffer Y]] {
          set inverter [$load getInst]
          if {![string match INVx* [[$inverter getMaster] getName]]} continue
          lassign [$inverter getLocation] ix iy
          set distance [expr {abs($ix - $x) + abs($iy - $y)}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance [pin_net $inverter Y]]
          }
        }
      }
      if {![llength $best]} { error "rev3: no true read_id net" }
      return [lindex $best 1]
    }
  }
  error "rev3: unknown net $what"
}

# the grid cluster nearest to a cell
proc nearest_grid {inst} {
  lassign [$inst getLocation] x y
  set best {}
  foreach spare [[ord::get_db_block] getInsts] {
    set name [$spare getName]
    if {![regexp {^spare_(grid_[0-9]+_[0-9]+)_inv_1$} $name -> group]} continue
    lassign [$spare getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $group] }
  }
  lindex $best 1
}

proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

# A tie net that loses a load is routed again, so a spare is taken only where
# those ties are wired on M2 to M4.
proc ties_stay_low {inst inputs} {
  foreach input $inputs {
    set tie [[$inst findITerm [lindex $input 0]] getNet]
    if {$tie eq "NULL"} { return 0 }
    foreach layer [net_layers $tie] {
      if {$layer ni {M2 M3 M4 V1 V2 V3}} { return 0 }
    }
  }
  return 1
}

# a free spare of a kind in a group, nearest to the pins that it will serve; its
# listed inputs leave their ties, and its output drives a new net
proc spare_gate {group kind inputs net_name point} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach input $inputs {
    lassign [[driver_inst [lindex $input 1]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set best {}
  foreach inst [$block getInsts] {
    if {![regexp "^spare_${group}_${kind}_\[0-9\]+\$" [$inst getName]]} continue
    if {![spare_is_free $inst] || ![ties_stay_low $inst $inputs]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  if {![llength $best]} { error "rev3: no free $kind spare in $group" }
  set spare [lindex $best 1]

  # spares and their ties are dont_touch, so that repairs leave them; the used
  # one keeps the mark once it is wired
  $spare setDoNotTouch 0
  foreach input $inputs {
    lassign $input pin net
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_*_low_* [$tie getName]]} {
      error "rev3: [$spare getName]/$pin is not on a tie"
    }
    set held [$tie isDoNotTouch]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch $held
    $iterm connect $net
  }
  set net [odb::dbNet_create $block $net_name]
  [$spare findITerm Y] connect $net
  $spare setDoNotTouch 1
  lappend ::rev3_used [list [$spare getName] [[$spare getMaster] getName] $point]
  puts "rev3: [$spare getName] for $point"
  return $net
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc retie {inst pin net why} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::rev3_rewired [list [$inst getName] $pin [$old getName] [$net getName] $why]
}

proc changed_nets {block start_nets} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_shape $net]} continue
    lappend changed $net
  }
  return $changed
}

proc write_used_spares {path} {
  set out [open $path w]
  puts $out "# generated by flow/rev3/edit.tcl (make rev3-spares-update); do not edit"
  puts $out "instance\tmaster\tpoint"
  foreach entry [lsort -index 0 $::rev3_used] { puts $out [join $entry \t] }
  close $out
}

proc write_dead_cells {path} {
  set out [open $path w]
  puts $out "# generated by flow/rev3/edit.tcl (make rev3-spares-update); do not edit"
  puts $out "instance\tmaster\treason"
  foreach entry [lsort -index 0 $::rev3_dead] { puts $out [join $entry \t] }
  close $out
}

# paths of the change: the pair error into the scale registers, the queue's part 0
# terms into the drop flag, read_id into bit 0 of the read data
proc rev3_paths {} {
  list \
    scale [list [get_pins {u_mover.xform.pair_err$_DFFE_PP_/CLK}] [get_pins {u_mover.xform.scale_data*/D}]] \
    drop [list [get_pins {u_mover.queue.open_valid$_DFFE_PP_/CLK}] [get_pins {u_mover.queue.drop$_DFF_P_/D}]] \
    id [list [get_pins {u_apb.read_id$_SDFF_PP0_/CLK}] [get_ports {apb_prdata[0]}]]
}

proc report_rev3_paths {paths file} {
  set out [open $file w]
  foreach {name ends} $paths {
    lassign $ends from to
    foreach delay {max min} {
      set found [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1]
      set slack [expr {[llength $found] ? [get_property [lindex $found 0] slack] : "none"}]
      puts $out "$name $delay $slack"
    }
  }
  close $out
}

# a net's wiring as special wiring, shape for shape
proc hold_wiring {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
}
