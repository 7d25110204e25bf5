# regional gates: instance, region, clock and the units behind it
set gates {
  u_read_gate read noc_clk {^u_read\.|^u_hub\.}
  u_write_gate write noc_clk {^u_write\.}
  u_mover_gate mover noc_clk {^u_mover\.}
  u_stage_gate staging noc_clk {^u_stage\.}
  u_mem_read_gate {mem read} mem_clk {^u_read\.}
  u_mem_write_gate {mem write} mem_clk {^u_write\.}
}
set roots {noc_clk u_noc_mux mem_clk u_mem_mux apb_clk u_apb_mux}
# registers that may run on a root clock; the mem side's busy status launches the
# busy crossing into noc_clk and must follow the engines while their gates are shut,
# and the hub's discard of a waiting part 0 wakes the mover
set ungated_groups {
  {hub input register and FIFO pointers} {^u_hub\.(in_flit|in_valid|head|tail|filled)\y}
  {credit counters} {^u_hub\.(credits_owed|out_credits|noc_in_credit)\y}
  {wake logic} {^u_hub\.(in_(wake|waiting)|mv_discard)\y|^u_wake\.}
  {synchronizers and reset control} {sync_stage[12]|reset_stage[12]|^u_reset_ctrl\.}
  {busy status crossing source} {^mem_busy_status\y}
  {APB registers and status} {^u_apb\.|^u_apb_reset_sync\.|^u_cfg_cdc\.|^u_hub\.(drop|err)_(count|event)\y}
}
set entry_gates {^u_hub\.g_entry}
# registers that no gate below a regional gate may clock, and the smallest bank
set second_level_barred {
  {synchronizer stage} {sync_stage[12]}
  {reset synchronizer} {reset_stage[12]|^u_reset_ctrl\.|^u_apb_reset_sync\.}
  {Gray pointer} {_gray\y}
  {hub input register} {^u_hub\.in_}
  {credit counter} {credit}
  {wake logic or regional enable} {^u_wake\.}
  {APB register} {^u_apb\.|^u_cfg_cdc\.}
}
set second_level_bank 8

# the middle of the south edge, as shares of the die, and the distance from a gate to its root in um
set middle_share 0.15
set south_share 0.15
set root_distance 20.0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS gates: $text"
    exit 0
  }
  puts "FAIL gates: $text"
  exit 1
}

# layout
foreach name {PLATFORM_DIR CHECK_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { verdict 0 "$name is not set" }
}
set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
if {![file readable $def_file]} { verdict 0 "$def_file cannot be read" }
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $def_file
} message]} {
  verdict 0 "$def_file was not read: $message"
}
suppress_message STA 1212
foreach vt {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# clock path of a net: the clock port, the root and the gates from the leaf up
# Only buffers, inverters, gates and the root muxes carry a clock; any other driver ends the path.
set path_of_net {}
proc clock_path {net} {
  global path_of_net roots
  set key [$net getName]
  if {[dict exists $path_of_net $key]} { return [dict get $path_of_net $key] }
  dict set path_of_net $key {{} {} {}}
  set result {{} {} {}}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set result [list [$bterm getName] {} {}] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match ICG* [$master getName]]} {
      set clock_pin [$inst findITerm CLK]
      if {[$clock_pin getNet] eq "NULL"} continue
      lassign [clock_path [$clock_pin getNet]] port root above
      set result [list $port $root [concat [list $inst] $above]]
      continue
    }
    set root_clock ""
    dict for {clock mux} $roots {
      if {[string match $mux.* $name]} { set root_clock $clock }
    }
    if {$root_clock ne ""} {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        if {[lindex [clock_path [$input getNet]] 0] eq $root_clock} { set result [list $root_clock $inst {}] }
      }
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend inputs $input }
    }
    if {[llength $inputs] == 1 && ![$master isSequential] && ![$master isBlock] && [[lindex $inputs 0] getNet] ne "NULL"} {
      set result [clock_path [[lindex $inputs 0] getNet]]
    }
  }
  dict set path_of_net $key $result
  return $result
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc regional {inst} {
  foreach {pattern region clock units} $::gates {
    if {[string match $pattern.* [$inst getName]]} { return $region }
  }
  return ""
}

set failures {}
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
proc at_south_middle {x y} {
  expr {abs($x - $::die_x0 - $::die_width / 2) <= $::middle_share * $::die_width && $y - $::die_y0 <= $::south_share * $::die_height}
}

