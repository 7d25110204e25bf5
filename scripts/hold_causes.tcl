proc verdict_fail {text} {
  puts "FAIL hold_causes: $text"
  exit 1
}

foreach name {PLATFORM_DIR HOLD_DEF HOLD_SDC HOLD_MODE HOLD_FACTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { verdict_fail "$name is not set" }
}
set platform $::env(PLATFORM_DIR)
set def_file $::env(HOLD_DEF)
set sdc_file $::env(HOLD_SDC)
set mode $::env(HOLD_MODE)
set spef_file ""
if {[info exists ::env(HOLD_SPEF)]} { set spef_file $::env(HOLD_SPEF) }
foreach file [concat [list $def_file $sdc_file] $spef_file] {
  if {![file readable $file]} { verdict_fail "$file cannot be read" }
}

# layout
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $def_file
} message]} {
  verdict_fail "$def_file was not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { verdict_fail "$def_file holds no placed design" }

if {[info exists ::env(HOLD_CASE)] && $::env(HOLD_CASE) ne ""} {
  source $::env(HOLD_CASE)
}

# hold buffers by name: hold<N> from the repair command, <round>_hold_<i>_<step> from the ECO rounds
proc buffer_family {inst} {
  set name [$inst getName]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "" }
  if {[regexp {^hold[0-9]+$} $name]} { return repair }
  if {[regexp {^eco_[0-9a-z_]+_hold_[0-9]+_[0-9]+$} $name]} { return eco }
  return ""
}

set family_of {}
foreach inst [$block getInsts] {
  set family [buffer_family $inst]
  if {$family ne ""} { dict set family_of [$inst getName] $family }
}
if {![dict size $family_of]} {
  verdict_fail "no hold buffer named hold<N> or <round>_hold_<i>_<step> in $def_file"
}

# both sign-off corners, as the flow's repairs saw them
suppress_message STA 1212
suppress_message STA 1111
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {R L SL} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

# parasitics, then the constraints
# The constraints are the timer's record of the mode on the routed layout (the
# hand-off SDC). The source constraints place every port budget at the clock's
# mean arrival by a search over all registers, which OpenROAD had not finished
# after 13 minutes on this design.
if {$spef_file ne ""} {
  if {[catch {read_spef $spef_file} message]} { verdict_fail "$spef_file was not read: $message" }
  set parasitics "read from $spef_file"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} { verdict_fail "$sdc_file was not read: $message" }
set_propagated_clock [all_clocks]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc net_driver {net} {
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc plain {name} { string map {\\ {}} $name }

# strings: hold buffers of one family joined output to input
set string_of {}
set strings {}
set count 0
dict for {name family} $family_of {
  if {[dict exists $string_of $name]} continue
  set id [format "%s%d" [string index $family 0] [incr count]]
  set members {}
  set pending [list $name]
  dict set string_of $name $id
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend members $current
    set inst [$block findInst $current]
    set neighbours {}
    set out [output_net $inst]
    if {$out ne "NULL"} {
      foreach iterm [$out getITerms] { lappend neighbours [[$iterm getInst] getName] }
    }
    set driver [net_driver [input_net $inst]]
    if {$driver ne "NULL"} { lappend neighbours [[$driver getInst] getName] }
    foreach other $neighbours {
      if {[dict exists $string_of $other]} continue
      if {![dict exists $family_of $other] || [dict get $family_of $other] ne $family} continue
      dict set string_of $other $id
      lappend pending $other
    }
  }
  dict set strings $id [list $family $members]
}

# real loads at the end of a buffer, through hold buffers of either family
proc end_loads {inst} {
  global family_of
  set found {}
  set net [output_net $inst]
  if {$net eq "NULL"} { return {} }
  foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $family_of [$load getName]]} {
      lappend found {*}[end_loads $load]
    } elseif {[$master isBlock]} {
      lappend found [list macro [plain [$load getName]]/$pin]
    } elseif {[$master isSequential] && $pin in {SI D}} {
      lappend found [list $pin [plain [$load getName]]/$pin]
    } else {
      lappend found [list other [plain [$load getName]]/$pin]
    }
  }
  return $found
}

# buffers of a string whose output leaves the string
proc string_leaves {id members} {
  global string_of block
  set leaves {}
  foreach name $members {
    set out [output_net [$block findInst $name]]
    if {$out eq "NULL"} continue
    set inside 1
    if {[llength [$out getBTerms]]} { set inside 0 }
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [[$iterm getInst] getName]
      if {![dict exists $string_of $load] || [dict get $string_of $load] ne $id} { set inside 0 }
    }
    if {!$inside} { lappend leaves $name }
  }
  return $leaves
}

