# delays of the routed block at one corner, for gate-level simulation
# one corner a session, as for the views, so the SDF holds that corner's cells alone; SDF_SDC and SDF_DB name
# other constraints and another routed database than the functional ones of this build
set corner $::env(CORNER)
set sdf $::env(SDF_FILE)
set constraints [expr {[info exists ::env(SDF_SDC)] ? $::env(SDF_SDC) : "constraints/func.sdc"}]
set db [expr {[info exists ::env(SDF_DB)] ? $::env(SDF_DB) : "$::env(FLOW_DIR)/final/$::env(DESIGN).odb"}]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $db

set ::clock_tree_built 1
source $constraints
set_propagated_clock [all_clocks]

# parasitics of this corner
source flow/corner_rc.tcl
source $::env(RC_SETTINGS)
set spef [file rootname $sdf].spef
extract_corner $corner $spef
read_spef $spef

# the flops' reset arcs are timed, so the SDF carries their delays rather than zero
set sta_preset_clear_arcs_enabled 1
write_sdf -divider . -digits 4 $sdf
puts "sdf: $corner corner from $constraints written to $sdf"
