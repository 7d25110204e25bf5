# scan chains again, by clock leaf
# The placement stitch orders the chains by location before the tree exists, so
# neighbours in a chain sit on leaves whose latencies differ, and each such hop
# takes hold buffers. Here the flops of one leaf follow each other, and the leaves
# come in the order of a walk down the tree.
source flow/query.tcl
source flow/scan_common.tcl

set flops [scan_flops $block]
set domain_of_inst [scan_domains $flops]
set follower [dict merge [scan_followers $flops $domain_of_inst] [synchronizer_pairs $block $flops]]
set units [scan_units $flops $domain_of_inst $follower]

# flops that may not end a chain: first stages, and any stage1 flop, which the
# floorplan check refuses there
set last_banned [scan_first_stages $flops $domain_of_inst]
foreach inst $flops {
  if {[string match *stage1* [$inst getName]]} { dict set last_banned [$inst getName] $inst }
}

proc chain_domains {chain domains} {
  set found {}
  foreach inst $chain { dict set found [dict get $domains [$inst getName]] 1 }
  return [dict keys $found]
}

# hops between leaves, and their length in um
proc hop_figures {chains dbu} {
  set crossings 0
  set length 0
  foreach chain $chains {
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
      if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} { incr crossings }
      lassign [$from getLocation] x0 y0
      lassign [$to getLocation] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  list $crossings [expr {round(double($length) / $dbu)}]
}

# chains as stitched at placement: each port pair keeps its domain
set port_domain {}
set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lassign [trace_chain $block $index [llength $flops]] chain ended
  set domains [chain_domains $chain $domain_of_inst]
  if {!$ended || [llength $domains] != 1} {
    error "chain $index does not run from scan_in\[$index\] to scan_out\[$index\] in one domain before the re-stitch"
  }
  lappend port_domain [lindex $domains 0]
  lappend chains $chain
}
lassign [hop_figures $chains [$block getDbUnitsPerMicron]] crossings_before length_before

proc leaf_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} { return [[$inst findITerm A] getNet] }
    if {[string match ICG* $master]} { return [[$inst findITerm CLK] getNet] }
  }
  return NULL
}

# sums of register count, clock latency, x and y under a key
proc add_to_sums {name key count latency x y} {
  upvar 1 $name sums
  set before {0 0.0 0 0}
  if {[dict exists $sums $key]} { set before [dict get $sums $key] }
  lassign $before c l sx sy
  dict set sums $key [list [expr {$c + $count}] [expr {$l + $latency}] [expr {$sx + $x}] [expr {$sy + $y}]]
}

proc sums_average {sums} {
  lassign $sums count latency x y
  list [expr {$latency / $count}] [expr {double($x) / $count}] [expr {double($y) / $count}]
}

# units on each leaf, with the clock latency of their first flops
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_units {}
set leaves_of {}
set own {}
dict for {domain members} $units {
  foreach unit $members {
    lassign $unit x y flops_of_unit
    set first [lindex $flops_of_unit 0]
    set leaf [[[$first findITerm CLK] getNet] getName]
    set arrival [get_property [get_pins "[$first getName]/CLK"] arrival_min_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no clock arrival at [$first getName]/CLK"
    }
    dict lappend leaf_units $leaf $unit
    dict set leaves_of $domain $leaf 1
    add_to_sums own $leaf 1 $arrival $x $y
  }
}

# tree above the leaves, with the sums of the registers below each net
set children {}
set below {}
set roots {}
dict for {domain leaves} $leaves_of {
  foreach name [dict keys $leaves] {
    lassign [dict get $own $name] count latency x y
    add_to_sums below $name $count $latency $x $y
    set net [$block findNet $name]
    set parent [leaf_parent $net]
    while {$parent ne "NULL"} {
      set key [$parent getName]
      if {![dict exists $children $key] || [$net getName] ni [dict get $children $key]} {
        dict lappend children $key [$net getName]
      }
      add_to_sums below $key $count $latency $x $y
      set net $parent
      set parent [leaf_parent $net]
    }
    dict set roots $domain [$net getName] 1
  }
}
set tree [dict create children $children units $leaf_units own $own below $below]

