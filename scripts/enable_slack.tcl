set folder $::env(ENABLE_DATABASE)
set stage_database $folder/6_final.odb
foreach file [list $stage_database $folder/views/mgw.spef] {
  if {![file readable $file]} {
    puts "FAIL enable_slack: $file cannot be read"
    exit 1
  }
}
source flow/setup.tcl

# sign-off parasitics of the routed layout
foreach corner {ss ff} {
  read_spef -corner $corner $folder/views/mgw.spef
}
set ::clock_tree_built 1
read_sdc constraints/mgw_func.sdc
set_propagated_clock [all_clocks]

proc worst_into {pin} {
  set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if {![llength $paths]} { return [list "" ""] }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]]
}

# regional gates: the wake path and the other enable terms
puts "setup slack in ps at SS, func mode, into clock gate enables of [file tail $folder]"
puts [format "%-28s %9s  %s" gate slack "from"]
set missing 0
foreach gate {u_read_gate u_write_gate u_mover_gate u_stage_gate u_mem_read_gate u_mem_write_gate} {
  set pin [get_pins -quiet $gate.u_icg/ENA]
  if {![llength $pin]} {
    puts "FAIL enable_slack: $gate.u_icg/ENA not found"
    exit 1
  }
  lassign [worst_into $pin] slack from
  if {$slack eq ""} {
    incr missing
    set slack -
  } else {
    set slack [format %.1f $slack]
  }
  puts [format "%-28s %9s  %s" $gate $slack $from]
  set wake [find_timing_paths -path_delay max -from [get_cells -quiet u_hub.in_*] -to $pin -group_path_count 1]
  if {[llength $wake]} {
    puts [format "%-28s %9.1f  %s" "  wake path" [get_property [lindex $wake 0] slack] [get_full_name [get_property [lindex $wake 0] startpoint]]]
  }
}

# inferred gates: the worst few
set inferred {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^clockgate} [$inst getName]]} {
    lassign [worst_into [get_pins "[$inst getName]/ENA"]] slack from
    if {$slack ne ""} { lappend inferred [list [$inst getName] $slack $from] }
  }
}
set inferred [lsort -real -index 1 $inferred]
puts "[llength $inferred] inferred gates timed; the worst five:"
foreach row [lrange $inferred 0 4] {
  puts [format "%-28s %9.1f  %s" {*}$row]
}
if {$missing} {
  puts "FAIL enable_slack: $missing regional gate enables have no timed path"
  exit 1
}
puts "PASS enable_slack: six regional enables and [llength $inferred] inferred gate enables timed"
