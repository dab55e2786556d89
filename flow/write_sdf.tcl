# delays of the routed block at one corner, for gate-level simulation
# one corner a session, as for the views, so the SDF holds that corner's cells alone
set corner $::env(CORNER)
set sdf $::env(SDF_FILE)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final/$::env(DESIGN).odb

set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]

# parasitics
source $::env(RC_SETTINGS)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $sdf].spef
write_spef $spef
read_spef $spef

# the flops' reset arcs are timed, so the SDF carries their delays rather than zero
set sta_preset_clear_arcs_enabled 1
write_sdf -divider . -digits 4 $sdf
puts "sdf: $corner corner written to $sdf"
