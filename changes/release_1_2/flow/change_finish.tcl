# the patched layout as the database of the release 1.2 views and checks
set stage $::env(FLOW_DIR)/final
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $stage/$::env(DESIGN).def
set block [ord::get_db_block]

# spares, their tie nets and the patch nets keep dont_touch, as the base layout's spares had it
set held 0
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  if {[string match $::env(SPARE_PREFIX)* [$net getName]] || [string match eco_* [$net getName]]} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "change finish: dont_touch on $held spare cells and nets"
write_db $stage/$::env(DESIGN).odb
write_verilog -remove_cells $::env(FILL_CELLS) $stage/$::env(DESIGN).v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $stage/$::env(DESIGN).pg.v
