source flow/read_corners.tcl
read_db $::env(FLOW_DIR)/grt/$::env(DESIGN).odb
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set stage $::env(FLOW_DIR)/route

read_guides $::env(FLOW_DIR)/grt/$::env(DESIGN).guide
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $stage/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $stage/antenna.rpt

write_db $stage/$::env(DESIGN).odb
write_def $stage/$::env(DESIGN).def
