set stage_database $::env(ECO_BUILD)/6_1_eco.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/mgw_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_build $::env(ECO_BUILD)
set reports $eco_build/reports
read_spef $eco_build/6_1_eco.spef

# cells of the release
set start_cells {}
set table [open $eco_build/eco_cells_start.txt]
while {[gets $table line] >= 0} {
  dict set start_cells [lindex $line 0] [lrange $line 1 end]
}
close $table

set outputs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] || [string match FILLER_* $name]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend outputs [get_pins $name/[[$iterm getMTerm] getName]] }
  }
}

# and the drivers of the release's nets whose pins changed
set changed_nets {}
set source [open $eco_build/eco_nets_rerouted.txt]
while {[gets $source line] >= 0} {
  lappend changed_nets [lindex $line 0]
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} { error "net [lindex $line 0] is not in the layout" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set name [[$driver getInst] getName]
  if {![dict exists $start_cells $name]} continue
  lappend outputs [get_pins $name/[[$driver getMTerm] getName]]
}
close $source
puts "eco: [llength $outputs] outputs of new cells and drivers of changed nets"
report_checks -path_delay max -through $outputs -group_path_count 3 > $reports/eco_new_cell_paths_before.rpt

set setup_margin 10.0
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay max -through $outputs -slack_max $setup_margin \
    -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} break
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] == 0} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} continue
      if {[regexp {^(DFF|SDF|ICG)} $master]} continue
      set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL"} continue
      $inst swapMaster $faster
      dict set swapped [$inst getName] [list $master [$faster getName]]
      incr count
    }
  }
  puts "eco: round $round, [llength $paths] ends below $setup_margin ps, $count cells to SLVT"
  if {$count == 0} break
}
puts "eco: [dict size $swapped] cells on paths through the new cells now SLVT"
report_checks -path_delay max -through $outputs -group_path_count 3 > $reports/eco_new_cell_paths.rpt
report_checks -path_delay min -through $outputs -group_path_count 3 >> $reports/eco_new_cell_paths.rpt

# what the change did to the cells of the release
set added {}
set resized {}
set moved {}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER_* $name]} continue
  dict set present $name 1
  set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name]} {
    lappend added "$name [lindex $entry 0]"
    continue
  }
  set before [dict get $start_cells $name]
  if {[lindex $before 0] ne [lindex $entry 0]} { lappend resized "$name [lindex $before 0] [lindex $entry 0]" }
  if {[lrange $before 1 3] ne [lrange $entry 1 3]} { lappend moved "$name [lrange $before 1 3] [lrange $entry 1 3]" }
}
set removed {}
dict for {name entry} $start_cells {
  if {![dict exists $present $name]} { lappend removed "$name [lindex $entry 0]" }
}
set rerouted [llength $changed_nets]
set summary [open $reports/eco_cells.rpt w]
puts $summary "cells added: [llength $added]"
puts $summary "cells removed: [llength $removed]"
puts $summary "cells resized: [llength $resized]"
puts $summary "cells moved: [llength $moved]"
puts $summary "nets routed again: $rerouted"
foreach {title list} [list added $added removed $removed resized $resized moved $moved] {
  foreach line $list { puts $summary "$title $line" }
}
close $summary
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"

# layout for sign-off, saved before extraction, which drops the router's patches
write_db $eco_build/6_final.odb
write_def $eco_build/6_final.def
write_verilog $eco_build/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/6_final.spef
read_spef $eco_build/6_final.spef
report_worst_slack -max > $reports/6_final_slack.rpt
report_worst_slack -min >> $reports/6_final_slack.rpt
report_tns >> $reports/6_final_slack.rpt
report_checks -path_delay max -group_path_count 10 > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 10 > $reports/6_final_hold_paths.rpt
