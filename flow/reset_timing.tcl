source flow/read_corners.tcl
source flow/corner_rc.tcl
read_db $::env(RESET_DB)
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
read_corner_parasitics $::env(RESET_REPORT)
set report $::env(RESET_REPORT)

# asynchronous reset pins by domain
# a register without a reset has its pin held by a tie cell, often through buffers, and is only counted
proc tied {pin} {
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_property [$driver instance] ref_name]
    if {[string match sg13g2_tie* $cell]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv)_} $cell]} {
      return 0
    }
    set pin [get_pins -of_objects [$driver instance] -filter "direction == input"]
  }
}

set out [open $report w]
puts $out [format "%-8s %-6s %6s %6s %6s %10s %10s" domain corner pins tied timed recovery removal]
set failures {}
foreach clock {clk_dsp clk_fab clk_ref} {
  set pins {}
  set held 0
  foreach pin [all_registers -async_pins -clock $clock] {
    if {[tied $pin]} {
      incr held
    } else {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    lappend failures "$clock has no asynchronous reset pin"
    continue
  }
  foreach corner {slow fast} {
    set slack(max) {}
    set slack(min) {}
    set timed 0
    foreach delay {max min} {
      set ends [find_timing_paths -to $pins -path_delay $delay -scene $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -sort_by_slack]
      if {$delay eq "max"} {
        set timed [llength $ends]
      }
      if {[llength $ends]} {
        set slack($delay) [get_property [lindex $ends 0] slack]
      }
    }
    foreach delay {max min} {
      set shown($delay) none
      if {$slack($delay) ne ""} {
        set shown($delay) [format %.6f $slack($delay)]
      }
    }
    puts $out [format "%-8s %-6s %6d %6d %6d %10s %10s" $clock $corner [llength $pins] $held $timed \
                 $shown(max) $shown(min)]
    if {$timed < [llength $pins]} {
      lappend failures "$clock at $corner: [expr {[llength $pins] - $timed}] reset pins without a recovery check"
    }
    # every domain releases its resets through its own synchronizers, so each has removal checks
    foreach {delay check} {max recovery min removal} {
      if {$slack($delay) eq ""} {
        lappend failures "$clock at $corner: no $check check"
      } elseif {$slack($delay) < 0} {
        lappend failures "$clock at $corner: $check slack $slack($delay) ns"
      }
    }
  }
}
foreach failure $failures {
  puts $out "FAIL $failure"
}
puts $out "reset timing check: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $out

set text [read [set in [open $report]]]
close $in
puts -nonewline $text
if {[llength $failures]} {
  error "reset timing check failed"
}
