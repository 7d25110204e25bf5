proc fail {text} {
  puts "ERROR picture: $text"
  exit 1
}

# inputs and outputs
foreach name {PLATFORM_DIR PICTURE_DEF PICTURE_PNG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set def_file $::env(PICTURE_DEF)
if {![file readable $def_file] || [file size $def_file] == 0} { fail "$def_file cannot be read" }
set layout_png [file normalize $::env(PICTURE_PNG)]
set stem [file rootname $layout_png]
set density_png $stem\_density.png
if {[info exists ::env(PICTURE_DENSITY_PNG)]} { set density_png [file normalize $::env(PICTURE_DENSITY_PNG)] }
set clock_png $stem\_clock_regions.png
if {[info exists ::env(PICTURE_CLOCK_PNG)]} { set clock_png [file normalize $::env(PICTURE_CLOCK_PNG)] }
file mkdir [file dirname $layout_png]

# layout
set platform $::env(PLATFORM_DIR)
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $def_file
} message]} {
  fail "$def_file was not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { fail "$def_file holds no placed cells" }
set micron [expr {double([$block getDbUnitsPerMicron])}]

# regional gates and clock roots
set gates {
  u_read_gate.u_icg read
  u_write_gate.u_icg write
  u_mover_gate.u_icg mover
  u_stage_gate.u_icg staging
  u_mem_read_gate.u_icg mem_read
  u_mem_write_gate.u_icg mem_write
}
set roots {noc_clk mem_clk apb_clk}
foreach {name region} $gates {
  if {[$block findInst $name] eq "NULL"} { fail "regional gate $name is missing" }
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
  }
  return ""
}

proc box {rect} {
  global micron
  format "%.3f %.3f %.3f %.3f" [expr {[$rect xMin] / $micron}] [expr {[$rect yMin] / $micron}] \
    [expr {[$rect xMax] / $micron}] [expr {[$rect yMax] / $micron}]
}

# region of a clock net, traced back through buffers, inverters, local gates and
# the root muxes. A net that two roots reach is marked as a conflict.
set source_of_net {}
proc clock_source {net} {
  global source_of_net gates roots tree_cell
  set key [$net getName]
  if {[dict exists $source_of_net $key]} { return [dict get $source_of_net $key] }
  dict set source_of_net $key ""
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $roots} { lappend found [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set inputs {}
    set clock [clock_pin $inst]
    if {[dict exists $gates [$inst getName]]} {
      lappend found [dict get $gates [$inst getName]]
    } elseif {$clock ne ""} {
      lappend inputs $clock
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend inputs $input }
      }
    }
    foreach input $inputs {
      if {[$input getNet] eq "NULL"} continue
      set upstream [clock_source [$input getNet]]
      if {$upstream ne ""} { lappend found $upstream }
    }
    set driver $inst
  }
  set found [lsort -unique $found]
  set region [expr {[llength $found] == 1 ? $found : ([llength $found] > 1 ? "conflict" : "")}]
  if {$region ne "" && [info exists driver]} { set tree_cell([$driver getName]) $region }
  dict set source_of_net $key $region
  return $region
}

# registers by the region of their clock pin
set unresolved {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set clock [clock_pin $inst]
  if {$clock eq "" || [$clock getNet] eq "NULL"} continue
  set region [clock_source [$clock getNet]]
  if {$region eq "" || $region eq "conflict"} {
    lappend unresolved [$inst getName]
    continue
  }
  if {![info exists tree_cell([$inst getName])]} {
    set region_of([$inst getName]) $region
  }
}

# macro clock pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set region [clock_source [$iterm getNet]]
    if {$region eq "" || $region eq "conflict"} {
      lappend unresolved [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unresolved]} {
  fail "[llength $unresolved] clock pins reach no single root or regional gate, first [lrange $unresolved 0 4]"
}

# logic takes the region of the nearest register that it feeds, found breadth first
# from every register and gate input at once
set queue {}
foreach inst [$block getInsts] {
  set clock [clock_pin $inst]
  if {$clock eq "" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
  set region [dict get $source_of_net [[$clock getNet] getName]]
  foreach iterm [$inst getITerms] {
    if {$iterm ne $clock && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] $region]
    }
  }
}
set visited {}
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] net region
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[info exists region_of($name)] || [info exists tree_cell($name)]} continue
    if {[[$inst getMaster] isBlock] || [clock_pin $inst] ne ""} continue
    set region_of($name) $region
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [list [$input getNet] $region]
      }
    }
  }
}

# shapes for the drawing script
set shapes_file [file dirname $layout_png]/[file tail $stem]_shapes.txt
set out [open $shapes_file w]
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    puts $out "macro $name [$master getName] [box [$inst getBBox]]"
    continue
  }
  switch -glob -- [$master getType] {
    CORE_SPACER { continue }
    CORE_WELLTAP { set kind tap; set region none }
    default {
      if {[info exists tree_cell($name)]} {
        set kind [expr {[dict exists $gates $name] ? "gate" : "tree"}]
        set region $tree_cell($name)
      } elseif {[info exists region_of($name)]} {
        set kind [expr {[clock_pin $inst] ne "" ? "register" : "logic"}]
        set region $region_of($name)
      } else {
        set kind logic
        set region none
      }
    }
  }
  dict incr counts "$kind $region"
  puts $out "cell $kind $region [box [$inst getBBox]] $name"
}

# supply straps, without the rails and the fill shapes
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "STRIPE"} continue
      puts $out "strap [$net getName] [[$shape getTechLayer] getName] [box $shape]"
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    puts $out "pin [$bterm getName] [box [$pin getBBox]]"
  }
}

# clock nets from driver to each sink
foreach {key region} $source_of_net {
  if {$region eq ""} continue
  set net [$block findNet $key]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [box [[$iterm getInst] getBBox]] }
  }
  foreach bterm [$net getBTerms] { set driver [box [[lindex [$bterm getBPins] 0] getBBox]] }
  if {$driver eq ""} continue
  set sinks {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$iterm eq [clock_pin $inst] && [info exists region_of([$inst getName])]} { set leaf 1 }
    if {[[$inst getMaster] isBlock]} { set leaf 1 }
    lappend sinks [box [$iterm getBBox]]
  }
  foreach sink $sinks {
    puts $out "wire $region [expr {$leaf ? "leaf" : "trunk"}] $driver $sink"
  }
}
close $out

dict for {key count} $counts { puts [format "%-24s %7d" $key $count] }
puts "shapes written to $shapes_file"

# drawing
if {![info exists ::env(QT_QPA_PLATFORM)]} { set ::env(QT_QPA_PLATFORM) offscreen }
set script [file join [file dirname [file normalize [info script]]] picture.py]
if {[catch {
  exec -ignorestderr klayout -z -nc -rx -r $script -rd shapes=$shapes_file -rd layout=$layout_png \
    -rd density=$density_png -rd clock=$clock_png >@ stdout
} message]} {
  fail "drawing failed: $message"
}
foreach png [list $layout_png $density_png $clock_png] {
  if {![file exists $png] || [file mtime $png] < [file mtime $shapes_file]} { fail "$png was not written" }
}
