# scan chains, stitched by location after the first global placement
source flow/scan_common.tcl

set flops [scan_flops $block]
set domain_of_inst [scan_domains $flops]
set follower [scan_followers $flops $domain_of_inst]
set units [scan_units $flops $domain_of_inst $follower]
set total [llength $flops]
set chains_of [scan_chain_counts $units $total $scan_chains]
set last_banned {}
if {[info exists scan_end_rule] && $scan_end_rule} {
  set last_banned [scan_first_stages $flops $domain_of_inst]
  foreach inst $flops {
    if {[string match *stage1* [$inst getName]]} { dict set last_banned [$inst getName] $inst }
  }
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
    # a unit that may not end a chain moves from the end of the chain to its start
    for {set turn 0} {$turn < [llength $order] && [dict exists $last_banned [[lindex $order end 2 end] getName]]} {incr turn} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    set chain {}
    foreach unit $order { lappend chain {*}[lindex $unit 2] }
    stitch_chain $block $index $chain
    report_chain $report $index $domain $chain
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
    if {![regexp {^(TIELO|TIEHI|BUF)} [$master getName]] || [$inst isDoNotTouch]} continue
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
