# one mode's repair on a placed database with the trees built, in a session that reads that mode's constraints alone
#   REPAIR_IN, REPAIR_OUT   databases
#   REPAIR_MODE             func, capture, or sources (flow/sources.sdc, the testbench's sources at the pins)
#   REPAIR_STATUS           file that gets "clean" or "repaired" and the slacks; the cells added go beside it (.added)
# capture and sources repair hold only, and only between domains and from ports: capture's setup has some 20 ns in
# hand, and the hold of both within one domain is that of func, whose session repairs it
source flow/read_corners.tcl
source flow/slack_summary.tcl
source flow/crossing_hold.tcl
read_db $::env(REPAIR_IN)
set mode $::env(REPAIR_MODE)
set ::clock_tree_built 1
source [expr {$mode eq "sources" ? "flow/sources.sdc" : "constraints/$mode.sdc"}]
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
  set cells [dict create]
  foreach cell [get_cells *] {
    dict set cells [get_full_name $cell] 1
  }
  if {$mode eq "capture"} {
    # scan_en's tree is judged for slew and load only where it switches
    repair_design
    repair_crossing_hold $::env(CAPTURE_HOLD_MARGIN) 8 {estimate_parasitics -placement} $::env(CROSSING_SPREAD)
  } elseif {$mode eq "sources"} {
    repair_crossing_hold $::env(CAPTURE_HOLD_MARGIN) 8 {estimate_parasitics -placement} $::env(CROSSING_SPREAD)
  } else {
    repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  slack_summary "$mode after"
  set added {}
  foreach cell [get_cells *] {
    if {![dict exists $cells [get_full_name $cell]]} {
      lappend added [get_full_name $cell]
    }
  }
  puts "repair: $mode added [llength $added] cells"
}

set out [open $::env(REPAIR_STATUS) w]
puts $out "$status [join [lmap slack [worst] {format %.3f $slack}]]"
close $out
set out [open [file rootname $::env(REPAIR_STATUS)].added w]
if {$status eq "repaired"} {
  puts $out [join $added \n]
}
close $out
write_db $::env(REPAIR_OUT)
