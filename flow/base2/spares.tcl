# spare cells, placed and fixed after the grid and the scan swap

namespace eval spare {
  variable free_hard {}
  variable free_all {}
  variable orient {}
  variable xmin 0
  variable ymin 0
  variable site 0
  variable row_height 0
  variable ties_per_net 4
}

# take a rectangle out of the free sites; a soft blockage only out of the list that avoids them
proc spare::take {x0 y0 x1 y1 {soft 0}} {
  variable free_hard
  variable free_all
  variable xmin
  variable ymin
  variable site
  variable row_height
  set x0 [expr {$xmin + int(floor(double($x0 - $xmin) / $site)) * $site}]
  set x1 [expr {$xmin + int(ceil(double($x1 - $xmin) / $site)) * $site}]
  set first [expr {int(floor(double($y0 - $ymin) / $row_height))}]
  set last [expr {int(ceil(double($y1 - $ymin) / $row_height)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {$ymin + $index * $row_height}]
    foreach list [expr {$soft ? "free_hard" : "free_hard free_all"}] {
      if {![dict exists [set $list] $y]} continue
      set kept {}
      foreach span [dict get [set $list] $y] {
        lassign $span a b
        if {$b <= $x0 || $a >= $x1} {
          lappend kept $span
          continue
        }
        if {$a < $x0} { lappend kept [list $a $x0] }
        if {$b > $x1} { lappend kept [list $x1 $b] }
      }
      dict set $list $y $kept
    }
  }
}

# nearest free spot for a cell, rows weighed four times columns so clusters stay a few rows tall
proc spare::spot {width tx ty soft} {
  variable free_hard
  variable free_all
  variable xmin
  variable site
  variable row_height
  set free [expr {$soft ? $free_all : $free_hard}]
  set rows {}
  dict for {y spans} $free {
    lappend rows [list [expr {abs($y + $row_height / 2.0 - $ty)}] $y]
  }
  set best {}
  foreach row [lsort -real -index 0 $rows] {
    lassign $row dy y
    if {[llength $best] && 4 * $dy > [lindex $best 0]} break
    foreach span [dict get $free $y] {
      lassign $span a b
      if {$b - $a < $width} continue
      set x [expr {$xmin + round(($tx - $width / 2.0 - $xmin) / $site) * $site}]
      if {$x < $a} { set x $a }
      if {$x > $b - $width} { set x [expr {$b - $width}] }
      set dx [expr {abs($x + $width / 2.0 - $tx)}]
      set cost [expr {max($dx, 4 * $dy) + 0.01 * ($dx + $dy)}]
      if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x $y] }
    }
  }
  if {![llength $best]} { error "spares: no free site left near $tx $ty" }
  lrange $best 1 2
}

proc spare::put {inst tx ty soft} {
  variable orient
  variable row_height
  set width [[$inst getMaster] getWidth]
  lassign [spot $width $tx $ty $soft] x y
  $inst setOrient [dict get $orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  take $x $y [expr {$x + $width}] [expr {$y + $row_height}]
}

# one kind after another, each unit to the next group in turn; in each group every
# slvt_every-th unit of a kind is SLVT
proc spare::deal {mix copies groups slvt_every} {
  set dealt {}
  set seen {}
  foreach group $groups { dict set dealt $group {} }
  set turn 0
  foreach {cell count} $mix {
    for {set unit 0} {$unit < $copies * $count} {incr unit} {
      set group [lindex $groups [expr {$turn % [llength $groups]}]]
      dict incr seen $group,$cell
      set vt [expr {$slvt_every && [dict get $seen $group,$cell] % $slvt_every == 0 ? "SL" : "R"}]
      dict lappend dealt $group ${cell}_ASAP7_75t_$vt
      incr turn
    }
  }
  return $dealt
}

proc spare::kind {master} {
  regexp {^([A-Z]+[0-9]*?)x[0-9]+_} $master -> kind
  return $kind
}

# a cluster: flops, then gates with their ties placed ahead of them, all around one point
proc spare::cluster {group x y gates flops clock soft} {
  variable ties_per_net
  set block [ord::get_db_block]
  set db [ord::get_db]
  set number {}
  set tie_loads $ties_per_net
  set cells {}
  foreach master [concat [lrepeat $flops DFFHQNx1_ASAP7_75t_R] $gates] {
    set kind [expr {[string match DFF* $master] ? "flop" : [string tolower [kind $master]]}]
    dict incr number $kind
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_${kind}_[dict get $number $kind]]
    if {$inst eq "NULL"} { error "spares: cannot make $master as spare_${group}_${kind}" }
    if {$kind eq "flop"} { [$inst findITerm CLK] connect $clock }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      set iterm [$inst findITerm [$mterm getName]]
      if {$tie_loads == $ties_per_net} {
        dict incr number tie
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${group}_tie_[dict get $number tie]]
        set net [odb::dbNet_create $block spare_${group}_low_[dict get $number tie]]
        [$tie findITerm L] connect $net
        put $tie $x $y $soft
        lappend cells $tie
        set tie_loads 0
      }
      $iterm connect $net
      incr tie_loads
    }
    put $inst $x $y $soft
    lappend cells $inst
  }

  # Repair and buffer removal leave the gates, ties and tie nets alone. The flops are
  # not marked, because dont_touch on a sink stops the tree builder.
  foreach inst $cells {
    if {[string match DFF* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} { $net setDoNotTouch 1 }
    }
  }
  return $cells
}

