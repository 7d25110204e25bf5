set stage_netlist $::env(BUILD)/1_synth.v
source flow/setup.tcl
source flow/query.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# area after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set scan [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr {[um [$scan getWidth]] * [um [$scan getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# core of 3:2, height over width
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set site_width 0.054
set row_height 0.270
set core_width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $core_aspect / $row_height) * $row_height}]
if {[info exists core_size]} {
  lassign $core_size core_width core_height
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]
puts [format "floorplan: starting utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros by role, found by their clock domains
set staging {}
set write_buffer {}
set return_buffer {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  switch [$master getName] {
    fakeram_256x128 { lappend staging $inst }
    fakeregfile_64x64 {
      if {[clock_domain [$inst findITerm wclk]] eq "noc"} {
        lappend write_buffer $inst
      } else {
        lappend return_buffer $inst
      }
    }
  }
}
if {[llength $staging] != 2 || [llength $write_buffer] != 4 || [llength $return_buffer] != 4} {
  error "expected 2 staging macros and two buffers of 4 register files, found [llength $staging], [llength $write_buffer] and [llength $return_buffer]"
}

# channels from pin counts: one vertical track per pin, shared by M3 and M5 beside the
# pin face, and room for hold buffers
proc pin_channel {inst} {
  set pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { incr pins }
  }
  expr {ceil(($pins * $::pin_face_track / 2 + $::hold_buffer_room) / $::site_width) * $::site_width}
}
set regfile [lindex $write_buffer 0]
set regfile_width [um [[$regfile getMaster] getWidth]]
set regfile_height [um [[$regfile getMaster] getHeight]]
set regfile_channel [pin_channel $regfile]
set store [lindex $staging 0]
set store_width [um [[$store getMaster] getWidth]]
set store_height [um [[$store getMaster] getHeight]]
set store_channel [pin_channel $store]

# register files: two 2x2 blocks at the east side, pins facing west, write buffer
# in the north corner and return buffer in the south corner
proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }
proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }
proc snap_down {value pitch} { expr {floor($value / $pitch + 1e-9) * $pitch} }
set east_column [snap [expr {$x1 - $mem_side_width - $regfile_width}] $site_width]
set west_column [snap [expr {$east_column - $regfile_channel - $regfile_width}] $site_width]
set rows(write) [list [snap_down [expr {$y1 - $regfile_height}] 0.048] [snap_down [expr {$y1 - 2 * $regfile_height - $buffer_row_gap}] 0.048]]
set rows(return) [list [snap_up $y0 0.048] [snap_up [expr {$y0 + $regfile_height + $buffer_row_gap}] 0.048]]
foreach {group buffer} [list write $write_buffer return $return_buffer] {
  set index 0
  foreach y $rows($group) {
    foreach x [list $west_column $east_column] {
      set inst [lindex $buffer $index]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
      incr index
    }
  }
}

# staging pair flush with the north edge, west of the write buffer
set store_east [snap [expr {$west_column - $regfile_channel - $store_width}] $site_width]
set store_west [snap [expr {$store_east - $store_channel - $store_width}] $site_width]
set store_y [snap_down [expr {$y1 - $store_height}] 0.048]
place_macro -macro_name [[lindex $staging 0] getName] -location [list $store_west $store_y] -orientation R0
place_macro -macro_name [[lindex $staging 1] getName] -location [list $store_east $store_y] -orientation R0
if {$store_west - $x0 < 2 * $store_channel} {
  error "staging pair leaves less than two channels for the hub and write slots"
}

foreach inst [concat $staging $write_buffer $return_buffer] {
  $inst setPlacementStatus FIRM
}

# keep-outs
# Narrow channels between macros, and the gap between register file rows, hold only
# buffers, so the placer keeps logic out of them with soft blockages.
proc blockage {llx lly urx ury soft} {
  set box [odb::dbBlockage_create $::block [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]]
  if {$soft} { $box setSoft }
}
set write_low [expr {[lindex $rows(write) 1]}]
set return_high [expr {[lindex $rows(return) 1] + $regfile_height}]
blockage [expr {$west_column + $regfile_width}] $write_low $east_column $y1 1
blockage [expr {$west_column + $regfile_width}] $y0 $east_column $return_high 1
blockage [expr {$store_west + $store_width}] $store_y $store_east $y1 1
blockage [expr {$store_east + $store_width}] $write_low $west_column $y1 1
blockage $west_column [expr {$write_low + $regfile_height}] [expr {$east_column + $regfile_width}] [lindex $rows(write) 0] 1
blockage $west_column [expr {[lindex $rows(return) 0] + $regfile_height}] [expr {$east_column + $regfile_width}] [lindex $rows(return) 1] 1

