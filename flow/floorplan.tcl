source flow/read_design.tcl
set stage $::env(FLOW_DIR)/floorplan

read_verilog $::env(FLOW_DIR)/synth/$::env(DESIGN).v
link_design $::env(DESIGN)
read_sdc $::env(FUNC_SDC)

# L-shaped die and core
source $stage/plan.tcl
initialize_floorplan -die_area $die_outline -core_area $core_outline -site CoreSite

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $::env(SIGNAL_LAYERS)

# notch
# the notch is closed on every routing layer, so that no wire can leave the L; the obstruction keeps clear of
# the notch's edges, which carry the converter pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance $::env(NOTCH_CLEARANCE)
lassign $notch x0 y0 x1 y1
set notch_x0 [expr {round(($x0 + $clearance) * $dbu)}]
set notch_y0 [expr {round($y0 * $dbu)}]
set notch_x1 [expr {round($x1 * $dbu)}]
set notch_y1 [expr {round(($y1 - $clearance) * $dbu)}]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_x0 $notch_y0 $notch_x1 $notch_y1
  }
}

# SRAM strips
# carrier 0 lies along the south edge and carrier 1 along the north edge, each from the west with its playout
# buffer, coefficient table and sine table; the SRAM pins are on the cell's south edge, so the south strip is
# mirrored to face them north
proc sram_role {name} {
  if {[string match "*.u_buffer.*" $name]} {
    return 0
  }
  if {[regexp {\.u_branch\..*(coef|resampler)} $name]} {
    return 1
  }
  if {[regexp {\.u_branch\..*(sine|nco)} $name]} {
    return 2
  }
  error "floorplan: no strip place for SRAM $name"
}

set gap $::env(MACRO_GAP)
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set strips [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock] && [regexp {^g_carrier\[(\d+)\]\.} $name -> carrier]} {
    dict lappend strips $carrier [list [sram_role $name] $inst]
  }
}

foreach carrier {0 1} {
  set strip [expr {[dict exists $strips $carrier] ? [dict get $strips $carrier] : {}}]
  if {[llength $strip] != 3} {
    error "floorplan: carrier $carrier has [llength $strip] SRAMs, expected 3"
  }
  set x [expr {$core_x0 + $gap}]
  foreach entry [lsort -integer -index 0 $strip] {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$carrier == 0} {
      place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation MX
    } else {
      place_macro -macro_name [$inst getName] -location [list $x [expr {$core_y1 - $height}]] -orientation R0
    }
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $gap}]
  }
}

# ports by edge
source $stage/pins.tcl

write_db $stage/$::env(DESIGN).odb
write_def $stage/$::env(DESIGN).def
