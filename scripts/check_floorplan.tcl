source flow/settings.tcl
source flow/query.tcl

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $build/3_place.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set failures 0
proc verdict {rule ok text} {
  if {$ok} {
    puts "pass $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    incr ::failures
  }
}

# settings against the targets
verdict utilization-setting [expr {$core_utilization == 0.54}] "starting utilization $core_utilization, target 0.54"
verdict aspect-setting [expr {$core_aspect == 1.5}] "height over width $core_aspect, target 1.5"
verdict chain-count-setting [expr {$scan_chains == 16}] "$scan_chains chains, target 16"
verdict routing-layer [expr {$top_routing_layer eq "M7" && [string match *-M7 $signal_layers] && [string match *-M7 $clock_layers]}] \
  "signals $signal_layers, clocks $clock_layers, top $top_routing_layer; target M1 to M7"

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr {$height / $width}]
verdict aspect [expr {abs($aspect / $core_aspect - 1) < 0.01 && abs($aspect - 1.5) < 0.015}] [format "core %.2f x %.2f um, height over width %.3f" $width $height $aspect]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
# a base on release 1.0's outline starts lower, and gives its own range
set utilization_range {0.52 0.64}
if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) ne ""} { set utilization_range $::env(CHECK_UTILIZATION) }
lassign $utilization_range low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "cells and macros fill %.1f%% of the core (%.0f%% to %.0f%% after repair)" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# macros
set regfiles {}
set stores {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  verdict macro-orientation [expr {[$inst getOrient] eq "R0"}] "[$inst getName] is [$inst getOrient], pins facing west"
  set box [$inst getBBox]
  verdict macro-legal [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] && [$box xMin] % 1 == 0}] "[$inst getName] inside the core"
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend stores $inst } else { lappend regfiles $inst }
}
foreach inst $stores {
  verdict staging-north [expr {[$core yMax] - [[$inst getBBox] yMax] < 0.05 * $dbu}] "[$inst getName] is flush with the north edge"
}
foreach {group low high} [list write [expr {[$core yMin] + [$core dy] / 2}] [$core yMax] return [$core yMin] [expr {[$core yMin] + [$core dy] / 2}]] {
  set xs {}
  set ys {}
  foreach inst $regfiles {
    set box [$inst getBBox]
    if {[$box yMin] >= $low && [$box yMax] <= $high} {
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  verdict register-file-block [expr {[llength $xs] == 4 && [llength [lsort -unique $xs]] == 2 && [llength [lsort -unique $ys]] == 2}] \
    "$group buffer: [llength $xs] register files in [llength [lsort -unique $xs]] columns and [llength [lsort -unique $ys]] rows"
}

# keep-outs: every channel under 20 um between two macros side by side carries a blockage
set macros [concat $regfiles $stores]
foreach west $macros {
  foreach east $macros {
    set a [$west getBBox]
    set b [$east getBBox]
    set gap [expr {[$b xMin] - [$a xMax]}]
    if {$gap <= 0 || $gap >= 20 * $dbu || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]} continue
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= [$a xMax] && [$box xMax] >= [$b xMin]} { set covered 1 }
    }
    verdict keep-out $covered [format "channel of %.2f um between %s and %s" [um $gap] [$west getName] [$east getName]]
  }
}

# pins by interface
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc edge {name} {
  lassign [pin_box $name] x y
  set die $::die
  set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  lindex [lsort -integer -stride 2 -index 0 $distances] 1
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set third [expr {[$die dx] / 3}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} continue
  lassign [pin_box $name] x y
  set side [edge $name]
  switch -glob $name {
    noc_in_* { set ok [expr {$side eq "west" && $y >= $middle}] }
    noc_out_* { set ok [expr {$side eq "west" && $y <= $middle}] }
    axi_aw* - axi_w* - axi_b* { set ok [expr {$side eq "east" && $y >= $middle}] }
    axi_ar* - axi_r* { set ok [expr {$side eq "east" && $y <= $middle}] }
    apb_p* { set ok [expr {$side eq "south" && $x <= $third}] }
    *_clk - *_rst_n { set ok [expr {$side eq "south" && $x > $third && $x < 2 * $third}] }
    scan_* { set ok [expr {$side eq "south" && $x >= 2 * $third}] }
    default { set ok 0 }
  }
  if {!$ok} { verdict pin-side 0 "$name on the $side edge at [format {%.1f %.1f} [um $x] [um $y]]" }
}
verdict pin-side 1 "pins checked by interface"

# scan chains, traced from each scan_in port through SI and QN
set lengths {}
set domain_of_net {}
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set domains {}
  set ended 0
  while {[llength $chain] < 100000} {
    set next ""
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} { set ended 1 }
      }
      foreach iterm [$net getITerms] {
        set type [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} $type]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} { lappend nets [$output getNet] }
          }
        }
      }
    }
    if {$ended || $next eq ""} break
    lappend chain $next
    set clock [[$next findITerm CLK] getNet]
    if {![dict exists $domain_of_net [$clock getName]]} {
      dict set domain_of_net [$clock getName] [clock_domain [$next findITerm CLK]]
    }
    lappend domains [dict get $domain_of_net [$clock getName]]
    set net [[$next findITerm QN] getNet]
  }
  set domain [lsort -unique $domains]
  verdict chain-ends $ended "chain $index runs from scan_in\[$index\] to scan_out\[$index\] over [llength $chain] flops"
  verdict chain-domain [expr {[llength $domain] == 1}] "chain $index is clocked by $domain"
  set last [lindex $chain end]
  if {$last ne ""} {
    set first_stage 0
    foreach source [[$last findITerm D] getNet] {
      foreach driver [$source getBTerms] { if {[string match *_rst_n [$driver getName]]} { set first_stage 1 } }
    }
    verdict chain-end-stage [expr {!$first_stage && ![string match *stage1* [$last getName]]}] "chain $index ends on [$last getName]"
  }
  dict lappend lengths [lindex $domain 0] [llength $chain]
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
set stitched 0
dict for {domain counts} $lengths {
  foreach count $counts { incr stitched $count }
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  verdict chain-length [expr {$longest <= (1 + $scan_balance) * $shortest}] "$domain chains of $shortest to $longest flops"
}
verdict chain-count [expr {$stitched == $flops}] "$stitched of $flops scan flops on a chain"

puts "$failures failures"
if {$failures} { exit 1 }
