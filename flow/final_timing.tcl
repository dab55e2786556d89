source flow/read_corners.tcl
source flow/slack_summary.tcl
source flow/corner_rc.tcl
read_db $::env(FLOW_DIR)/final/$::env(DESIGN).odb
set mode $::env(MODE)
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
read_corner_parasitics $::env(FLOW_DIR)/final/timing_$mode
set report $::env(FLOW_DIR)/final/timing_$mode.rpt

with_output_to_variable summary {slack_summary $mode}
set out [open $report w]
puts $out "mode $mode, routed, extracted, propagated clocks"
puts -nonewline $out $summary
close $out
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 3 >> $report
  report_checks -path_delay min -scene $corner -group_path_count 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts -nonewline $summary
