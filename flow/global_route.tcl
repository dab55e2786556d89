source flow/read_corners.tcl
source flow/slack_summary.tcl
read_db $::env(FLOW_DIR)/cts/$::env(DESIGN).odb
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set stage $::env(FLOW_DIR)/grt

# registered output ports
# repair builds one buffer tree on a register's output net for all its loads, and a port can end at its tenth
# level. Each port of DIRECT_PORTS takes its port buffer from the register's own net instead, so its output delay
# is the register's and one buffer's, and the buffers that fed only the port are removed.
set block [ord::get_db_block]
foreach port $::env(DIRECT_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "grt: no port $port"
  }
  set port_buffer "NULL"
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL"} {
    error "grt: no buffer drives $port"
  }
  set input [$port_buffer findITerm A]
  set net [$input getNet]
  set inversions 0
  set chain {}
  while 1 {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "grt: net [$net getName] before $port has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      if {[string match sg13g2_inv_* $master]} {
        incr inversions
      }
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
    } elseif {[[$inst getMaster] isSequential]} {
      break
    } else {
      error "grt: $port is driven through $master [$inst getName], not by a register"
    }
  }
  if {$inversions % 2} {
    error "grt: $port is the inverse of register [$inst getName] ($inversions inverters)"
  }
  set old [$input getNet]
  $input disconnect
  $input connect $net
  set removed 0
  foreach buffer $chain {
    set dead [[$buffer findITerm [expr {[string match sg13g2_inv_* [[$buffer getMaster] getName]] ? "Y" : "X"}]] getNet]
    if {[llength [$dead getITerms]] > 1 || [llength [$dead getBTerms]] > 0} {
      break
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $dead
    incr removed
  }
  puts "grt: $port buffered from [$net getName] of [$inst getName], past [llength $chain] buffers and inverters, $removed of them removed"
}

# capacity by layer
# Metal1 carries the rails and the cells' pins and takes few wires, and a full Metal2 slows the detailed router
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

global_route -verbose -congestion_report_file $stage/congestion.rpt
estimate_parasitics -global_routing
slack_summary routed

# repair on the routes
# setup is repaired only where it fails: a setup repair that finds nothing failing still buffers nets that meet,
# which took 1,596 buffers and half a point of utilization over the L for no slack
set setup_failing 0
foreach corner {slow fast} {
  if {[worst_slack -max -scene $corner] < 0} {
    set setup_failing 1
  }
}
if {$setup_failing} {
  repair_timing -setup
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
slack_summary repaired

# antennas
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas

write_guides $stage/$::env(DESIGN).guide
write_db $stage/$::env(DESIGN).odb
write_def $stage/$::env(DESIGN).def
