# the patched clamp on the patched layout's own parasitics, each corner in a session of its own
set corner $::env(CORNER)
set stage $::env(CHANGE_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final/$::env(DESIGN).odb
read_spef $::env(FLOW_DIR)/views/$::env(DESIGN)_$corner.spef
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set kind [expr {$corner eq "slow" ? "max" : "min"}]
set report $stage/timing_after_route_$corner.rpt
set in [open $stage/touched_nets.txt]
set nets [split [string trim [read $in]] \n]
close $in
foreach name $nets {
  if {![string match $::env(SPARE_PREFIX)* $name]} {
    report_checks -through [get_nets $name] -path_delay $kind -format end >> $report
  }
}
foreach carrier {0 1} {
  report_checks -through [get_nets eco_clamp${carrier}_low_zero] -path_delay $kind -fields {capacitance slew} \
    -digits 3 >> $report
}
