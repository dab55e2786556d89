source flow/read_design.tcl
read_db $::env(FLOW_DIR)/placed/$::env(DESIGN).odb
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
estimate_parasitics -placement
set report $::env(FLOW_DIR)/placed/timing_$mode.rpt

proc slack_figures {group delay} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst eq ""} {
    return [list - -]
  }
  return [list [format %.3f $worst] [format %.3f $total]]
}

set out [open $report w]
puts $out "mode $mode, slow corner, placed, estimated wires, ideal clocks"
puts $out [format "%-13s %10s %10s %10s %10s" group setup_wns setup_tns hold_wns hold_tns]
foreach group {clk_dsp clk_fab clk_ref asynchronous {path delay}} {
  lassign [slack_figures $group max] setup_wns setup_tns
  lassign [slack_figures $group min] hold_wns hold_tns
  puts $out [format "%-13s %10s %10s %10s %10s" $group $setup_wns $setup_tns $hold_wns $hold_tns]
}
close $out

report_wns >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
