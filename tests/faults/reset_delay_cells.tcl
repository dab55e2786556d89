source flow/read_corners.tcl
read_db $::env(FAULT_DB)
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# the clk_dsp reset pin with the least recovery slack
set ends [find_timing_paths -to [all_registers -async_pins -clock clk_dsp] -path_delay max -scene slow -sort_by_slack \
            -group_path_count 1]
if {![llength $ends]} {
  error "no clk_dsp reset pin with a recovery check"
}
set pin [get_full_name [get_property [lindex $ends 0] endpoint]]
regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
set block [ord::get_db_block]
set inst [$block findInst $inst_name]
lassign [$inst getLocation] x y
set units [$block getDbUnitsPerMicron]

# eight delay cells in front of it, as an overdone removal repair would leave them, placed and routed again
remove_fillers
global_route -start_incremental
set net [[$inst findITerm $pin_name] getNet]
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
for {set count 1} {$count <= 8} {incr count} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] -location [list [expr {double($x) / $units}] \
    [expr {double($y) / $units}]] -buffer_name reset_delay -net_name reset_delay
}
detailed_placement
global_route -end_incremental
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top
filler_placement $::env(FILL_CELLS)
puts "$pin: eight delay cells inserted"

write_db $::env(FAULT_DB)
