set platform $::env(PLATFORM_DIR)
set def_file $::env(HOLD_DEF)
if {![file readable $def_file]} {
  puts "hold buffers: $def_file cannot be read"
  exit 1
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $def_file
set block [ord::get_db_block]

proc hold_buffer {inst} {
  expr {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

# kind of each pin at the end of a string of hold buffers
proc end_loads {inst} {
  set found {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return {} }
  foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[hold_buffer $load]} {
      lappend found {*}[end_loads $load]
    } elseif {[$master isBlock]} {
      lappend found [list macro [$load getName]/$pin]
    } elseif {[$master isSequential] && $pin in {SI D}} {
      lappend found [list $pin [$load getName]/$pin]
    } else {
      lappend found [list other [$load getName]/$pin]
    }
  }
  return $found
}

set kinds {SI D macro port other mixed}
set labels {SI "SI pin" D "D pin" macro "macro input" port "output port" other "other" mixed "several kinds"}
foreach kind $kinds {
  dict set buffers $kind 0
  dict set endpoints $kind {}
}
set total 0
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  incr total
  set seen {}
  foreach load [end_loads $inst] {
    lassign $load kind pin
    dict set seen $kind 1
    dict set endpoints $kind $pin 1
  }
  set kind [expr {[dict size $seen] == 1 ? [lindex [dict keys $seen] 0] : ([dict size $seen] ? "mixed" : "other")}]
  dict incr buffers $kind
}

puts "hold buffers in $def_file: $total"
puts [format "%-14s %8s %10s" kind buffers endpoints]
foreach kind $kinds {
  set reached [expr {$kind eq "mixed" ? "" : [dict size [dict get $endpoints $kind]]}]
  puts [format "%-14s %8d %10s" [dict get $labels $kind] [dict get $buffers $kind] $reached]
}