# pins by interface
set die_width [expr {$x1 + $core_margin}]
set die_height [expr {$y1 + $core_margin}]
set middle [expr {$die_height / 2}]
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return [lsort -unique $names]
}
proc span {names} { expr {[llength $names] * 2 * $::pin_face_track} }

set noc_inbound [ports {noc_in_*}]
set noc_outbound [ports {noc_out_*}]
set inbound_span [expr {1.2 * [span $noc_inbound]}]
set outbound_span [expr {1.2 * [span $noc_outbound]}]
set_io_pin_constraint -pin_names $noc_inbound -region left:$middle-[expr {$middle + $inbound_span}]
set_io_pin_constraint -pin_names $noc_outbound -region left:[expr {$middle - $outbound_span}]-$middle

set_io_pin_constraint -pin_names [ports {axi_aw* axi_w* axi_b*}] -region right:$middle-$die_height
set_io_pin_constraint -pin_names [ports {axi_ar* axi_r*}] -region right:0-$middle

set third [expr {$die_width / 3}]
set_io_pin_constraint -pin_names [ports {apb_p*}] -region bottom:0-$third
set_io_pin_constraint -pin_names [ports {*_clk *_rst_n}] -region bottom:[expr {0.45 * $die_width}]-[expr {0.55 * $die_width}]
set_io_pin_constraint -pin_names [ports {scan_in* scan_out* scan_en scan_mode}] -region bottom:[expr {2 * $third}]-$die_width
if {[llength [info procs place_block_pins]]} {
  place_block_pins
} else {
  place_pins -hor_layers M4 -ver_layers M5 -exclude top:*
}

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# clock roots and regional gates
# The root muxes go on the first row at their clock pins and the six regional gates
# in the rows above them, fixed before global placement, so that the placer draws the
# wake logic toward the gates and the enable path is timed from the start.
set roots {}
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {[string match AO22* $cell] && [regexp {^u_(noc|mem|apb)_mux\.u_mux$} $name]} { lappend roots $inst }
  if {[string match ICG* $cell] && [regexp {^u_[a-z_]+_gate\.u_icg$} $name]} { lappend gates $inst }
}
if {[llength $roots] != 3 || [llength $gates] != 6} {
  error "expected 3 root muxes and 6 regional gates, found [llength $roots] and [llength $gates]"
}

proc clock_pin_x {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc place_near {inst x row} {
  set site [dbu $::site_width]
  set width [[$inst getMaster] getWidth]
  set y [expr {[[$::block getCoreArea] yMin] + $row * [dbu $::row_height]}]
  set x [expr {round(double($x - [[$::block getCoreArea] xMin]) / $site) * $site + [[$::block getCoreArea] xMin]}]
  for {set index 0} {$index < 120} {incr index} {
    set step [expr {($index % 2 ? -1 : 1) * (($index + 1) / 2)}]
    set left [expr {$x + $step * $site}]
    set free 1
    foreach box $::taken {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y + [dbu $::row_height] && $by1 > $y && $bx0 < $left + $width && $bx1 > $left} { set free 0; break }
    }
    if {$free} {
      $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      lappend ::taken [list $left $y [expr {$left + $width}] [expr {$y + [dbu $::row_height]}]]
      return
    }
  }
  error "no room for [$inst getName] near the clock pins"
}
# Every register's insertion delay passes a root mux and most pass a gate, so both
# are taken to LVT and the gates to the drive of the first trunk buffer.
foreach inst $roots {
  $inst swapMaster [$db findMaster AO22x2_ASAP7_75t_L]
}
foreach inst $gates {
  $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
}
foreach inst $roots {
  regexp {^u_(\w+)_mux} [$inst getName] -> domain
  place_near $inst [clock_pin_x ${domain}_clk] 0
}
set gate_step [dbu 2.16]
set slot(noc) 0
set slot(mem) 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set domain [clock_domain [$inst findITerm CLK]]
  set side [expr {$domain eq "noc" ? -1 : 1}]
  set x [expr {[clock_pin_x ${domain}_clk] + $side * (1 + $slot($domain) / 2) * $gate_step}]
  place_near $inst $x [expr {2 + $slot($domain) % 2}]
  incr slot($domain)
}

source flow/pdn.tcl
source flow/scan_swap.tcl
if {[llength [info procs floorplan_extra]]} {
  floorplan_extra
}

write_db $build/2_floorplan.odb