# roots
foreach {clock mux} $roots {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $mux.* [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    lappend failures "[llength $found] root muxes named $mux"
    continue
  }
  set root($clock) [lindex $found 0]
  lassign [center $root($clock)] x y
  set position($clock) [list $x $y]
  if {![at_south_middle $x $y]} {
    lappend failures [format "root %s at (%.1f, %.1f) is not at the middle of the south edge" [$root($clock) getName] $x $y]
  }
}

# clock gates
set icgs {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend icgs $inst }
}
puts "clock gates of [$block getName] from $def_file"
puts [format "%-22s %-10s %-8s %8s %8s %8s  %s" gate region clock x y "to root" problems]
foreach {pattern region clock units} $gates {
  set found {}
  foreach inst $icgs {
    if {[string match $pattern.* [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    puts [format "%-22s %-10s %-8s" $pattern $region $clock]
    lappend failures "[llength $found] gates named $pattern"
    continue
  }
  set inst [lindex $found 0]
  set problems {}
  lassign [clock_path [[$inst findITerm CLK] getNet]] port mux above
  if {$port ne $clock || [llength $above]} {
    lappend problems "clocked by '$port' through [llength $above] gates"
  }
  set test_net [[$inst findITerm SE] getNet]
  if {$test_net eq "NULL" || [lindex [clock_path $test_net] 0] ne "scan_en"} {
    lappend problems "test enable not on scan_en"
  }
  set enable_net [[$inst findITerm ENA] getNet]
  if {$enable_net eq "NULL"} {
    lappend problems "no enable"
  } else {
    foreach driver [$enable_net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} { lappend problems "enable tied" }
    }
  }
  lassign [center $inst] x y
  set distance -1
  if {[info exists position($clock)]} {
    lassign $position($clock) root_x root_y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    if {$distance > $root_distance} { lappend problems [format "%.1f um from its root" $distance] }
  }
  if {![at_south_middle $x $y]} { lappend problems "not at the middle of the south edge" }
  puts [format "%-22s %-10s %-8s %8.1f %8.1f %8.1f  %s" [$inst getName] $region $clock $x $y $distance [join $problems ", "]]
  foreach problem $problems { lappend failures "$region gate: $problem" }
}

foreach inst $icgs {
  if {[regional $inst] ne ""} continue
  lassign [clock_path [[$inst findITerm CLK] getNet]] port mux above
  set behind 0
  foreach upper $above {
    if {[regional $upper] ne ""} { set behind 1 }
  }
  if {!$behind && ![regexp $entry_gates [$inst getName]]} {
    lappend failures "gate [$inst getName] on $port is neither regional nor a FIFO entry gate"
  }
}

# second level: gates that synthesis put behind a regional gate; the RTL's own
# gates are all named u_icg inside their wrapper
set second_level {}
foreach inst $icgs {
  if {[regional $inst] ne "" || [regexp $entry_gates [$inst getName]]} continue
  lassign [clock_path [[$inst findITerm CLK] getNet]] port mux above
  if {[llength $above] != 1 || [regional [lindex $above 0]] eq ""} continue
  if {[string match *.u_icg [$inst getName]]} continue
  dict set second_level [$inst getName] [list [regional [lindex $above 0]] 0]
  set test_net [[$inst findITerm SE] getNet]
  if {$test_net eq "NULL" || [lindex [clock_path $test_net] 0] ne "scan_en"} {
    lappend failures "second-level gate [$inst getName]: test enable not on scan_en"
  }
  set enable_net [[$inst findITerm ENA] getNet]
  if {$enable_net eq "NULL"} {
    lappend failures "second-level gate [$inst getName]: no enable"
  } else {
    foreach driver [$enable_net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        lappend failures "second-level gate [$inst getName]: enable tied"
      }
    }
  }
}
set barred {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  lassign [clock_path [$clock_pin getNet]] port mux above
  if {![llength $above] || ![dict exists $second_level [[lindex $above 0] getName]]} continue
  set gate [[lindex $above 0] getName]
  dict set second_level $gate [list [lindex [dict get $second_level $gate] 0] [expr {[lindex [dict get $second_level $gate] 1] + 1}]]
  foreach {label pattern} $second_level_barred {
    if {[regexp $pattern [$inst getName]]} { lappend barred "[$inst getName] ($label) behind $gate" }
  }
}
set by_region {}
dict for {gate info} $second_level {
  lassign $info region bits
  if {$bits < $second_level_bank} { lappend failures "second-level gate $gate clocks $bits registers, fewer than $second_level_bank" }
  dict lappend by_region $region $bits
}
puts ""
puts "second-level gates by region"
puts [format "%-10s %6s %9s %9s %9s" region gates registers smallest largest]
foreach region [lsort [dict keys $by_region]] {
  set sizes [lsort -integer [dict get $by_region $region]]
  puts [format "%-10s %6d %9d %9d %9d" $region [llength $sizes] [tcl::mathop::+ {*}$sizes] [lindex $sizes 0] [lindex $sizes end]]
}
if {[llength $barred]} {
  puts "registers that a second-level gate may not clock: [llength $barred], such as"
  foreach item [lrange [lsort $barred] 0 9] { puts "  $item" }
  lappend failures "[llength $barred] registers behind second-level gates against the rules, such as [lindex [lsort $barred] 0]"
}

# registers and macro clock pins by clock path
set unplaced {}
set wrong_unit {}
set unknown_path {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins {}
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lindex [clock_path [$iterm getNet]] 0] ne ""} {
        lappend pins $iterm
      }
    }
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set pins [list [$inst findITerm CLK]]
  }
  foreach iterm $pins {
    set name [$inst getName]
    if {[$iterm getNet] eq "NULL"} {
      lappend unknown_path "$name has no clock"
      continue
    }
    lassign [clock_path [$iterm getNet]] port mux above
    if {![dict exists $roots $port]} {
      lappend unknown_path "$name/[[$iterm getMTerm] getName] is clocked by '$port'"
      continue
    }
    set region ""
    foreach upper $above {
      if {[regional $upper] ne ""} { set region [regional $upper] }
    }
    # spare flops sit on a leaf of the region around them, whatever its unit
    if {[string match spare_* $name] && $region ne ""} {
      dict incr registers [list "spare flops, $region gate" $port]
      continue
    }
    if {$region ne ""} {
      set units [lindex $gates [expr {[lsearch -exact $gates $region] + 2}]]
      if {![regexp $units $name]} { lappend wrong_unit "$name behind the $region gate" }
      set group "$region gate"
    } elseif {[llength $above]} {
      if {[regexp $entry_gates $name]} {
        set group "hub FIFO entries, own gates"
      } else {
        set group "behind other gates"
        lappend unplaced "$name behind [[lindex $above end] getName] alone"
      }
    } else {
      set group ""
      foreach {label pattern} $ungated_groups {
        if {$group eq "" && [regexp $pattern $name]} { set group "ungated: $label" }
      }
      if {$group eq ""} {
        set group "ungated: not allowed"
        lappend unplaced "$name"
      }
    }
    if {[$master isBlock]} {
      dict incr macro_pins [list $group $port]
    } else {
      dict incr registers [list $group $port]
    }
  }
}

