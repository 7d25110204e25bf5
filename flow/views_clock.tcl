source flow/views_common.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

read_view_libraries [list $corner]
read_view_layout [list $corner]
read_sdc $views/mgw_${mode}_nodrive.sdc
set block [ord::get_db_block]

# regional gates and root muxes
set gates {
  u_read_gate read
  u_write_gate write
  u_mover_gate mover
  u_stage_gate staging
  u_mem_read_gate {mem read}
  u_mem_write_gate {mem write}
}
set roots {u_noc_mux noc u_mem_mux mem u_apb_mux apb}
if {$mode eq "func"} {
  set clocks {
    noc_clk {read write mover staging ungated}
    mem_clk {{mem read} {mem write} ungated}
  }
} else {
  set clocks {
    scan_clk {read write mover staging {mem read} {mem write} {noc ungated} {mem ungated} {apb ungated}}
  }
}

# first regional gate and root mux on the way back from a clock net to its port,
# through buffers, inverters and the gates' CLK pins
set traced {}
proc trace_clock {net} {
  global traced gates roots
  set key [$net getName]
  if {[dict exists $traced $key]} { return [dict get $traced $key] }
  dict set traced $key {{} {}}
  set gate ""
  set root ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
    if {[$master isBlock]} continue
    foreach {prefix region} $gates {
      if {[$inst getName] eq "$prefix.u_icg"} { set gate $region }
    }
    foreach {prefix domain} $roots {
      if {[$inst getName] eq "$prefix.u_mux"} { set root $domain }
    }
    set inputs {}
    if {[string match ICG* [$master getName]]} {
      lappend inputs [$inst findITerm CLK]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend inputs $input }
      }
    }
    foreach input $inputs {
      if {[$input getNet] eq "NULL"} continue
      lassign [trace_clock [$input getNet]] upstream_gate upstream_root
      if {$gate eq ""} { set gate $upstream_gate }
      if {$root eq ""} { set root $upstream_root }
    }
  }
  dict set traced $key [list $gate $root]
  return [list $gate $root]
}

# sinks: register clock pins and the macros' clock pins
set sinks {}
dict for {clock regions} $clocks {
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    dict set sinks [get_full_name $pin] [list $pin $clock]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      if {[dict exists $clocks [get_name $clock]]} {
        dict set sinks [get_full_name $pin] [list $pin [get_name $clock]]
      }
    }
  }
}

# rising-edge arrivals, early and late, by region
set problems {}
dict for {name entry} $sinks {
  lassign $entry pin clock
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    lappend problems "$name has no arrival of $clock"
    continue
  }
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  lassign [trace_clock [$iterm getNet]] gate root
  if {$gate ne ""} {
    set region $gate
  } elseif {$clock eq "scan_clk"} {
    set region "$root ungated"
  } else {
    set region ungated
  }
  if {$region ni [dict get $clocks $clock]} {
    lappend problems "$name of $clock lies in no region of that clock ($region)"
    continue
  }
  lappend rows($clock,$region) [list $early $late]
  lappend rows($clock,all) [list $early $late]
}
if {[llength $problems]} {
  error "views: [llength $problems] clock sinks could not be placed, first [lindex $problems 0]"
}

set sink [open $views/clock_tree_${mode}_$corner.txt w]
puts $sink ""
puts $sink "$mode mode, [string toupper $corner]"
puts $sink [format "%-9s %-12s %6s %9s %9s" clock region sinks earliest latest]
dict for {clock regions} $clocks {
  foreach region [concat $regions all] {
    if {![info exists rows($clock,$region)]} { error "views: $clock has no sink in region $region" }
    set earliest [tcl::mathfunc::min {*}[lmap row $rows($clock,$region) { lindex $row 0 }]]
    set latest [tcl::mathfunc::max {*}[lmap row $rows($clock,$region) { lindex $row 1 }]]
    puts $sink [format "%-9s %-12s %6d %9.1f %9.1f" $clock $region [llength $rows($clock,$region)] $earliest $latest]
  }
}
close $sink
