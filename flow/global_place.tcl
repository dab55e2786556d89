source flow/read_design.tcl
read_db $::env(FLOW_DIR)/power/$::env(DESIGN).odb
read_sdc $::env(FUNC_SDC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set stage $::env(FLOW_DIR)/global

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
write_db $stage/$::env(DESIGN).odb
write_def $stage/$::env(DESIGN).def
