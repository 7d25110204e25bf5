# The DEF carries no via resistance, and the extractor would take every cut as a
# short: the kit's via resistances (set_layer_rc -via in its setRC.tcl, in kohm)
# go on the cut layers first, so that the parasitics are those that sign-off
# extracts.
set tech [ord::get_db_tech]
set rc_file [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} { verdict 0 "via layer $via of setRC.tcl is not in the technology" }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $rc_file
if {$vias == 0} { verdict 0 "no via resistance found in $platform/setRC.tcl" }

# the extractor keeps its result in the database, and the timer sees it only through a SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set folder build/checks
if {[info exists ::env(CHECK_FOLDER)] && $::env(CHECK_FOLDER) ne ""} { set folder $::env(CHECK_FOLDER) }
file mkdir $folder
set spef $folder/[file rootname [file tail [info script]]]_[pid].spef
write_spef $spef
read_spef $spef
file delete $spef