# pin of the timer by its full name; the instance part may hold brackets that are no bus index
proc sta_pin {name} {
  set cut [string last / $name]
  set cell [get_cells -quiet [string map {\[ \\\[ \] \\\] * \\*} [string range $name 0 [expr {$cut - 1}]]]]
  if {$cell eq ""} { return "" }
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_full_name $pin] eq $name} { return $pin }
  }
  return ""
}

proc sta_port {name} {
  foreach port [get_ports -quiet $name] {
    if {[get_full_name $port] eq $name} { return $port }
  }
  return ""
}

proc ps {seconds} { sta::time_sta_ui $seconds }

proc instance_of {pin_name} {
  set cut [string last / $pin_name]
  if {$cut < 0} { return "" }
  return [string range $pin_name 0 [expr {$cut - 1}]]
}

proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return - }
  return [get_full_name $net]
}

# early arrival of the rising edge at a clock pin, at one corner
proc early_clock_arrival {pin corner} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> tag_corner] || $tag_corner ne $corner} continue
    set time [$path arrival]
    if {$found eq "" || $time < $found} { set found $time }
  }
  $paths finish
  if {$found eq ""} { return "" }
  return [ps $found]
}

# clock pin of the instance that launches a path
proc launch_clock_pin {start_name} {
  set inst [instance_of $start_name]
  if {$inst eq ""} { return "" }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet [string map {\[ \\\[ \] \\\] * \\*} $inst]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} { return $pin }
  }
  return ""
}

# facts of one hold path: slack, delay of all hold buffers on it and of the
# string's own, the check's clock terms, the early launch arrival, the arrival at
# the start point, leaf nets, and the delay of one named cell on it
proc path_facts {path corner id {cell ""}} {
  global string_of
  set points {}
  set cell_delay -
  set previous_arrival ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set inst [instance_of $name]
    set owner -
    if {[dict exists $string_of $inst]} { set owner [dict get $string_of $inst] }
    lappend points [list $owner $arrival]
    if {![info exists first_arrival]} { set first_arrival $arrival }
    if {$cell ne "" && $inst eq $cell && $previous_arrival ne "" && [string match -nocase */Y $name]} {
      set cell_delay [format %.2f [expr {$arrival - $previous_arrival}]]
    }
    set previous_arrival $arrival
  }
  set runs 0.0
  set own 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] owner first
    if {$owner eq "-"} continue
    set j $i
    while {$j + 1 < $count && [lindex $points [expr {$j + 1}] 0] ne "-"} { incr j }
    set runs [expr {$runs + [lindex $points $j 1] - $first}]
    for {set k $i} {$k <= $j} {incr k} {
      if {[lindex $points $k 0] ne $id} continue
      set m $k
      while {$m + 1 <= $j && [lindex $points [expr {$m + 1}] 0] eq $id} { incr m }
      set own [expr {$own + [lindex $points $m 1] - [lindex $points $k 1]}]
      set k $m
    }
    set i $j
  }

  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set capture_path [$path target_clk_path]
  set capture -
  set capture_leaf -
  set launch -
  set launch_leaf -
  if {$capture_path ne "NULL" && $capture_path ne ""} {
    set capture [ps [$capture_path arrival]]
    set capture_leaf [net_of [$capture_path pin]]
  }
  set clock_pin [launch_clock_pin $start]
  if {$clock_pin ne ""} {
    set launch [early_clock_arrival $clock_pin $corner]
    set launch_leaf [net_of $clock_pin]
    if {$launch eq ""} { set launch - }
  }
  set formatted {}
  foreach value [list [get_property $path slack] $runs $own [ps [$path clk_skew]] [ps [$path data_required_time]] \
                   [ps [$path margin]] $capture $launch $first_arrival] {
    if {$value eq "-"} { lappend formatted - } else { lappend formatted [format %.2f $value] }
  }
  return [concat $formatted [list $start $end $launch_leaf $capture_leaf $cell_delay]]
}

set facts [open $::env(HOLD_FACTS) w]
puts $facts [join [list database $def_file $mode $parasitics] \t]
dict for {name family} $family_of {
  set inst [$block findInst $name]
  puts $facts [join [list buffer $name [[$inst getMaster] getName] $family [dict get $string_of $name]] \t]
}

