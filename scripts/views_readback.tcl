source flow/views_common.tcl
set check $::env(VIEW_CHECK)
set folder $::env(CHECK_FOLDER)
file mkdir $folder

proc verdict {ok text} {
  global check
  if {$ok} {
    puts "PASS views_$check: $text"
    exit 0
  }
  puts "FAIL views_$check: $text"
  exit 1
}

proc read_text {file} {
  if {![file readable $file]} { verdict 0 "$file cannot be read" }
  set source [open $file]
  set text [read $source]
  close $source
  return $text
}

proc numeric {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# ports and their clocks as the hand-off SDC budgets them
proc budgeted_ports {text} {
  set clocks {}
  foreach line [split $text "\n"] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> direction clock port]} {
      if {![dict exists $clocks $port] || $clock ni [dict get $clocks $port]} { dict lappend clocks $port $clock }
    }
  }
  return $clocks
}

# every budgeted port against its clock's edge at the port, with no reference register
proc zero_port_delays {clocks} {
  dict for {port names} $clocks {
    set add {}
    foreach clock $names {
      if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock [get_clocks $clock] {*}$add [get_ports $port]
      } else {
        set_output_delay 0 -clock [get_clocks $clock] {*}$add [get_ports $port]
      }
      set add -add_delay
    }
  }
}

# layer and corners of each box, sorted
proc shapes {boxes} {
  lsort [lmap box $boxes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}

# arrival at the end of the latest or earliest path to a port, constrained or not
proc path_arrival {port side} {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $side -unconstrained -group_path_count 1] 0]
  if {$path eq ""} { return none }
  get_property [lindex [get_property $path points] end] arrival
}

# setup and hold slack of each input, latest and earliest clock-to-output time of each output
proc port_timing {clocks file} {
  set sink [open $file w]
  dict for {port names} $clocks {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      set values [list setup [get_property $object slack_max] hold [get_property $object slack_min]]
    } else {
      set values [list late [path_arrival $port max] early [path_arrival $port min]]
    }
    foreach {kind value} $values {
      puts $sink [format "%s\t%s\t%s" $port $kind [expr {[numeric $value] ? [format %.3f $value] : "none"}]]
    }
  }
  close $sink
}

set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set sdc_text [read_text $views/mgw_$mode.sdc]

