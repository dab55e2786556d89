# scratch session: only the touched nets are routed
# every other net is held as special wiring with its own shapes, because the router otherwise moves
# neighbours and clock trunks to make way; the routed nets are spliced back into the patched DEF
set stage $::env(CHANGE_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $stage/connect.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set cells_before [llength [$block getInsts]]

set touched {}
set in [open $stage/touched_nets.txt]
foreach name [split [string trim [read $in]] \n] {
  dict set touched $name 1
}
close $in

# hold the others
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "change route: net [$net getName] has a generated via"
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts [format "change route: %d nets held as special wiring, %d shapes" $held $shapes]

# the patch runs on Metal4 and Metal5 and drops to the pins beside them, because no diode may be added against
# an antenna on a lower layer; the detailed route takes the patch nets first, which keeps them to their guides'
# layers, and reaches the pins from below
set_routing_layers -signal $::env(CHANGE_LAYERS)
global_route -guide_file $stage/route.guide -verbose
set_routing_layers -signal $::env(SIGNAL_LAYERS)
# a further call goes on from the wires of the last
for {set call 1} {1} {incr call} {
  detailed_route -no_timing -bridge_antennas -first_nets [dict keys $touched] -output_drc $stage/route_drc.rpt -verbose 1
  set in [open $stage/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $in]]
  close $in
  puts "change route: call $call leaves $violations violations"
  if {$violations == 0 || $call == $::env(CHANGE_ROUTE_CALLS)} {
    break
  }
}
if {$violations > 0} {
  error "change route: $violations violations left"
}
check_antennas -report_file $stage/antenna.rpt

if {[llength [$block getInsts]] != $cells_before} {
  error "change route: the router changed the cell count from $cells_before to [llength [$block getInsts]]"
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "change route: net $name has no wire"
  }
}

# wire of each patch net by layer, in um
set dbu [$block getDbUnitsPerMicron]
set out [open $stage/patch_layers.rpt w]
foreach name [lsort [dict keys $touched]] {
  set lengths [dict create]
  $iterator begin [[$block findNet $name] getWire]
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      set layer [[$shape getTechLayer] getName]
      set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) / double($dbu)}]
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
  }
  set row [format "%-24s" $name]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append row [format " %s %7.1f" $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]]
  }
  puts $out $row
}
close $out

# only the patch is written: the held nets go back to plain nets without wires
foreach net [$block getNets] {
  if {[$net isSpecial] && ![dict exists $touched [$net getName]] && [llength [$net getSWires]] > 0 \
        && [$net getSigType] ni {POWER GROUND}} {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
  }
}
write_def $stage/route.def