# index of the item whose x and y, at offset in the item, lie nearest to position
proc nearest_item {items offset position} {
  lassign $position x y
  set best 0
  set best_distance inf
  set index 0
  foreach item $items {
    set distance [expr {abs([lindex $item $offset] - $x) + abs([lindex $item $offset+1] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Units in the order of a walk down the tree. Where a net drives further buffers,
# its branches are taken latest first, so that a hop between them goes to an
# earlier clock and gains hold slack. The leaves of one parent share all of the
# tree but its last stage, and are taken nearest first, as are the units of a leaf.
proc tree_walk {net tree position_name} {
  upvar 1 $position_name position
  set items {}
  if {[dict exists $tree own $net]} {
    lappend items [list leaf $net {*}[sums_average [dict get $tree own $net]]]
  }
  set last_level 1
  if {[dict exists $tree children $net]} {
    foreach child [dict get $tree children $net] {
      lappend items [list branch $child {*}[sums_average [dict get $tree below $child]]]
      if {[dict exists $tree children $child]} { set last_level 0 }
    }
  }
  if {!$last_level} { set items [lsort -real -decreasing -index 2 $items] }

  set sequence {}
  while {[llength $items]} {
    set index [expr {$last_level ? [nearest_item $items 3 $position] : 0}]
    lassign [lindex $items $index] kind name
    set items [lreplace $items $index $index]
    if {$kind eq "branch"} {
      lappend sequence {*}[tree_walk $name $tree position]
      continue
    }
    set members [dict get $tree units $name]
    while {[llength $members]} {
      set index [nearest_item $members 0 $position]
      set unit [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend sequence [lindex $unit 2]
      set position [lrange $unit 0 1]
    }
  }
  return $sequence
}

# chains of each domain cut from its walk at equal flop counts
set new_chains {}
foreach domain [lsort -unique $port_domain] {
  set indices [lsearch -all -exact $port_domain $domain]
  set box [[$block findBTerm "scan_in\[[lindex $indices 0]\]"] getBBox]
  set position [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set sequence {}
  foreach root [dict keys [dict get $roots $domain]] {
    lappend sequence {*}[tree_walk $root $tree position]
  }
  # a unit that may not end a chain moves from the end of the walk to its start
  for {set turn 0} {$turn < [llength $sequence] && [dict exists $last_banned [[lindex $sequence end end] getName]]} {incr turn} {
    set sequence [linsert [lrange $sequence 0 end-1] 0 [lindex $sequence end]]
  }
  set total 0
  foreach unit $sequence { incr total [llength $unit] }
  set count [llength $indices]
  if {[info exists scan_cut_nearest] && $scan_cut_nearest} {
    # each cut at the allowed unit boundary nearest its share, before or after it,
    # so that a run of flops that may not end a chain does not push the cut along
    set boundaries {}
    set stitched 0
    set place 0
    foreach unit $sequence {
      incr stitched [llength $unit]
      incr place
      if {![dict exists $last_banned [[lindex $unit end] getName]]} { lappend boundaries [list $stitched $place] }
    }
    set cuts {}
    set previous 0
    for {set part 0} {$part < $count - 1} {incr part} {
      set target [expr {round(double($part + 1) * $total / $count)}]
      set best ""
      foreach boundary $boundaries {
        lassign $boundary placed place
        if {$place <= $previous} continue
        if {$best eq "" || abs($placed - $target) < abs([lindex $best 0] - $target)} { set best $boundary }
      }
      lappend cuts [lindex $best 1]
      set previous [lindex $best 1]
    }
    set part 0
    set chain {}
    set place 0
    foreach unit $sequence {
      lappend chain {*}$unit
      incr place
      if {$part < $count - 1 && $place == [lindex $cuts $part]} {
        dict set new_chains [lindex $indices $part] $chain
        set chain {}
        incr part
      }
    }
    dict set new_chains [lindex $indices $part] $chain
    continue
  }
  set part 0
  set chain {}
  set stitched 0
  foreach unit $sequence {
    lappend chain {*}$unit
    incr stitched [llength $unit]
    if {$part < $count - 1 && $stitched >= round(double($part + 1) * $total / $count) && ![dict exists $last_banned [[lindex $unit end] getName]]} {
      dict set new_chains [lindex $indices $part] $chain
      set chain {}
      incr part
    }
  }
  dict set new_chains [lindex $indices $part] $chain
}

# stitch
set old_nets {}
foreach inst $flops {
  set net [[$inst findITerm SI] getNet]
  if {$net ne "NULL"} { dict set old_nets [$net getName] 1 }
}
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {$net ne "NULL"} { dict set old_nets [$net getName] 1 }
}
for {set index 0} {$index < $scan_chains} {incr index} {
  if {![dict exists $new_chains $index]} { error "no flops for chain $index" }
  stitch_chain $block $index [dict get $new_chains $index]
}

# buffers and inverters that served only the old chains
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver NULL
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { set loaded 1 }
  }
  if {$loaded || $driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} { lappend pending [$input getName] }
  incr removed
}

# Hops between subtrees and the wires to the scan ports can run over 100 um, which
# a single flop drives beyond the slew limit.
estimate_parasitics -placement
repair_design
global_connect
detailed_placement

# rules of the chains
set chains {}
set chain_of {}
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lassign [trace_chain $block $index [llength $flops]] chain ended
  if {!$ended} { error "chain $index does not reach scan_out\[$index\] after the re-stitch" }
  set domains [chain_domains $chain $domain_of_inst]
  if {$domains ne [list [lindex $port_domain $index]]} {
    error "chain $index is clocked by '$domains', not by [lindex $port_domain $index] as before"
  }
  set position 0
  foreach inst $chain {
    set name [$inst getName]
    if {[dict exists $chain_of $name]} { error "$name is on chains [dict get $chain_of $name] and $index" }
    dict set chain_of $name $index
    set next [lindex $chain [expr {$position + 1}]]
    if {$next eq "" && [dict exists $last_banned $name]} { error "chain $index ends on $name" }
    if {[dict exists $follower $name] && $next ne [dict get $follower $name]} {
      error "$name is not followed by its own second stage [[dict get $follower $name] getName]"
    }
    incr position
  }
  dict lappend lengths [lindex $port_domain $index] [llength $chain]
  lappend chains $chain
}
if {[dict size $chain_of] != [llength $flops]} {
  error "[dict size $chain_of] of [llength $flops] scan flops are on a chain"
}
dict for {domain counts} $lengths {
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  if {$longest > (1 + $scan_balance) * $shortest} {
    error "$domain chains of $shortest to $longest flops differ by more than [format %g [expr {100.0 * $scan_balance}]]%"
  }
  puts [format "scan re-stitch: %d %s chains of %d to %d flops, %.1f%% apart" \
    [llength $counts] $domain $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
}

set report [open $build/scan_chains.txt w]
for {set index 0} {$index < $scan_chains} {incr index} {
  report_chain $report $index [lindex $port_domain $index] [lindex $chains $index]
}
close $report

lassign [hop_figures $chains [$block getDbUnitsPerMicron]] crossings_after length_after
puts "scan re-stitch: [dict size $follower] first stages followed by their own second stages"
puts "scan re-stitch: hops between clock leaves $crossings_before before, $crossings_after after"
puts "scan re-stitch: hop length $length_before um before, $length_after um after; $removed buffers and inverters of the old chains removed"
