set insertion_limit 350.0
set skew_limit 80.0

# regional gates and the regions of each domain
set regions {
  u_read_gate read
  u_write_gate write
  u_mover_gate mover
  u_stage_gate staging
  u_mem_read_gate {mem read}
  u_mem_write_gate {mem write}
}
set domains {
  noc_clk {read write mover staging ungated}
  mem_clk {{mem read} {mem write} ungated}
}

proc verdict {ok text} {
  if {$ok} {
    puts "PASS clock_tree: $text"
    exit 0
  }
  puts "FAIL clock_tree: $text"
  exit 1
}

# layout
foreach name {PLATFORM_DIR CHECK_DEF CHECK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { verdict 0 "$name is not set" }
}
set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
foreach file [list $def_file $::env(CHECK_SDC)] {
  if {![file readable $file]} { verdict 0 "$file cannot be read" }
}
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
set block [ord::get_db_block]

# slow corner
suppress_message STA 1212
foreach vt {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  verdict 0 "$::env(CHECK_SDC) was not read: $message"
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source scripts/extract.tcl
  set parasitics "extracted from the routed wires with the kit's via resistances"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement (clock wires as M5)"
}

# every driver in the clock network carries parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  foreach pin [get_pins -quiet $name] {
    if {[get_property $pin is_clock]} { lappend bare $name }
  }
}

# regional gate of a clock net, traced back to the root through buffers and gates
set gate_of_net {}
proc regional_gate {net} {
  global gate_of_net regions
  set key [$net getName]
  if {[dict exists $gate_of_net $key]} { return [dict get $gate_of_net $key] }
  dict set gate_of_net $key ""
  set found ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set inputs {}
    if {[string match ICG* [$master getName]]} {
      foreach {pattern region} $regions {
        if {[string match $pattern.* [$inst getName]]} { set found $region }
      }
      lappend inputs [$inst findITerm CLK]
    } elseif {![$master isSequential] && ![$master isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend inputs $input }
      }
    }
    foreach input $inputs {
      if {$found eq "" && [$input getNet] ne "NULL"} { set found [regional_gate [$input getNet]] }
    }
  }
  dict set gate_of_net $key $found
  return $found
}

# sinks: register clock pins and every clock pin of a macro
set sinks {}
set problems {}
foreach clock [dict keys $domains] {
  if {![llength [get_clocks -quiet $clock]]} {
    lappend problems "$clock is not a clock of $::env(CHECK_SDC)"
    continue
  }
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    dict set sinks [get_full_name $pin] [list $pin $clock]
  }
}
foreach cell [get_cells *] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      if {[dict exists $domains [get_name $clock]]} {
        dict set sinks [get_full_name $pin] [list $pin [get_name $clock]]
      }
    }
  }
}

# arrivals of the rising edge
dict for {name entry} $sinks {
  lassign $entry pin clock
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    lappend problems "$name has no arrival of $clock"
    continue
  }
  set region [regional_gate [[sta::sta_to_db_pin $pin] getNet]]
  if {$region eq ""} { set region ungated }
  if {$region ni [dict get $domains $clock]} {
    lappend problems "$name of $clock lies behind the $region gate"
    continue
  }
  lappend rows($clock,$region) [list $name $early $late]
  lappend rows($clock,all) [list $name $early $late]
}

puts "clock tree of [$block getName] from $def_file"
puts "slow corner (SS), 5% OCV, parasitics $parasitics; latencies in ps of the rising edge"
puts [format "%-8s %-10s %6s %10s %10s %10s %8s" clock region sinks "early min" "late min" "late max" spread]
set failures {}
dict for {clock names} $domains {
  if {![info exists rows($clock,all)]} {
    lappend failures "$clock reaches no register or macro"
    continue
  }
  foreach region [concat $names all] {
    if {![info exists rows($clock,$region)]} {
      puts [format "%-8s %-10s %6d" $clock $region 0]
      lappend failures "$clock has no sink in region $region"
      continue
    }
    set by_late [lsort -real -index 2 $rows($clock,$region)]
    set early_min [lindex [lsort -real -index 1 $rows($clock,$region)] 0 1]
    set late_min [lindex $by_late 0 2]
    set late_max [lindex $by_late end 2]
    puts [format "%-8s %-10s %6d %10.1f %10.1f %10.1f %8.1f" $clock $region [llength $by_late] $early_min $late_min $late_max [expr {$late_max - $late_min}]]
  }
  set sorted [lsort -real -index 2 $rows($clock,all)]
  set insertion [lindex $sorted end 2]
  set skew [expr {$insertion - [lindex $sorted 0 2]}]
  puts [format "%s: insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" $clock $insertion $insertion_limit $skew $skew_limit]
  puts [format "  latest %s at %.1f, earliest %s at %.1f" [lindex $sorted end 0] $insertion [lindex $sorted 0 0] [lindex $sorted 0 2]]
  if {$insertion > $insertion_limit} { lappend failures [format "%s insertion delay %.1f ps" $clock $insertion] }
  if {$skew > $skew_limit} { lappend failures [format "%s skew %.1f ps" $clock $skew] }
}

foreach name $bare { lappend problems "clock driver $name has no parasitics" }
foreach problem [lrange $problems 0 9] { puts "  $problem" }
if {[llength $problems]} {
  lappend failures "[llength $problems] clocks or sinks could not be judged"
}
if {[llength $failures]} {
  verdict 0 [join $failures ", "]
}
verdict 1 "insertion delay and skew within [format %.0f $insertion_limit] and [format %.0f $skew_limit] ps in both domains"
