source flow/read_corners.tcl
source flow/slack_summary.tcl
read_db $::env(FLOW_DIR)/cts/$::env(DESIGN).odb
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set stage $::env(FLOW_DIR)/grt

# capacity by layer
# Metal1 carries the rails and the cells' pins and takes few wires, and a full Metal2 slows the detailed router
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

global_route -verbose -congestion_report_file $stage/congestion.rpt
estimate_parasitics -global_routing
slack_summary routed

# repair on the routes
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
slack_summary repaired

# antennas
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas

write_guides $stage/$::env(DESIGN).guide
write_db $stage/$::env(DESIGN).odb
write_def $stage/$::env(DESIGN).def