proc spare::summary {group cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  set rows {}
  set kinds {}
  set slvt 0
  set gates 0
  foreach inst $cells {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict set rows [$box yMin] 1
    set name [$master getName]
    if {[string match TIELO* $name] && [[$inst findITerm L] getNet] ne "NULL"} {
      dict incr kinds tie
    } elseif {[string match DFF* $name]} {
      dict incr kinds flop
    } else {
      dict incr kinds [kind $name]
      incr gates
      if {[string match *_SL $name]} { incr slvt }
    }
  }
  set count [llength $cells]
  set flops [expr {[dict exists $kinds flop] ? [dict get $kinds flop] : 0}]
  set ties [dict get $kinds tie]
  set kinds [dict remove $kinds flop tie]
  puts [format "spares: %-14s at %6.2f %6.2f um, %d rows, %d gates (%d SLVT), %d flops, %d ties: %s" $group \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}] [dict size $rows] $gates $slvt $flops $ties $kinds]
  return [list $count $area $gates $slvt $flops]
}

proc spare::add {totals figures} {
  lmap total $totals figure $figures { expr {$total + $figure} }
}

proc insert_spares {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set spare::free_all {}
  set spare::orient {}
  set spare::xmin [$core xMin]
  set spare::ymin [$core yMin]

  # free sites of the standard-cell rows
  foreach row [$block getRows] {
    set site [$row getSite]
    if {[$site getName] ne "asap7sc7p5t"} continue
    set spare::site [$site getWidth]
    set spare::row_height [$site getHeight]
    lassign [$row getOrigin] x y
    dict lappend spare::free_all $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}]]
    dict set spare::orient $y [$row getOrient]
  }
  set spare::free_hard $spare::free_all

  # macros with their halo, taps and the fixed clock cells; soft blockages kept apart
  set halo [expr {round($::macro_row_halo * $dbu)}]
  set clock_box {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      spare::take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
      continue
    }
    spare::take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    if {[regexp {^u_\w+_(gate|mux)\.u_(icg|mux)$} [$inst getName]]} {
      if {![llength $clock_box]} { set clock_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      lassign $clock_box x0 y0 x1 y1
      set clock_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  # The roots and regional gates draw the wake logic and the trunks' first buffers
  # around them, so spares keep 5 um away.
  if {[llength $clock_box]} {
    set margin [expr {5 * $dbu}]
    lassign $clock_box x0 y0 x1 y1
    spare::take [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare::take [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]
  }

  # regional clock nets
  foreach region {read write mover stage mem_read mem_write} {
    set gate [$block findInst u_${region}_gate.u_icg]
    if {$gate eq "NULL" || [[$gate findITerm GCLK] getNet] eq "NULL"} { error "spares: no clock net out of u_${region}_gate.u_icg" }
    set clock($region) [[$gate findITerm GCLK] getNet]
  }

  # gates a metal-only version of revision 2 would have needed (147)
  set mix {
    INVx1 44 AND3x1 23 NOR2x1 20 OR2x2 17 AND2x2 14 AO32x1 13 AND4x1 4 NAND2x1 3 BUFx2 3
    OA332x1 1 OA33x2 1 OA211x2 1 NOR3x1 1 AO221x1 1 TIELOx1 1
  }

  # register centroids in release 1.0's placement (build run014, mgw/3_place.def), x y in um
  # u_mover.xform.*
  set anchor(xform) {72.15 108.29}
  # u_mover.source_side.walker.{low,high,carry}*
  set anchor(source_walker) {13.56 56.31}
  # u_mover.sink.walker.{low,high,carry}*
  set anchor(sink_walker) {29.90 149.74}
  # u_read.u_tags.res_*
  set anchor(tag_lookup) {37.44 20.61}
  # u_hub.noc_out_flit*, the 208 of 288 west of x = 50 um
  set anchor(hub_mux) {21.97 96.99}

  # gated region with most registers in each grid tile, release 1.0's placement
  # (build run014, mgw/3_place.def), rows from north to south; the tile over the
  # staging pair and write buffer has none and takes write, the region of the few
  # registers within 30 um of its middle
  set tile_regions {
    {mover write write write mem_write}
    {mover write write write mem_write}
    {mover mover mover mover write}
    {mover mover mover write write}
    {mover read write write write}
    {mover read write mem_read mem_read}
  }
  set columns 5
  set tiles [llength $tile_regions]

  set totals {0 0 0 0 0}

  # The 32 spare flops go one to each grid cluster and two to the transform.

  # the whole mix at the transform, a quarter of each kind in SLVT
  set dealt [spare::deal $mix 1 xform 4]
  lassign $anchor(xform) x y
  set cells [spare::cluster xform [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [dict get $dealt xform] 2 $clock(mover) 0]
  set totals [spare::add $totals [spare::summary xform $cells]]

  # one more mix shared by the walkers' adders, the tag lookup and the hub mux
  set groups {source_walker sink_walker tag_lookup hub_mux}
  set dealt [spare::deal $mix 1 $groups 4]
  foreach group $groups {
    lassign $anchor($group) x y
    set cells [spare::cluster $group [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [dict get $dealt $group] 0 NULL 0]
    set totals [spare::add $totals [spare::summary $group $cells]]
  }

  # Four mixes on a 5 x 6 grid give clusters of about 20 gates, with every point of
  # the core within 24 um of a grid point. A point that falls on a macro takes the
  # nearest free sites, and where those are more than 10 um away, a soft-blocked channel.
  set groups {}
  for {set row 0} {$row < $tiles} {incr row} {
    for {set column 0} {$column < $columns} {incr column} { lappend groups grid_${column}_$row }
  }
  set dealt [spare::deal $mix 4 $groups 0]
  set width [expr {double([$core dx]) / $columns}]
  set height [expr {double([$core dy]) / $tiles}]
  set flop_width [[[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] getWidth]
  foreach group $groups {
    lassign [split [string range $group 5 end] _] column row
    set x [expr {round([$core xMin] + ($column + 0.5) * $width)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $height)}]
    lassign [spare::spot $flop_width $x $y 0] near_x near_y
    set soft [expr {hypot($near_x + $flop_width / 2.0 - $x, $near_y + $spare::row_height / 2.0 - $y) > 10 * $dbu}]
    lassign [spare::spot $flop_width $x $y $soft] near_x near_y
    set x [expr {$near_x + $flop_width / 2}]
    set y [expr {$near_y + $spare::row_height / 2}]
    set region [lindex $tile_regions [expr {$tiles - 1 - $row}] $column]
    set cells [spare::cluster $group $x $y [dict get $dealt $group] 1 $clock($region) $soft]
    set totals [spare::add $totals [spare::summary $group $cells]]
  }

  lassign $totals count area gates slvt flops
  puts [format "spares: %d cells, %.1f um2: %d gates (%d SLVT), %d flops, %d ties" $count $area $gates $slvt \
    $flops [expr {$count - $gates - $flops}]]
}
