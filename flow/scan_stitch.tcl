# scan chains, stitched by location after the first global placement
set domain_of_net {}
proc flop_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {![dict exists $::domain_of_net $key]} {
    dict set ::domain_of_net $key [clock_domain [$inst findITerm CLK]]
  }
  dict get $::domain_of_net $key
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
foreach inst $flops {
  dict set domain_of_inst [$inst getName] [flop_domain $inst]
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

# A first synchronizer stage keeps its own second stage as its follower in the chain,
# so that no chain ends on it and its output feeds no other flop.
set follower {}
foreach inst $flops {
  set domain [dict get $domain_of_inst [$inst getName]]
  set foreign 0
  foreach source [fan_in [$inst findITerm D] 3] {
    lassign $source kind name
    if {$kind eq "port" && [string match *_rst_n $name]} { set foreign 1 }
    if {$kind eq "flop" && [dict get $domain_of_inst $name] ne $domain} { set foreign 1 }
  }
  if {!$foreign} continue
  set readers {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach reader [$net getITerms] {
      set other [$reader getInst]
      set type [[$other getMaster] getName]
      if {[[$reader getMTerm] getName] eq "D" && [string match SDFH* $type] && [dict get $domain_of_inst [$other getName]] eq $domain} { lappend readers $other }
      if {[$reader isInputSignal] && [regexp {^(INV|BUF)} $type]} {
        foreach output [$other getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  if {[llength $readers] == 1} { dict set follower [$inst getName] [lindex $readers 0] }
}

# units of one flop, or a first stage with its follower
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
  dict lappend units [dict get $domain_of_inst [$inst getName]] [list $x $y $unit]
}

# chains per domain in proportion to its flops
set total [llength $flops]
set chains_of {}
set left $scan_chains
set domains [lsort -command {apply {{a b} {expr {[llength [dict get $::units $b]] - [llength [dict get $::units $a]]}}}} [dict keys $units]]
foreach domain [lreverse $domains] {
  set count 0
  foreach unit [dict get $units $domain] { incr count [llength [lindex $unit 2]] }
  set share [expr {max(1, int(round(double($scan_chains) * $count / $total)))}]
  if {$domain eq [lindex $domains 0]} { set share $left }
  dict set chains_of $domain $share
  incr left -$share
}

# each domain is cut into strips of equal flop count from west to east; each chain
# runs north along the west half of its strip and back south along the east half
set index 0
set report [open $build/scan_chains.txt w]
foreach domain [lsort [dict keys $units]] {
  set members [lsort -integer -index 0 [dict get $units $domain]]
  set count [dict get $chains_of $domain]
  set size [expr {double([llength $members]) / $count}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set part [lrange $members [expr {int(round($strip * $size))}] [expr {int(round(($strip + 1) * $size)) - 1}]]
    set half [expr {[llength $part] / 2}]
    set order [concat [lsort -integer -index 1 [lrange $part 0 [expr {$half - 1}]]] \
                      [lsort -integer -decreasing -index 1 [lrange $part $half end]]]
    set chain {}
    foreach unit $order { lappend chain {*}[lindex $unit 2] }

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
    puts $report "chain $index domain $domain length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
    foreach inst $chain { puts $report "  [$inst getName]" }
    incr index
  }
}
close $report

# tie cells and buffers left without a reader
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(TIELO|TIEHI|BUF)} [$master getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} { set loaded 1 }
    }
    if {!$loaded} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          $iterm disconnect
          if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
      }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
puts "scan: $index chains, $total flops"
