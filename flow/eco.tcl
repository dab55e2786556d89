# one mode judged and repaired on the routed database, in a session that reads that mode's constraints alone
#   ECO_IN, ECO_OUT   databases
#   ECO_MODE          func, capture, or sources (flow/sources.sdc)
#   ECO_REPORT        changes and slacks; ECO_STATUS gets "changed" or "unchanged"
source flow/read_corners.tcl
source flow/slack_summary.tcl
source flow/crossing_hold.tcl
source flow/corner_rc.tcl
read_db $::env(ECO_IN)
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
source [expr {$mode eq "sources" ? "flow/sources.sdc" : "constraints/$mode.sdc"}]
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set stage $::env(FLOW_DIR)/eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# worst slack at each corner and the limit violations
proc figures {} {
  set found [dict create]
  foreach corner {slow fast} {
    dict set found setup $corner [worst_slack -max -scene $corner]
    dict set found hold $corner [worst_slack -min -scene $corner]
  }
  dict set found slew [sta::max_slew_violation_count]
  dict set found capacitance [sta::max_capacitance_violation_count]
  dict set found fanout [sta::max_fanout_violation_count]
  return $found
}

proc failures {found {hold_floor 0.0}} {
  set failed {}
  foreach check {setup hold} {
    foreach corner {slow fast} {
      set slack [dict get $found $check $corner]
      if {$slack < ($check eq "hold" ? $hold_floor : 0.0)} {
        lappend failed [format "%s %.3f ns at %s" $check $slack $corner]
      }
    }
  }
  foreach limit {slew capacitance fanout} {
    if {[dict get $found $limit] > 0} {
      lappend failed "[dict get $found $limit] $limit violations"
    }
  }
  return $failed
}

proc failures_of {found check {floor 0.0}} {
  return [expr {[dict get $found $check slow] < $floor || [dict get $found $check fast] < $floor}]
}

# cells by master and location, nets by the pins on them
proc cell_table {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc net_table {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# nets whose pins changed or moved since the tables were taken lose their wires
proc clear_wires {block cells nets} {
  set touched [dict create]
  dict for {name pins} [net_table $block] {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {name cell} [cell_table $block] {
    if {[dict exists $cells $name] && [dict get $cells $name] ne $cell} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"
}

read_corner_parasitics $stage/$mode
slack_summary "$mode before"
set before [figures]
# capture and sources leave their placement repair with a few tens of ps of hold, which routing can take, and
# sign-off's parasitics differ from these by a few ps, so they are repaired below the margin and not only below 0
set hold_floor [expr {$mode eq "func" ? 0.0 : $::env(ECO_HOLD_MARGIN)}]
set failed [failures $before $hold_floor]
set cells_before [cell_table $block]
set nets_before [net_table $block]
set router "not run"
set antennas "not checked"

if {[llength $failed] > 0} {
  puts "eco: [join $failed {, }]"

  # repair
  global_route -start_incremental
  # each check is repaired only where it fails: a hold repair that runs for nothing pads every narrow end of the
  # mode, some 800 buffers in capture. capture and sources repair no setup
  repair_design
  if {$mode eq "func" && [failures_of $before setup]} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  if {[failures_of $before hold $hold_floor]} {
    if {$mode ne "func"} {
      repair_crossing_hold $::env(ECO_HOLD_MARGIN) 4 {} $::env(CROSSING_SPREAD)
    } else {
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    }
  }

  # legalise only new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  clear_wires $block $cells_before $nets_before
  global_route -end_incremental

  # route
  lassign [split $::env(SIGNAL_LAYERS) -] bottom top
  detailed_route -output_drc $stage/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
  set router [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $stage/antenna.rpt]
  if {$antennas > 0} {
    set cells_routed [cell_table $block]
    set nets_routed [net_table $block]
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement -verbose
    clear_wires $block $cells_routed $nets_routed
    global_route -end_incremental
    detailed_route -output_drc $stage/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
    set router [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $stage/antenna.rpt]
  }

  read_corner_parasitics $stage/$mode
  slack_summary "$mode after"
  set after [figures]
} else {
  set after $before
}

# changes against the routed layout
set added {}
set added_names {}
set resized {}
set moved {}
set removed {}
set cells_after [cell_table $block]
dict for {name cell} $cells_after {
  lassign $cell master x y
  if {![dict exists $cells_before $name]} {
    lappend added_names $name
    lappend added [format "  %-40s %-24s %10.2f %10.2f" $name $master [expr {$x / double($dbu)}] \
                     [expr {$y / double($dbu)}]]
    continue
  }
  lassign [dict get $cells_before $name] old_master old_x old_y
  if {$master ne $old_master} {
    lappend resized [format "  %-40s %-24s %s" $name $old_master $master]
  }
  if {$x != $old_x || $y != $old_y} {
    lappend moved [format "  %-40s %10.2f %10.2f %10.2f %10.2f" $name [expr {$old_x / double($dbu)}] \
                     [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed [format "  %-40s %s" $name [lindex $cell 0]]
  }
}

# report
set left [failures $after]
if {[string is integer -strict $router] && $router > 0} {
  lappend left "$router router violations"
}
if {[string is integer -strict $antennas] && $antennas > 0} {
  lappend left "$antennas antenna violations"
}
set out [open $::env(ECO_REPORT) w]
puts $out "eco in $mode on $::env(ECO_IN), extracted, propagated clocks"
if {[llength $failed] == 0} {
  puts $out "nothing failed at either corner, so nothing was changed: the database is the routed one as read"
} else {
  puts $out "failed before: [join $failed {, }]"
}
puts $out ""
puts $out [format "%-6s %-6s %8s %8s" check corner before after]
foreach check {setup hold} {
  foreach corner {slow fast} {
    puts $out [format "%-6s %-6s %8.3f %8.3f" $check $corner [dict get $before $check $corner] \
                 [dict get $after $check $corner]]
  }
}
puts $out ""
puts $out [format "%-12s %8s %8s" violations before after]
foreach limit {slew capacitance fanout} {
  puts $out [format "%-12s %8d %8d" $limit [dict get $before $limit] [dict get $after $limit]]
}
puts $out ""
puts $out "router violations: $router"
puts $out "antenna violations: $antennas"
puts $out ""
foreach {title rows} [list "added cells (master, x and y in um)" $added "resized cells (old and new master)" $resized \
                        "moved cells (old x and y, new x and y in um)" $moved "removed cells" $removed] {
  puts $out "[llength $rows] $title"
  foreach row [lsort $rows] {
    puts $out $row
  }
  puts $out ""
}
if {[llength $left] > 0} {
  puts $out "eco: FAIL, left: [join $left {, }]"
} else {
  puts $out "eco: PASS"
}
close $out

# a layout that still fails is not written, so make stops at this stage
if {[llength $left] > 0} {
  error "eco: [join $left {, }] left after repair in $mode, see $::env(ECO_REPORT)"
}

# a repair that was tried and changed no cell leaves the database as it was: the rounds end on that
set changes [expr {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed]}]
set status [open $::env(ECO_STATUS) w]
puts $status [expr {$changes > 0 ? "changed" : "unchanged"}]
close $status
set status [open [file rootname $::env(ECO_STATUS)].added w]
puts -nonewline $status [join [lmap name $added_names {string map {\\ {}} $name}] \n]
close $status
write_db $::env(ECO_OUT)
