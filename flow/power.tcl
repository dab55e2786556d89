source flow/read_design.tcl
read_db $::env(FLOW_DIR)/scan/$::env(DESIGN).odb
set stage $::env(FLOW_DIR)/power

# rows around the SRAMs
# the kit's cells carry their own well ties, so no tap cells are placed; rows are cut back from each SRAM by the
# halo, which keeps its pin edge free for access
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer $::env(SUPPLY_LAYER) -width $::env(SUPPLY_WIDTH) -pitch $::env(SUPPLY_PITCH) \
  -offset [expr {$::env(SUPPLY_PITCH) / 4}]
add_pdn_connect -grid core -layers [list Metal1 $::env(SUPPLY_LAYER)]

# SRAM supply pins
# the SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 across their full height, so horizontal straps over
# each SRAM cross those pins and the vertical supply straps above, and vias tie all three together
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer $::env(STRAP_LAYER) -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
  -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid sram -layers [list Metal4 $::env(STRAP_LAYER)]
add_pdn_connect -grid sram -layers [list $::env(STRAP_LAYER) $::env(SUPPLY_LAYER)]

pdngen
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power: $net has shapes that reach no supply pin"
  }
}

write_db $stage/$::env(DESIGN).odb
write_def $stage/$::env(DESIGN).def
