# the cells that the capture repairs added, on the routed block in one mode: the clocks of the registers before and
# after each, counted by clock pair, the cells with registers of one clock on both sides, and the worst setup slack
# through them, which in func is that of the 8.0 ns bound of a crossing
#   HOLD_LISTS    the capture sessions' lists of added cells
#   HOLD_MODE     capture or func; HOLD_DB routed database; HOLD_REPORT the report
source flow/read_corners.tcl
source flow/corner_rc.tcl

set added {}
foreach list $::env(HOLD_LISTS) {
  set in [open $list]
  foreach name [split [string trim [read $in]] \n] {
    if {$name ne ""} {
      lappend added $name
    }
  }
  close $in
}
if {![llength $added]} {
  error "hold buffers: no added cell in $::env(HOLD_LISTS)"
}
set mode $::env(HOLD_MODE)

read_db $::env(HOLD_DB)
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
read_corner_parasitics [file rootname $::env(HOLD_REPORT)]

proc clocks_of {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      lappend found [get_full_name $pin]
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_clock == 1"] {
      foreach clock [get_property $clock_pin clocks] {
        lappend found [get_full_name $clock]
      }
    }
  }
  return [lsort -unique $found]
}

set pairs [dict create]
set inside {}
set kept 0
set worst [dict create]
foreach name $added {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    continue
  }
  incr kept
  set kind [expr {[string match crossing_hold* $name] ? "delay" : "repair"}]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set launch [clocks_of [get_fanin -to $input -startpoints_only]]
  set capture [clocks_of [get_fanout -from $output -endpoints_only]]
  dict incr pairs [list $kind "[join $launch +] -> [join $capture +]"]
  foreach clock $launch {
    if {$clock in $capture} {
      lappend inside "$name ($clock)"
      break
    }
  }
  foreach corner {slow fast} {
    set path [find_timing_paths -through $output -path_delay max -scene $corner]
    if {[llength $path]} {
      set slack [get_property [lindex $path 0] slack]
      if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack $name $corner]
      }
    }
  }
}

set out [open $::env(HOLD_REPORT) w]
puts $out "cells added by the capture repairs, timed in $mode on $::env(HOLD_DB): [llength $added] added, $kept left"
puts $out "delay: hold cells between domains; repair: slew, load and fanout repair of nets that switch in capture alone"
puts $out [format "%-7s %-44s %8s" kind "launch -> capture" cells]
foreach key [lsort [dict keys $pairs]] {
  lassign $key kind pair
  puts $out [format "%-7s %-44s %8d" $kind $pair [dict get $pairs $key]]
}
puts $out "cells with registers of one clock on both sides: [llength $inside]"
foreach item $inside {
  puts $out "  $item"
}
set failed 0
foreach kind {delay repair} {
  if {![dict exists $worst $kind]} {
    puts $out "$kind: no path through them"
    continue
  }
  lassign [dict get $worst $kind] slack name corner
  puts $out [format "%s: worst setup slack through them %.3f ns at %s, through %s" $kind $slack $corner $name]
  if {$slack < 0} {
    set failed 1
  }
}
close $out
if {$failed} {
  error "hold buffers: a path through an added cell misses setup in $mode"
}
