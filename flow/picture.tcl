source flow/read_design.tcl
set stage $::env(PICTURE_STAGE)
read_def $::env(FLOW_DIR)/$stage/$::env(DESIGN).def

save_image -width $::env(PICTURE_WIDTH) $::env(FLOW_DIR)/$stage.png
