source flow/read_corners.tcl
read_db $::env(FLOW_DIR)/eco/$::env(DESIGN).odb
set stage $::env(FLOW_DIR)/final

# fill
# plain fillers only, because the decap cells break Metal1 spacing (M1.b) beside some neighbours
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# views before extraction, which drops the router's patches
write_db $stage/$::env(DESIGN).odb
write_def $stage/$::env(DESIGN).def
write_verilog -remove_cells $::env(FILL_CELLS) $stage/$::env(DESIGN).v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $stage/$::env(DESIGN).pg.v
