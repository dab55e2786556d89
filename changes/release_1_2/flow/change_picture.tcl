# the patched layout around the change, with the patch nets and the spares that it uses highlighted
source flow/read_design.tcl
read_def $::env(FLOW_DIR)/final/$::env(DESIGN).def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set in [open $::env(CHANGE_DIR)/touched_nets.txt]
set nets [split [string trim [read $in]] \n]
close $in
set xs {}
set ys {}
foreach name $nets {
  select -name $name -type Net -highlight 4
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set in [open $::env(CHANGE_DIR)/patch.tcl]
foreach line [split [read $in] \n] {
  if {[lindex $line 0] eq "patch_spares"} {
    foreach name [lrange $line 1 end] {
      select -name $name -type Inst -highlight 1
    }
  }
}
close $in

# the patch's bounding box with a margin of 20 um
set margin [expr {20 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
# the other wires are hidden, so that the patch stands out over the cells
gui::set_display_controls "Layers/*" visible false
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(CHANGE_DIR)/patch.png
exit