puts ""
puts "register and macro clock pin count by clock path"
puts [format "%-52s %-8s %9s %7s" path clock registers macros]
set keys {}
if {[info exists registers]} { set keys [dict keys $registers] }
if {[info exists macro_pins]} { set keys [lsort -unique [concat $keys [dict keys $macro_pins]]] }
foreach key [lsort $keys] {
  set count 0
  set macros 0
  if {[info exists registers] && [dict exists $registers $key]} { set count [dict get $registers $key] }
  if {[info exists macro_pins] && [dict exists $macro_pins $key]} { set macros [dict get $macro_pins $key] }
  puts [format "%-52s %-8s %9d %7d" [lindex $key 0] [lindex $key 1] $count $macros]
}

foreach {text list} [list "clock path not traced" $unknown_path "not in the unit of its gate" $wrong_unit "ungated outside the allowed list" $unplaced] {
  if {![llength $list]} continue
  puts "$text: [llength $list], such as"
  foreach item [lrange [lsort $list] 0 9] { puts "  $item" }
  lappend failures "[llength $list] registers $text"
}
if {![llength $keys]} { lappend failures "no register found" }
foreach {pattern region clock units} $gates {
  set count 0
  if {[info exists registers] && [dict exists $registers [list "$region gate" $clock]]} { set count [dict get $registers [list "$region gate" $clock]] }
  if {$count == 0} { lappend failures "the $region gate clocks no register" }
}

if {[llength $failures]} {
  verdict 0 [join $failures ", "]
}
verdict 1 "six regional gates at their roots, [dict size $second_level] second-level gates within the rules, and only the allowed registers ungated"
