# Each round reads the database that the one before it wrote, in a session of its
# own, because the slack reported after routing in the repairing session can differ
# from that of the saved database.
# A round in shift mode repairs the hold of paths that only that mode times, such
# as those between the functional clocks, which scan_clk drives alike.
set stage_database $::env(BUILD)/$::env(ECO_INPUT)
set stage_sdc $::env(ECO_SDC)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $stage_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the value that a constraints file gives a port by set_case_analysis
proc sdc_case_value {file port} {
  set source [open $file]
  set text [read $source]
  close $source
  if {![regexp -line "^\\s*set_case_analysis\\s+(\\S+)\\s+\\\[get_ports $port\\\]" $text -> value]} {
    error "no set_case_analysis for $port in $file"
  }
  return $value
}

# timing on the extracted wires, read back as SPEF so that the timer uses them
proc extract_for_timing {file} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $file
  read_spef $file
}
define_process_corner -ext_model_index 0 X
extract_for_timing $build/[file rootname $::env(ECO_OUTPUT)]_before.spef
report_worst_slack -max > $build/reports/[file rootname $::env(ECO_OUTPUT)]_slack.rpt
report_worst_slack -min >> $build/reports/[file rootname $::env(ECO_OUTPUT)]_slack.rpt
report_tns >> $build/reports/[file rootname $::env(ECO_OUTPUT)]_slack.rpt

# pins and places of every signal net before the repair
proc net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getMaster] $x $y]
  }
  lsort $pins
}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_shape $net]
}

# repair, routed again only where it changed a net
# Setup is repaired only below the round's margin, since a repair of a met design
# resizes thousands of cells and sends their nets back to the router. The last
# round keeps a margin for the difference between this extraction and sign-off's.
set setup_margin 0.0
if {[info exists ::env(ECO_SETUP_MARGIN)]} { set setup_margin $::env(ECO_SETUP_MARGIN) }
global_route -start_incremental
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}

# port buffers and electrical limits, in the first round
# The scan enable is held by case analysis in both modes, and the timer gives a
# constant net no slew, so the repair left an overloaded branch of its tree alone
# (0.377 ns against 0.32 at SS in the sign-off of run 007): its case is lifted
# for the repair and set again after it.
if {$::env(ECO_PORTS)} {
  buffer_ports -inputs -outputs
  set scan_enable [get_ports scan_en]
  set held_value [sdc_case_value $stage_sdc scan_en]
  unset_case_analysis $scan_enable
  repair_design
  set_case_analysis $held_value $scan_enable
}

# hold on the extracted wires
# The repair command times the nets it edits on placement estimates, on which the
# port registers and the regions of one clock stand apart otherwise than on the
# routed tree. Each end that misses hold on the extracted wires gets a chain of
# buffers ahead of its pin instead, as long as its setup slack allows.
set hold_margin $::env(ECO_HOLD_MARGIN)
set buffer_delay 9.0
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set round eco_[string map {_eco {}} [file rootname $::env(ECO_OUTPUT)]]
set index 0
set skipped 0
set resized 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 20000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  set count [expr {int(ceil(($hold_margin - $slack) / $buffer_delay))}]
  set masters [lrepeat $count $hold_master]
  set added [expr {$count * $buffer_delay}]
  if {[llength [info procs hold_cells]]} {
    lassign [hold_cells [expr {$hold_margin - $slack}]] masters added
    set count [llength $masters]
  }
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup < 3 * $added} {
    puts [format "eco: hold %.1f ps at %s left, setup slack %s" $slack [get_full_name $pin] $setup]
    incr skipped
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  if {[llength [info procs hold_resize]] && [hold_resize $iterm [expr {$hold_margin - $slack}]]} {
    incr resized
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  if {[llength [info procs hold_place]]} {
    lassign [hold_place $iterm] x y
  }
  set driver_net [$iterm getNet]
  $iterm disconnect
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block [lindex $masters $step] ${round}_hold_${index}_$step]
    set output [odb::dbNet_create $block ${round}_hold_net_${index}_$step]
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driver_net $output
  }
  $iterm connect $driver_net
  incr index
}
puts "eco: $index hold ends buffered, $resized by a larger delay cell ahead of them, $skipped left for want of setup slack"
global_connect
detailed_placement
check_placement

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_shape $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $build/reports/[file rootname $::env(ECO_OUTPUT)]_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_routing_layer

# saved before extraction, which drops the router's patches
write_db $build/$::env(ECO_OUTPUT)

extract_for_timing $build/[file rootname $::env(ECO_OUTPUT)].spef
report_worst_slack -max >> $build/reports/[file rootname $::env(ECO_OUTPUT)]_slack.rpt
report_worst_slack -min >> $build/reports/[file rootname $::env(ECO_OUTPUT)]_slack.rpt
report_tns >> $build/reports/[file rootname $::env(ECO_OUTPUT)]_slack.rpt
