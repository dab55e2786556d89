source flow/read_design.tcl
read_def $::env(FLOW_DIR)/placed/$::env(DESIGN).def

save_image -width 1600 $::env(FLOW_DIR)/placed.png
