# one mode's repair on a placed database with the trees built, in a session that reads that mode's constraints alone
#   REPAIR_IN, REPAIR_OUT   databases
#   REPAIR_MODE             func or capture
#   REPAIR_STATUS           file that gets "clean" or "repaired" and the slacks
# capture repairs hold only: its setup has some 20 ns in hand, and its hold within one domain is that of func,
# whose session repairs it, so only the paths between domains and from scan_en are left to it
source flow/read_corners.tcl
source flow/slack_summary.tcl
read_db $::env(REPAIR_IN)
set mode $::env(REPAIR_MODE)
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
estimate_parasitics -placement

proc worst {} {
  set found {}
  foreach corner {slow fast} {
    lappend found [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]
  }
  return $found
}

slack_summary "$mode before"
set before [worst]
set status clean
if {[tcl::mathfunc::min {*}$before] < 0} {
  set status repaired
  set cells [llength [get_cells *]]
  if {$mode eq "capture"} {
    # scan_en's tree is judged for slew and load only where it switches
    repair_design
    repair_timing -hold -hold_margin $::env(CAPTURE_HOLD_MARGIN)
  } else {
    repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  slack_summary "$mode after"
  puts "repair: $mode added [expr {[llength [get_cells *]] - $cells}] cells"
}

set out [open $::env(REPAIR_STATUS) w]
puts $out "$status [join [lmap slack [worst] {format %.3f $slack}]]"
close $out
write_db $::env(REPAIR_OUT)
