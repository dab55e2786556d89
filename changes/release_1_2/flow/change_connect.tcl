source flow/read_corners.tcl
read_db $::env(BASE_DB)
set stage $::env(CHANGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# the patch: every pin that it moves, and the spares whose dont_touch it clears
set ::touched {}
set ::spares {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "change: no cell $name"
  }
  return $inst
}

proc patch_pin {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change: no pin $inst_name/$pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "change: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  foreach item [list $old $net] {
    if {$item ne "NULL" && [lsearch -exact $::touched [$item getName]] < 0} {
      lappend ::touched [$item getName]
    }
  }
  $inst setDoNotTouch 0
  foreach item [list $old $net] {
    if {$item ne "NULL"} {
      $item setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc patch_spares {args} {
  lappend ::spares {*}$args
}

source $stage/patch.tcl

# spares and tie nets keep their dont_touch, and the new nets get it too
foreach name $::spares {
  [find_inst $name] setDoNotTouch 1
}
foreach name $::touched {
  set net [$block findNet $name]
  if {[string match $::env(SPARE_PREFIX)* $name] || [string match eco_* $name]} {
    $net setDoNotTouch 1
  }
}

# the touched nets lose their wires, so that no old wire meets a pin that left its net
set destroyed 0
foreach name $::touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  if {[llength [$net getITerms]] < 2} {
    error "change: net $name keeps fewer than two pins"
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "change: the cell count moved from $cells_before to [llength [$block getInsts]]"
}
puts [format "change: %d nets touched, %d wires removed, %d spares used, %d cells" \
        [llength $::touched] $destroyed [llength $::spares] $cells_before]

# timing of the patched clamp on the release 1.1 parasitics, before routing
# the touched nets have no extracted wire yet, so each takes the flow's signal wire capacitance over its
# half perimeter
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(BASE_SPEF_SLOW)
read_spef -corner fast $::env(BASE_SPEF_FAST)
set report [open $stage/timing_before_route.rpt w]
foreach name $::touched {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set location [[$iterm getInst] getLocation]
      lassign $location x y
    }
    lappend xs $x
    lappend ys $y
  }
  set length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  set load [expr {$length * 1.73072e-04}]
  set_load $load [get_nets $name]
  puts $report [format "net %-40s %8.1f um  %.4f pF" $name $length $load]
}
close $report
foreach corner {slow fast} {
  set kind [expr {$corner eq "slow" ? "max" : "min"}]
  foreach name $::touched {
    if {![string match $::env(SPARE_PREFIX)* $name]} {
      report_checks -through [get_nets $name] -path_delay $kind -scene $corner -format end \
        >> $stage/timing_before_route.rpt
    }
  }
}
foreach carrier {0 1} {
  report_checks -through [get_nets eco_clamp${carrier}_low_zero] -path_delay max -scene slow \
    -fields {capacitance slew} -digits 3 >> $stage/timing_before_route.rpt
}
puts [exec cat $stage/timing_before_route.rpt]

write_db $stage/connect.odb
write_def $stage/connect.def
set out [open $stage/touched_nets.txt w]
puts $out [join $::touched \n]
close $out
