source flow/read_corners.tcl
source flow/slack_summary.tcl
read_db $::env(FLOW_DIR)/placed/$::env(DESIGN).odb
read_sdc $::env(FUNC_SDC)
source $::env(RC_SETTINGS)
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set stage $::env(FLOW_DIR)/cts
set block [ord::get_db_block]

# carrier root gates
# each root gate is moved to the middle of the registers and SRAMs that it clocks, so that its branch is built
# from there and the clk_dsp tree reaches the branch through that one pin. a fine gate counts once, where the
# tree below the root gate meets it, and is left where placement put it
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^g_carrier\[\d+\]\.u_root_gate\.u_cell$} [string map {\\ {}} [$inst getName]]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 2} {
  error "cts: [llength $gates] carrier root gates found, expected 2"
}
foreach gate $gates {
  set xs {}
  set ys {}
  set fine 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $gate} {
      continue
    }
    if {[$load findITerm GCLK] ne "NULL"} {
      incr fine
    }
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  $gate setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  puts "cts: [$gate getName] moved to [$gate getLocation], the median of [llength $xs] sinks, $fine of them fine gates"
}
detailed_placement

# SRAM clock pins
# each SRAM stays out of the tree builder and is then hung on the leaf net of its own output registers, because
# the read into those registers leaves about 0.9 ns and no skew may be spent on it
set srams {}
set sram_clocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend srams $inst
    dict set sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}

clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones

# registers that a net feeds, through buffers
proc register_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      lappend found {*}[register_loads [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# net at the top of a leaf's buffers, below the gate or port that heads its tree
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# the leaf takes the clock pin only where its driver stays within the fanout limit of 8
# a leaf behind a fine gate is passed over even where it holds the most output registers, because the SRAM would
# then be clocked only while that gate's enable is high
foreach sram $srams {
  set leaves [dict create]
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach register [register_loads [$iterm getNet]] {
        dict incr leaves [[[$register findITerm CLK] getNet] getName]
      }
    }
  }
  set chosen ""
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $leaves] {
    set leaf [$block findNet $name]
    if {[[tree_root $leaf] getName] ne [dict get $sram_clocks [$sram getName]]} {
      continue
    }
    if {[llength [$leaf getITerms]] - 1 < 8} {
      set chosen $leaf
      break
    }
  }
  if {$chosen eq ""} {
    error "cts: no leaf net of [$sram getName]'s output registers on its own clock\
          [dict get $sram_clocks [$sram getName]] has room for its clock pin"
  }
  [$sram findITerm A_CLK] connect $chosen
  puts "cts: [$sram getName] clocked from [$chosen getName], which holds [dict get $leaves [$chosen getName]] of\
        its [tcl::mathop::+ {*}[dict values $leaves]] output registers"
}

# constraints behind the tree
# port budgets count from the mean arrival at the registers, which only the built tree gives
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
slack_summary tree

# tree balance
# capture times the three trees against one another at one scan clock, so clk_fab and clk_ref take cells between
# their port and the root buffer until their mean arrival meets that of clk_dsp, the latest tree, at both corners.
# each cell is tried in every master and kept only where it brings both corners closer
set balance_cells $::env(CTS_BALANCE_CELLS)
set corners {slow fast}
set target [dict create]
foreach corner $corners {
  dict set target $corner [mean_clock_arrival clk_dsp $corner]
}

proc balance_gap {clock} {
  set gap [dict create]
  foreach corner $::corners {
    dict set gap $corner [expr {[dict get $::target $corner] - [mean_clock_arrival $clock $corner]}]
  }
  return $gap
}

proc balance_cost {gap} {
  return [tcl::mathfunc::max {*}[lmap corner $::corners {expr {abs([dict get $gap $corner])}}]]
}

foreach clock $::env(CTS_BALANCE_CLOCKS) {
  set port_net [get_nets -of_objects [get_ports $clock]]
  if {[llength [get_pins -of_objects $port_net -filter "direction == input"]] != 1} {
    error "cts: the $clock port drives more than its root buffer"
  }
  set gap [balance_gap $clock]
  set added 0
  while {1} {
    set cell [insert_buffer -net $port_net -buffer_cell [lindex $balance_cells 0] -buffer_name ${clock}_balance]
    set best ""
    foreach master $balance_cells {
      replace_cell $cell $master
      estimate_parasitics -placement
      set trial [balance_gap $clock]
      if {$best eq "" || [balance_cost $trial] < [balance_cost [lindex $best 1]]} {
        set best [list $master $trial]
      }
    }
    lassign $best master trial
    if {[balance_cost $trial] >= [balance_cost $gap]} {
      remove_buffers $cell
      estimate_parasitics -placement
      break
    }
    replace_cell $cell $master
    estimate_parasitics -placement
    set gap $trial
    incr added
    puts [format "cts: %s takes %s at its root, now %.3f ns and %.3f ns short of clk_dsp at slow and fast" \
            $clock $master [dict get $gap slow] [dict get $gap fast]]
  }
  puts "cts: $clock balanced with $added cells"
}
foreach corner $corners {
  puts [format "cts: mean arrival at %s: clk_dsp %.3f, clk_fab %.3f, clk_ref %.3f ns" $corner \
          {*}[lmap clock {clk_dsp clk_fab clk_ref} {mean_clock_arrival $clock $corner}]]
}
slack_summary balanced

# repair at both corners
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
slack_summary repaired

write_db $stage/tree.odb
