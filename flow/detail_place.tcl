source flow/read_design.tcl
read_db $::env(FLOW_DIR)/stitch/$::env(DESIGN).odb
read_sdc $::env(FUNC_SDC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set stage $::env(FLOW_DIR)/placed

# electrical repair
# reset, scan enable and SRAM address nets reach thousands of pins, so they are buffered before the cells are
# legalized
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
if {![check_setup -verbose]} {
  error "placed: the constraints leave paths or ports untimed"
}

write_db $stage/$::env(DESIGN).odb
write_def $stage/$::env(DESIGN).def
write_verilog $stage/$::env(DESIGN).v