switch $check {
  sdc {
    # The SDC stands alone: it sources no file, names no path of this machine and
    # calls no helper, and read in a fresh session on the netlist and SPEF views it
    # times every clock as the constraints did on the layout.
    foreach {pattern what} {{(?n)^\s*source\s} "sources a file" {at_mean_arrival|mean_clock_arrival} "calls the sign-off helper"
                            {(/opt/|/work/|/var/|/tmp/|build/)} "names a path"} {
      if {[regexp $pattern $sdc_text]} { verdict 0 "views/mgw_$mode.sdc $what" }
    }
    set corners {ss ff}
    read_view_libraries $corners
    read_verilog $views/mgw.v
    link_design mgw
    foreach view_corner $corners { read_spef -corner $view_corner $views/mgw.spef }
    if {[catch {read_sdc $views/mgw_$mode.sdc} message]} { verdict 0 "mgw_$mode.sdc was not read: $message" }
    set expected [string trim [read_text $views/mgw_${mode}_slack.tsv]]
    set found [string trim [join [worst_slacks $corners] "\n"]]
    set sink [open $folder/sdc_$mode.tsv w]
    puts $sink $found
    close $sink
    if {$expected eq ""} { verdict 0 "no slack was recorded from the constraints" }
    if {$found ne $expected} {
      foreach want [split $expected "\n"] got [split $found "\n"] {
        if {$want ne $got} { verdict 0 "the $mode SDC times otherwise: constraints '$want', SDC '$got'" }
      }
    }
    verdict 1 "the $mode SDC reads back alone and gives the same worst setup and hold slack per clock at SS and FF ([llength [split $found "\n"]] figures)"
  }

  block {
    # the block flat from its netlist and SPEF, with the constraints of the timing
    # models and every budgeted port counted from its clock's edge at the port
    read_view_libraries [list $corner]
    read_verilog $views/mgw.v
    link_design mgw
    read_spef $views/mgw.spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set bare {}
    foreach line [lrange [split $annotation "\n"] 1 end] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} continue
      set driver [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
      set net [get_nets -quiet -of_objects $driver]
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend bare $name }
    }
    if {[llength $bare]} { verdict 0 "[llength $bare] loaded nets have no parasitics in mgw.spef, first [lindex $bare 0]" }
    set kept {}
    foreach line [split $sdc_text "\n"] {
      if {![regexp {^set_(driving_cell|input_delay|output_delay) } $line]} { lappend kept $line }
    }
    set sink [open $folder/block_$mode.sdc w]
    puts $sink [join $kept "\n"]
    close $sink
    read_sdc $folder/block_$mode.sdc
    set clocks [budgeted_ports $sdc_text]
    zero_port_delays $clocks
    port_timing $clocks $folder/ports_${mode}_${corner}_block.tsv
    verdict 1 "[dict size $clocks] ports timed flat at [string toupper $corner]"
  }

  model {
    # a wrapper that holds the block as a macro from its abstract and timing model
    set library $views/mgw_${mode}_$corner.lib
    read_text $library
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/mgw.lef
    read_liberty $library
    set master [[ord::get_db] findMaster mgw]
    if {$master eq "NULL"} { verdict 0 "views/mgw.lef has no macro mgw" }
    set buses {}
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] in {POWER GROUND}} continue
      set name [$terminal getName]
      set direction [string tolower [$terminal getIoType]]
      if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set directions $base $direction
      } else {
        dict set buses $name {}
        dict set directions $name $direction
      }
    }
    set declarations {}
    set connections {}
    dict for {name bits} $buses {
      set range ""
      if {[llength $bits]} { set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " }
      lappend declarations "  [dict get $directions $name] $range$name;"
      lappend connections "    .$name\($name\)"
    }
    set sink [open $folder/wrapper.v w]
    puts $sink "module mgw_wrapper ([join [dict keys $buses] {, }]);"
    puts $sink [join $declarations "\n"]
    puts $sink "  mgw u_block ("
    puts $sink [join $connections ",\n"]
    puts $sink "  );"
    puts $sink "endmodule"
    close $sink
    read_verilog $folder/wrapper.v
    link_design mgw_wrapper

    # The clocks, port loads and derates of the hand-off SDC, as the top would set
    # them. The model's delay arcs are written without derates and its setup and
    # hold arcs with them, and a top's derate on cell delays reaches only the first.
    set kept {}
    foreach line [split $sdc_text "\n"] {
      if {[regexp {^(create_clock|set_propagated_clock|set_clock_uncertainty|set_load) } $line]} { lappend kept $line }
      if {[regexp {^set_timing_derate } $line] && ![regexp {get_lib_cells|get_cells} $line]} { lappend kept $line }
    }
    set sink [open $folder/wrapper_$mode.sdc w]
    puts $sink [join $kept "\n"]
    close $sink
    read_sdc $folder/wrapper_$mode.sdc
    set clocks [budgeted_ports $sdc_text]
    zero_port_delays $clocks
    port_timing $clocks $folder/ports_${mode}_${corner}_model.tsv
    verdict 1 "[dict size $clocks] ports timed through [file tail $library]"
  }

  compare {
    # The model's tables interpolate over clock and input slew and over output
    # load, which leaves it some tenths of a ps off the flat block at the port's
    # own slew and load. The tolerance allows for that and no more.
    set tolerance 2.0
    set model_file $folder/ports_${mode}_${corner}_model.tsv
    set tables {}
    foreach {side file} [list block $folder/ports_${mode}_${corner}_block.tsv model $model_file] {
      foreach line [split [string trim [read_text $file]] "\n"] {
        lassign [split $line "\t"] port kind value
        dict set tables $side "$port $kind" $value
      }
    }
    if {[dict size [dict get $tables block]] == 0} { verdict 0 "the flat block gave no port timing" }
    set compared 0
    set problems {}
    set worst {}
    dict for {key block} [dict get $tables block] {
      lassign $key port kind
      if {![dict exists $tables model $key]} {
        lappend problems "$port $kind is missing from the model's timing"
        continue
      }
      set model [dict get $tables model $key]
      if {$block eq "none" && $model eq "none"} continue
      if {$block eq "none" || $model eq "none"} {
        lappend problems "$port $kind is $block flat and $model through the model"
        continue
      }
      incr compared
      set difference [expr {$model - $block}]
      if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference $port]
      }
      if {abs($difference) > $tolerance} {
        lappend problems [format "%s %s differs by %.3f ps (flat %.3f, model %.3f)" $port $kind $difference $block $model]
      }
    }
    set parts {}
    foreach kind {setup hold late early} {
      if {[dict exists $worst $kind]} { lappend parts [format "%s %+.3f ps (%s)" $kind {*}[dict get $worst $kind]] }
    }
    set summary [join $parts ", "]
    set sink [open $folder/ports_${mode}_${corner}.txt w]
    puts $sink "$compared port figures compared, worst differences: $summary"
    puts $sink [join $problems "\n"]
    close $sink
    if {$compared == 0} { verdict 0 "no port figure could be compared" }
    if {[llength $problems]} {
      verdict 0 "$mode [string toupper $corner]: [llength $problems] port figures beyond $tolerance ps, first [lindex $problems 0]"
    }
    verdict 1 "$mode [string toupper $corner]: $compared port figures within $tolerance ps; worst $summary"
  }

  abstract {
    # the abstract against the routed layout: outline, signal pins, supply straps and obstructions
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_lef $platform/lef/fakeram_256x128.lef
    if {![file readable $views/mgw.def]} { verdict 0 "$views/mgw.def cannot be read" }
    read_def $views/mgw.def
    read_text $views/mgw.lef
    read_lef $views/mgw.lef
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster mgw]
    if {$master eq "NULL"} { verdict 0 "views/mgw.lef has no macro mgw" }
    set problems {}

    set die [$block getDieArea]
    if {[$die xMin] != 0 || [$die yMin] != 0 || [$master getWidth] != [$die xMax] || [$master getHeight] != [$die yMax]} {
      lappend problems "size [$master getWidth] x [$master getHeight] against the die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    }

    set signals 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set terminal [$master findMTerm $name]
      if {$terminal eq "NULL"} {
        lappend problems "$name has no pin in the abstract"
        continue
      }
      if {[$bterm getSigType] in {POWER GROUND}} continue
      incr signals
      if {[$bterm getIoType] ne [$terminal getIoType]} {
        lappend problems "$name is [$terminal getIoType] in the abstract and [$bterm getIoType] in the layout"
      }
      set placed [shapes [concat {*}[lmap pin [$bterm getBPins] { $pin getBoxes }]]]
      set abstract [shapes [concat {*}[lmap pin [$terminal getMPins] { $pin getGeometry }]]]
      if {$placed ne $abstract} { lappend problems "$name lies at $placed in the layout and $abstract in the abstract" }
    }
    foreach terminal [$master getMTerms] {
      if {[$block findBTerm [$terminal getName]] eq "NULL" && [$terminal getSigType] ni {POWER GROUND}} {
        lappend problems "[$terminal getName] is a pin of the abstract only"
      }
    }

    # each supply pin is exactly the net's M7 straps
    foreach {net_name use} {VDD POWER VSS GROUND} {
      set terminal [$master findMTerm $net_name]
      if {$terminal eq "NULL" || [$terminal getSigType] ne $use} {
        lappend problems "$net_name is no $use pin of the abstract"
        continue
      }
      set straps {}
      foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} { lappend straps $box }
        }
      }
      set abstract [shapes [concat {*}[lmap pin [$terminal getMPins] { $pin getGeometry }]]]
      if {![llength $straps] || [shapes $straps] ne $abstract} {
        lappend problems "$net_name has [llength $straps] M7 straps in the layout and [llength $abstract] shapes in the abstract"
      }
    }

    # M1 to M7 blocked over the whole die, M8 and M9 free
    set blocked {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
        lappend blocked $layer
      }
      if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { lappend problems "the abstract blocks $layer" }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $blocked} { lappend problems "$layer is not blocked over the whole die" }
    }
    foreach terminal [$master getMTerms] {
      foreach pin [$terminal getMPins] {
        foreach box [$pin getGeometry] {
          if {[[$box getTechLayer] getName] in {M8 M9}} { lappend problems "[$terminal getName] has a shape on [[$box getTechLayer] getName]" }
        }
      }
    }

    if {$signals == 0} { lappend problems "the layout has no signal pin" }
    foreach problem [lrange $problems 0 9] { puts "  $problem" }
    if {[llength $problems]} { verdict 0 "[llength $problems] differences between views/mgw.lef and the layout, first [lindex $problems 0]" }
    verdict 1 "outline [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um and $signals signal pins as placed, VDD and VSS on their M7 straps, M1 to M7 blocked"
  }

  default {
    verdict 0 "unknown check $check"
  }
}
