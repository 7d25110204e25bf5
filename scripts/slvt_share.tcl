set limit_percent 28.0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS slvt_share: $text"
    exit 0
  }
  puts "FAIL slvt_share: $text"
  exit 1
}

# layout
foreach name {PLATFORM_DIR CHECK_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { verdict 0 "$name is not set" }
}
set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
if {![file readable $def_file]} { verdict 0 "$def_file cannot be read" }
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $def_file
} message]} {
  verdict 0 "$def_file was not read: $message"
}
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# standard cells by threshold
# Taps, fill and decap (LEF classes CORE WELLTAP, CORE SPACER and the end caps) carry no logic and are left out.
set count(R) 0
set count(L) 0
set count(SL) 0
set other {}
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr skipped
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr count($vt)
  } else {
    lappend other [$master getName]
  }
}
set cells [expr {$count(R) + $count(L) + $count(SL)}]

puts [format "%-32s %8s %8s" "threshold" cells share]
foreach {vt label} {R RVT L LVT SL SLVT} {
  set share [expr {$cells ? 100.0 * $count($vt) / $cells : 0.0}]
  puts [format "%-32s %8d %7.2f%%" $label $count($vt) $share]
}
puts [format "%-32s %8d" "taps, fill and decap (left out)" $skipped]
puts "design [$block getName] from $def_file"

if {[llength $other]} {
  verdict 0 "[llength $other] cells of no known threshold, such as [lindex [lsort -unique $other] 0]"
}
if {$cells == 0} {
  verdict 0 "no standard cells in $def_file"
}
set share [expr {100.0 * $count(SL) / $cells}]
verdict [expr {$share <= $limit_percent}] [format "SLVT is %.2f%% of %d standard cells, limit %.0f%%" $share $cells $limit_percent]
