source flow/read_corners.tcl
source flow/corner_rc.tcl
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
read_corner_parasitics $::env(CLOCK_REPORT)
set report $::env(CLOCK_REPORT)
set insertion_max $::env(CLOCK_INSERTION_MAX)
set skew_max $::env(CLOCK_SKEW_MAX)
set corners {slow fast}

# clock gates and sinks
# gates are the integrated clock gate cells, sinks the register and SRAM clock pins that no gate owns
proc is_gate {inst} {
  foreach out [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      return 1
    }
  }
  return 0
}

set ::gates [dict create]
foreach inst [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
  dict set ::gates [get_full_name $inst] 1
}

proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![is_gate [$pin instance]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# gates above a clock net, nearest first, traced through the tree's buffers and inverters on the clocked input
# of each driver
set ::net_gates [dict create]
set ::gate_pins [dict create]
proc gates_above {net} {
  set name [get_full_name $net]
  if {[dict exists $::net_gates $name]} {
    return [dict get $::net_gates $name]
  }
  if {[llength [get_ports -quiet -of_objects $net]] > 0} {
    dict set ::net_gates $name {}
    return {}
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "clock report: clock net $name has [llength $drivers] drivers"
  }
  set driver [[lindex $drivers 0] instance]
  set inputs {}
  foreach pin [get_pins -of_objects $driver -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] != 1} {
    error "clock report: the clock on $name comes from [get_full_name $driver], which has [llength $inputs]\
           clocked inputs"
  }
  set gates [gates_above [get_nets -of_objects [lindex $inputs 0]]]
  if {[dict exists $::gates [get_full_name $driver]]} {
    dict set ::gate_pins [get_full_name $driver] [lindex $inputs 0]
    set gates [linsert $gates 0 [get_full_name $driver]]
  }
  dict set ::net_gates $name $gates
  return $gates
}

# early and late arrival of the rising edge at each sink
proc arrivals {pins clock corner} {
  set found [dict create]
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "clock report: [get_full_name $pin] has no $clock arrival at $corner"
    }
    dict set found [get_full_name $pin] [list $early $late]
  }
  return $found
}

# insertion is the latest late arrival, skew the spread of arrivals midway between early and late
proc figures {names times} {
  set late {}
  set middle {}
  foreach name $names {
    lassign [dict get $times $name] early latest
    lappend late $latest
    lappend middle [expr {($early + $latest) / 2}]
  }
  set middle [lsort -real $middle]
  list [tcl::mathfunc::max {*}$late] [lindex $middle 0] [lindex $middle end]
}

proc gate_arrival {gate clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 [dict get $::gate_pins $gate]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock report: gate $gate has no $clock arrival at $corner"
  }
  return $late
}

# sinks by domain and by gate
set failures {}
set domain_sinks [dict create]
set sink_pins [dict create]
set branches [dict create]
set gate_domain [dict create]
set plain [dict create]
foreach clock {clk_dsp clk_fab clk_ref} {
  set names {}
  set pins [clock_sinks $clock]
  dict set sink_pins $clock $pins
  foreach pin $pins {
    set name [get_full_name $pin]
    lappend names $name
    set above [gates_above [get_nets -of_objects $pin]]
    if {[llength $above] == 0} {
      dict lappend plain $clock $name
    }
    foreach gate $above {
      dict lappend branches $gate $name
      dict set gate_domain $gate $clock
    }
  }
  dict set domain_sinks $clock $names
}

# every gate in the layout heads a branch with sinks
foreach gate [dict keys $::gates] {
  if {![dict exists $branches $gate]} {
    lappend failures "gate $gate clocks no register"
  }
}
if {[dict size $::gates] == 0} {
  lappend failures "no clock gates found"
}

# domains
set out [open $report w]
puts $out "insertion: latest late arrival; skew, earliest and latest: arrivals midway between early and late (ns)"
puts $out ""
puts $out [format "%-8s %-10s %-6s %6s %10s %8s" domain sinks corner count insertion skew]
set times [dict create]
foreach clock {clk_dsp clk_fab clk_ref} {
  set names [dict get $domain_sinks $clock]
  foreach corner $corners {
    if {[llength $names] == 0} {
      lappend failures "$clock has no sinks"
      continue
    }
    set found [arrivals [dict get $sink_pins $clock] $clock $corner]
    dict set times $clock $corner $found
    lassign [figures $names $found] insertion earliest latest
    set skew [expr {$latest - $earliest}]
    puts $out [format "%-8s %-10s %-6s %6d %10.3f %8.3f" $clock all $corner [llength $names] $insertion $skew]
    if {[dict exists $plain $clock]} {
      set ungated [dict get $plain $clock]
      lassign [figures $ungated $found] ungated_insertion ungated_earliest ungated_latest
      puts $out [format "%-8s %-10s %-6s %6d %10.3f %8.3f" $clock ungated $corner [llength $ungated] \
                   $ungated_insertion [expr {$ungated_latest - $ungated_earliest}]]
    }
    if {$earliest <= 0.0} {
      lappend failures "$clock at $corner has no built tree"
    }
    if {$insertion > $insertion_max} {
      lappend failures [format "%s insertion %.3f ns at %s over %s" $clock $insertion $corner $insertion_max]
    }
    if {$skew > $skew_max} {
      lappend failures [format "%s skew %.3f ns at %s over %s" $clock $skew $corner $skew_max]
    }
  }
}

# branches
# the gate column is the late arrival at the gate's clock pin, below it the branch's own share of the insertion
puts $out ""
puts $out [format "%-58s %-8s %-6s %6s %7s %8s %8s %9s %6s %7s" gate domain corner sinks gate earliest latest \
             insertion below spread]
foreach gate [lsort -dictionary [dict keys $branches]] {
  set clock [dict get $gate_domain $gate]
  set names [dict get $branches $gate]
  foreach corner $corners {
    lassign [figures $names [dict get $times $clock $corner]] insertion earliest latest
    set at_gate [gate_arrival $gate $clock $corner]
    puts $out [format "%-58s %-8s %-6s %6d %7.3f %8.3f %8.3f %9.3f %6.3f %7.3f" $gate $clock $corner \
                 [llength $names] $at_gate $earliest $latest $insertion [expr {$insertion - $at_gate}] \
                 [expr {$latest - $earliest}]]
  }
}
puts $out ""
puts $out "[dict size $branches] gates, limits: insertion $insertion_max ns, skew $skew_max ns"
foreach failure $failures {
  puts $out "FAIL $failure"
}
puts $out "clock tree check: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $out

set text [read [set in [open $report]]]
close $in
puts -nonewline $text
if {[llength $failures]} {
  error "clock tree check failed"
}
