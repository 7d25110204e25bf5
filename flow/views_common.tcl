set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS)
set database $::env(VIEW_DATABASE)

# cell and macro timing of one corner, or of several in one session
proc read_view_libraries {corners} {
  global platform
  if {[llength $corners] > 1} { define_corners {*}$corners }
  foreach corner $corners {
    set tag [string toupper $corner]
    set libraries {}
    foreach vt {R L SL} {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    # the macros have a typical view only, which serves every corner
    lappend libraries $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeram_256x128.lib
    foreach library $libraries {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $library
      } else {
        read_liberty $library
      }
    }
  }
}

# routed layout with the sign-off parasitics at every corner
proc read_view_layout {corners} {
  global database views
  read_db $database/6_final.odb
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $views/mgw.spef
    } else {
      read_spef $views/mgw.spef
    }
  }
}

# worst setup and hold slack of each capturing clock at each corner, one line each
proc worst_slacks {corners} {
  set lines {}
  foreach {side check} {max setup min hold} {
    foreach corner $corners {
      set worst {}
      foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] {
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} { dict set worst $clock $slack }
      }
      foreach clock [lsort [dict keys $worst]] {
        lappend lines [format "%s\t%s\t%s\t%.3f" $check $corner $clock [dict get $worst $clock]]
      }
    }
  }
  return $lines
}

# A written view gets its first line from here in place of the writer's stamp,
# which names the tool and its build, and loses the lines that match drop.
proc restamp {written final first drop} {
  set source [open $written]
  set lines [split [read $source] "\n"]
  close $source
  set kept [list $first]
  foreach line $lines {
    if {[regexp {generated-by:} $line]} continue
    if {$drop ne "" && [regexp $drop $line]} continue
    lappend kept $line
  }
  set sink [open $final w]
  puts -nonewline $sink [join $kept "\n"]
  close $sink
  file delete $written
}