# strings and the real pins that they reach
set direct {}
set through {}
set ends_of {}
dict for {id entry} $strings {
  lassign $entry family members
  set leaves [string_leaves $id $members]
  puts $facts [join [list string $id $family [llength $members] [join $leaves ,]] \t]
  set kinds {}
  foreach leaf $leaves {
    foreach load [end_loads [$block findInst $leaf]] {
      lassign $load kind pin
      if {[dict exists $kinds $pin]} continue
      dict set kinds $pin $kind
      puts $facts [join [list end $id $kind $pin] \t]
    }
  }
  if {[dict size $kinds] && "other" ni [dict values $kinds]} {
    dict set direct $id [dict keys $kinds]
    foreach pin [dict keys $kinds] { dict lappend ends_of $pin $id }
  } else {
    dict set through $id $leaves
  }
}

# worst hold path of each string, at each corner
# A string that ends only at register, macro and port pins carries every path to
# those pins, so one search to all of them serves; the others are searched
# through their last buffers one at a time.
set endpoints {}
dict for {pin ids} $ends_of {
  if {[string first / $pin] >= 0} {
    set object [sta_pin $pin]
  } else {
    set object [sta_port $pin]
  }
  if {$object eq ""} { verdict_fail "pin $pin of a string end is not in the timing graph" }
  lappend endpoints $object
}
set timed 0
foreach corner {ss ff} {
  set best {}
  if {[llength $endpoints]} {
    foreach path [find_timing_paths -path_delay min -corner $corner -to $endpoints \
                    -group_path_count [expr {[llength $endpoints] + 10}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[$path is_unconstrained]} continue
      set end [get_full_name [get_property $path endpoint]]
      if {![dict exists $ends_of $end]} continue
      set slack [get_property $path slack]
      foreach id [dict get $ends_of $end] {
        if {![dict exists $best $id] || $slack < [lindex [dict get $best $id] 0]} {
          dict set best $id [list $slack $path]
        }
      }
    }
  }
  dict for {id pins} $direct {
    if {![dict exists $best $id]} {
      puts $facts [join [list nopath $id $corner] \t]
      continue
    }
    incr timed
    puts $facts [join [concat [list path $id $corner] [path_facts [lindex [dict get $best $id] 1] $corner $id]] \t]
  }
  dict for {id leaves} $through {
    set pins {}
    foreach leaf $leaves {
      set pin [sta_pin $leaf/Y]
      if {$pin ne ""} { lappend pins $pin }
    }
    set path ""
    if {[llength $pins]} {
      set path [lindex [find_timing_paths -path_delay min -corner $corner -through $pins -group_path_count 1] 0]
    }
    if {$path eq "" || [$path is_unconstrained]} {
      puts $facts [join [list nopath $id $corner] \t]
      continue
    }
    incr timed
    puts $facts [join [concat [list path $id $corner] [path_facts $path $corner $id]] \t]
  }
}

# registers that hold their value through a feedback cell ahead of D
# Synthesis names every register with an enable $_DFFE_*; the cell ahead of D
# (past any buffers) takes the register's own output, directly or through up to
# four buffers and inverters, in one input group, whose other inputs are the
# enable. Repair splits an enable into buffered copies, so a bank is counted by
# the net ahead of those buffers and inverters.
proc through_buffers {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $inst }
    set net [input_net $inst]
  }
}

proc root_net {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return $net }
    set net [input_net $inst]
  }
}

proc driven_by {net inst depth} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} { return 0 }
  set source [$driver getInst]
  if {$source eq $inst} { return 1 }
  if {$depth > 0 && [regexp {^(INV|BUF)} [[$source getMaster] getName]]} {
    return [driven_by [input_net $source] $inst [expr {$depth - 1}]]
  }
  return 0
}

set gates {
  u_read_gate read
  u_write_gate write
  u_mover_gate mover
  u_stage_gate staging
  u_mem_read_gate {mem read}
  u_mem_write_gate {mem write}
}
set gate_of_net {}
proc clock_gate {net} {
  global gate_of_net gates
  set key [$net getName]
  if {[dict exists $gate_of_net $key]} { return [dict get $gate_of_net $key] }
  set found root
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set found "other gate"
      foreach {prefix region} $gates {
        if {[string match $prefix.* [$inst getName]]} { set found $region }
      }
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set found [clock_gate [input_net $inst]]
    }
  }
  dict set gate_of_net $key $found
  return $found
}

