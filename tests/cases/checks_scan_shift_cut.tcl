# chain 5 is cut at its hundredth flop, whose scan input is left open

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

set net [[$block findBTerm "scan_in\[5\]"] getNet]
for {set step 0} {$step < 100} {incr step} {
  set next ""
  set nets [list $net]
  while {$next eq "" && [llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
      if {[$iterm isInputSignal] && [regexp {^(INV|BUF|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  set flop $next
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
puts "chain 5 cut at [$flop getName]"

write_verilog $::env(CASE_NETLIST)
