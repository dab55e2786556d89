source flow/read_corners.tcl
read_db $::env(FAULT_DB)
source $::env(RC_SETTINGS)
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# a delay cell in place of the first clk_fab buffer above the leaves, its two nets routed again
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_*__f_clk_fab [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend buffers [$inst getName]
  }
}
if {![llength $buffers]} {
  error "no clk_fab buffer above the leaves"
}
set inst [$block findInst [lindex [lsort -dictionary $buffers] 0]]
set master [[$inst getMaster] getName]

global_route -start_incremental
$inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top
puts "[$inst getName]: $master swapped for [[$inst getMaster] getName]"

write_db $::env(FAULT_DB)
