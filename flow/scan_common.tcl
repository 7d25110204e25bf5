proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# clock domain of each scan flop by name, traced once per clock net
proc scan_domains {flops} {
  set domain_of_net {}
  set domains {}
  foreach inst $flops {
    set clock [$inst findITerm CLK]
    set key [[$clock getNet] getName]
    if {![dict exists $domain_of_net $key]} {
      dict set domain_of_net $key [clock_domain $clock]
    }
    dict set domains [$inst getName] [dict get $domain_of_net $key]
  }
  return $domains
}

# drivers of a pin's net, through up to three levels of logic
proc fan_in {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found [list flop [$inst getName]]
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend found {*}[fan_in $input [expr {$depth - 1}]] }
      }
    }
  }
  return $found
}

# flops whose data comes from another domain or from a reset pin, as the first
# stages of synchronizers are
proc scan_first_stages {flops domains} {
  set firsts {}
  foreach inst $flops {
    set domain [dict get $domains [$inst getName]]
    set foreign 0
    foreach source [fan_in [$inst findITerm D] 3] {
      lassign $source kind name
      if {$kind eq "port" && [string match *_rst_n $name]} { set foreign 1 }
      if {$kind eq "flop" && [dict get $domains $name] ne $domain} { set foreign 1 }
    }
    if {$foreign} { dict set firsts [$inst getName] $inst }
  }
  return $firsts
}

# A first synchronizer stage keeps its own second stage as its follower in the chain,
# so that no chain ends on it and its output feeds no other flop.
proc scan_followers {flops domains} {
  set follower {}
  dict for {first inst} [scan_first_stages $flops $domains] {
    set domain [dict get $domains $first]
    set readers {}
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach reader [$net getITerms] {
        set other [$reader getInst]
        set type [[$other getMaster] getName]
        if {[[$reader getMTerm] getName] eq "D" && [string match SDFH* $type] && [dict get $domains [$other getName]] eq $domain} { lappend readers $other }
        if {[$reader isInputSignal] && [regexp {^(INV|BUF)} $type]} {
          foreach output [$other getITerms] {
            if {[$output isOutputSignal]} { lappend nets [$output getNet] }
          }
        }
      }
    }
    if {[llength $readers] == 1} { dict set follower $first [lindex $readers 0] }
  }
  return $follower
}

# The synchronizer wrappers name their flops sync_stage1 and sync_stage2, or
# reset_stage1 and reset_stage2. A second stage with a synchronous clear reads its
# first stage through a gate, which the search above does not pass.
proc synchronizer_pairs {block flops} {
  set pairs {}
  foreach inst $flops {
    set name [$inst getName]
    if {![regsub {\.(sync|reset)_stage1(?=[\\$])} $name {.\1_stage2} second_name]} continue
    set second [$block findInst $second_name]
    if {$second eq "NULL"} { error "no second stage $second_name for $name" }
    dict set pairs $name $second
  }
  return $pairs
}

# units of one flop, or a first stage with its follower, as {x y flops} by domain
proc scan_units {flops domains follower} {
  set taken {}
  dict for {first second} $follower { dict set taken [$second getName] 1 }
  set units {}
  foreach inst $flops {
    if {[dict exists $taken [$inst getName]] && ![dict exists $follower [$inst getName]]} continue
    set unit [list $inst]
    if {[dict exists $follower [$inst getName]]} {
      set second [dict get $follower [$inst getName]]
      if {[dict exists $follower [$second getName]]} { dict unset follower [$second getName] }
      lappend unit $second
    }
    lassign [$inst getLocation] x y
    dict lappend units [dict get $domains [$inst getName]] [list $x $y $unit]
  }
  return $units
}

# chains per domain in proportion to its flops
proc scan_chain_counts {units total chains} {
  set chains_of {}
  set left $chains
  set domains [lsort -command [list apply {{units a b} {expr {[llength [dict get $units $b]] - [llength [dict get $units $a]]}}} $units] [dict keys $units]]
  foreach domain [lreverse $domains] {
    set count 0
    foreach unit [dict get $units $domain] { incr count [llength [lindex $unit 2]] }
    set share [expr {max(1, int(round(double($chains) * $count / $total)))}]
    if {$domain eq [lindex $domains 0]} { set share $left }
    dict set chains_of $domain $share
    incr left -$share
  }
  return $chains_of
}

# one chain from scan_in[index] through the flops in order to scan_out[index]
proc stitch_chain {block index chain} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} { $scan_out disconnect }
  $scan_out connect $previous
}

proc report_chain {channel index domain chain} {
  puts $channel "chain $index domain $domain length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  foreach inst $chain { puts $channel "  [$inst getName]" }
}

# flops of chain index in shift order, traced from scan_in through SI and QN and
# through buffers and inverters, and whether the trace ends at scan_out
proc trace_chain {block index limit} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set ended 0
  while {$net ne "NULL" && [llength $chain] <= $limit} {
    set next {}
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} { set ended 1 }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend next $inst }
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
          }
        }
      }
    }
    if {[llength $next] + $ended > 1} { error "chain $index forks after [llength $chain] flops" }
    if {$ended || ![llength $next]} break
    lappend chain [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  return [list $chain $ended]
}
