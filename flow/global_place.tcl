source flow/read_design.tcl
read_db $::env(FLOW_DIR)/power/$::env(DESIGN).odb
read_sdc $::env(FUNC_SDC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set stage $::env(FLOW_DIR)/global

# unit regions
# each unit's cells are held in its region for global placement only, and the regions are taken off before
# legalisation, so that clock and repair buffers, which belong to no unit, can go anywhere
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $stage/regions.tcl
set groups {}
foreach name [lsort [array names unit_regions]] {
  set region [odb::dbRegion_create $block $name]
  foreach box [dict get $unit_regions($name) boxes] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set missing 0
  foreach member [dict get $unit_regions($name) members] {
    set inst [$block findInst $member]
    if {$inst eq "NULL"} {
      incr missing
    } else {
      $group addInst $inst
    }
  }
  if {$missing} {
    error "region $name: $missing members not found"
  }
  puts "region $name: [llength [$group getInsts]] cells"
  lappend groups $group $region
}

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

foreach {group region} $groups {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
write_db $stage/$::env(DESIGN).odb
write_def $stage/$::env(DESIGN).def
