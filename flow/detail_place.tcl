source flow/read_design.tcl
read_db $::env(FLOW_DIR)/stitch/$::env(DESIGN).odb
read_sdc $::env(FUNC_SDC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set stage $::env(FLOW_DIR)/placed

# port buffers
# each switching port meets one buffer and no logic, so its load and drive stay as the constraints give them.
# clock ports get their trees instead, and test_mode and scan_en, held by case analysis, switch in no mode
buffer_ports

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