set registers {}
set enable_users {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {*$_DFFE_*} $name] || ![[$inst getMaster] isSequential]} continue
  set d [$inst findITerm D]
  set clock [$inst findITerm CLK]
  if {$d eq "NULL" || $clock eq "NULL" || [$d getNet] eq "NULL" || [$clock getNet] eq "NULL"} continue
  set cell [through_buffers [$d getNet]]
  set feedback {}
  if {$cell ne "NULL"} {
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[driven_by [$iterm getNet] $inst 4]} { lappend feedback [[$iterm getMTerm] getName] }
    }
  }
  if {![llength $feedback]} {
    dict set registers $name [list [clock_gate [$clock getNet]] - - - {}]
    continue
  }
  regexp {^([A-Z]+)} [lindex $feedback 0] -> group
  set enable {}
  set others {}
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin in $feedback} continue
    if {[regexp "^${group}\[0-9\]*$" $pin] && $group ne $pin} {
      lappend enable [[root_net [$iterm getNet]] getName]
    } else {
      lappend others [[root_net [$iterm getNet]] getName]
    }
  }
  if {![llength $enable]} { set enable $others }
  set key [join [lsort -unique $enable] ,]
  dict incr enable_users $key
  dict set registers $name [list [clock_gate [$clock getNet]] [$cell getName] [[$cell getMaster] getName] $key $enable]
}

# setup slack of each enable, and whether an input port drives it
set enable_facts {}
dict for {key users} $enable_users {
  set worst ""
  set from_port 0
  foreach net_name [split $key ,] {
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      if {$net ne "NULL" && [llength [$net getBTerms]]} { set from_port 1 }
      continue
    }
    set pin [sta_pin [plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[string first / [get_full_name $start]] < 0} { set from_port 1 }
    }
  }
  if {$worst eq ""} { set worst - } else { set worst [format %.2f $worst] }
  dict set enable_facts $key [list $users $worst $from_port]
}

set d_pins {}
dict for {name entry} $registers {
  lassign $entry region cell master key
  if {$key eq "-"} {
    puts $facts [join [list register [plain $name] $region - - - 0 - 0] \t]
    continue
  }
  lassign [dict get $enable_facts $key] users slack from_port
  puts $facts [join [list register [plain $name] $region [plain $cell] $master [lindex [split $key ,] 0] $users $slack $from_port] \t]
  if {$region ni {root {other gate}}} {
    set pin [sta_pin [plain $name]/D]
    if {$pin ne ""} {
      lappend d_pins $pin
      dict set cell_of [plain $name] [plain $cell]
    }
  }
}

# hold of the data paths into those D pins, the path from the register itself left out
# Only paths within 80 ps of the check are kept, far more than a removed cell takes.
set d_slack_limit 80.0
puts $facts [join [list window $d_slack_limit] \t]
foreach corner {ss ff} {
  set best {}
  if {![llength $d_pins]} break
  foreach path [find_timing_paths -path_delay min -corner $corner -to $d_pins \
                  -group_path_count [expr {3 * [llength $d_pins] + 10}] -endpoint_path_count 3 -unique_paths_to_endpoint \
                  -slack_max $d_slack_limit] {
    if {[$path is_unconstrained]} continue
    set end [get_full_name [get_property $path endpoint]]
    set register [instance_of $end]
    if {[instance_of [get_full_name [get_property $path startpoint]]] eq $register} continue
    set slack [get_property $path slack]
    if {![dict exists $best $register] || $slack < [lindex [dict get $best $register] 0]} {
      dict set best $register [list $slack $path]
    }
  }
  dict for {register entry} $best {
    set cell [dict get $cell_of $register]
    puts $facts [join [concat [list dpath $register $corner] [path_facts [lindex $entry 1] $corner - $cell]] \t]
  }
}

# macro clock pins, setup slack at macro inputs, hold slack at macro outputs and
# the registers' span of late clock arrival per clock, which bound how early a
# macro clock may come
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [plain [$inst getName]]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet [string map {\[ \\\[ \] \\\] * \\*} $name]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
      set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
      puts $facts [join [list macro_clock $name [get_full_name $pin] [join $clocks ,] [format %.2f $arrival] [net_of $pin]] \t]
    } elseif {[get_property $pin direction] eq "output"} {
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      puts $facts [join [list macro_output $name [get_full_name $pin] [format %.2f $slack]] \t]
    } else {
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      puts $facts [join [list macro_input $name [get_full_name $pin] [format %.2f $slack]] \t]
    }
  }
}
foreach clock [all_clocks] {
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend late $arrival }
  }
  if {![llength $late]} continue
  set late [lsort -real $late]
  puts $facts [join [list clock_span [get_name $clock] [llength $late] [format %.2f [lindex $late 0]] [format %.2f [lindex $late end]]] \t]
}

puts $facts "end of facts"
close $facts
puts "hold_causes: [dict size $family_of] hold buffers in [dict size $strings] strings, $timed string paths ($mode, parasitics $parasitics)"
