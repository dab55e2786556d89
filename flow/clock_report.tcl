source flow/read_corners.tcl
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(CLOCK_REPORT).spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set report $::env(CLOCK_REPORT)

# sinks of a clock: register and SRAM clock pins, clock gates left out
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set gate 0
    foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# insertion is the latest late arrival of the rising edge, skew the spread of arrivals midway between early and late
proc tree_figures {pins clock corner} {
  set late {}
  set middle {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early latest]} {
      lappend late $latest
      lappend middle [expr {($early + $latest) / 2}]
    }
  }
  if {[llength $late] != [llength $pins]} {
    error "clock report: [expr {[llength $pins] - [llength $late]}] of [llength $pins] $clock sinks have no arrival at $corner"
  }
  set middle [lsort -real $middle]
  list [tcl::mathfunc::max {*}$late] [expr {[lindex $middle end] - [lindex $middle 0]}] [lindex $middle 0]
}

# branches of clk_dsp behind the carrier root gates
proc branch_of {pin} {
  if {[regexp {^g_carrier\[(\d+)\]\.u_branch\.} [get_full_name $pin] -> carrier]} {
    return "branch $carrier"
  }
  return "ungated"
}

set out [open $report w]
puts $out [format "%-16s %-6s %6s %10s %8s" domain corner sinks insertion skew]
set failures {}
foreach clock {clk_dsp clk_fab clk_ref} {
  set sinks [clock_sinks $clock]
  set groups [dict create $clock $sinks]
  if {$clock eq "clk_dsp"} {
    foreach pin $sinks {
      dict lappend groups "clk_dsp [branch_of $pin]" $pin
    }
  }
  foreach corner {slow fast} {
    dict for {name pins} $groups {
      lassign [tree_figures $pins $clock $corner] insertion skew earliest
      puts $out [format "%-16s %-6s %6d %10.3f %8.3f" $name $corner [llength $pins] $insertion $skew]
      if {$name ne $clock} {
        continue
      }
      if {[llength $pins] == 0 || $earliest <= 0.0} {
        lappend failures "$clock at $corner has no built tree"
      }
      if {$insertion > $::env(CLOCK_INSERTION_MAX)} {
        lappend failures "$clock insertion $insertion ns at $corner over $::env(CLOCK_INSERTION_MAX)"
      }
      if {$skew > $::env(CLOCK_SKEW_MAX)} {
        lappend failures "$clock skew [format %.3f $skew] ns at $corner over $::env(CLOCK_SKEW_MAX)"
      }
    }
  }
}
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
