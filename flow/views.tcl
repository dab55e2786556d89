# hand-off views of the routed block at one corner
# each corner is written in a session of its own, because with several corners loaded the fast
# timing view takes the slow corner's clock-to-output and hides hold misses at the chip level
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final/$::env(DESIGN).odb

# functional constraints without the driving cell, which the chip's own drivers replace
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# parasitics and timing model
source $::env(RC_SETTINGS)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$::env(DESIGN)_$corner.spef
read_spef $views/$::env(DESIGN)_$corner.spef
write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib

# corner-free views, once
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
  write_sdc -no_timestamp $views/$::env(DESIGN)_func.sdc
}
