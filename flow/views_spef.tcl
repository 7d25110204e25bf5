set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(VIEW_DATABASE)/6_final.def

# via resistance per cut in ohms, from the platform's setRC.tcl, since the
# technology LEF gives none
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# The parasitics come from OpenRCX, as sign-off's do. The router's own extractor
# gave 10% more capacitance over all nets of the run 008 layout, so its SPEF is
# not the one that the block was signed off with. ASAP7 has one set of rules, so
# this one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/mgw.spef.raw

# the date is blanked so that a rebuild writes the same file
set source [open $views/mgw.spef.raw]
set text [read $source]
close $source
if {![regsub {\*DATE "[^"\n]*"} $text {*DATE ""} text]} { error "views: no *DATE line in the written SPEF" }
set sink [open $views/mgw.spef w]
puts -nonewline $sink $text
close $sink
file delete $views/mgw.spef.raw
