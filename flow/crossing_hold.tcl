# hold repair between domains
# a delay cell goes only on a pin that no path inside one domain passes: walking back from the failing end, the
# first input pin whose registers before and after share no clock. Buffering the end's own net instead would slow
# the paths of the capturing domain that meet there, such as a held word's load mux. Ends inside one domain are
# counted and left to the functional repair, which sees the same trees
set ::crossing_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# delay of each cell at each corner, first guessed and then taken from the cells placed so far
set ::crossing_delays [dict create \
  sg13g2_buf_1 {slow 0.085 fast 0.036} sg13g2_dlygate4sd1_1 {slow 0.19 fast 0.077} \
  sg13g2_dlygate4sd2_1 {slow 0.26 fast 0.11} sg13g2_dlygate4sd3_1 {slow 0.56 fast 0.24}]

proc crossing_clocks {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      lappend found port:[get_full_name $pin]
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

proc crossing_only {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::crossing_seen $name]} {
    return [dict get $::crossing_seen $name]
  }
  set launch [crossing_clocks [get_fanin -to $pin -startpoints_only]]
  set capture [crossing_clocks [get_fanout -from $pin -endpoints_only]]
  set only [expr {[llength $launch] > 0 && [llength $capture] > 0}]
  foreach clock $launch {
    if {$clock in $capture} {
      set only 0
    }
  }
  dict set ::crossing_seen $name $only
  return $only
}

proc crossing_delay {master corner} {
  return [dict get $::crossing_delays $master $corner]
}

# the smallest cell that covers the deficit at both corners, else the largest
proc crossing_cell {deficit} {
  foreach master $::crossing_cells {
    if {[crossing_delay $master slow] >= [dict get $deficit slow] && [crossing_delay $master fast] >= [dict get $deficit fast]} {
      return $master
    }
  }
  return [lindex $::crossing_cells end]
}

proc crossing_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $early]} {
    return ""
  }
  return $early
}

# delays of the cells placed in the last round, for the next choice
proc crossing_learn {cells} {
  set sums [dict create]
  foreach cell $cells {
    set master [get_property $cell ref_name]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach corner {slow fast} {
      set in [crossing_arrival $input $corner]
      set out [crossing_arrival $output $corner]
      if {$in ne "" && $out ne ""} {
        dict lappend sums $master,$corner [expr {$out - $in}]
      }
    }
  }
  dict for {key delays} $sums {
    lassign [split $key ,] master corner
    dict set ::crossing_delays $master $corner [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
}

proc crossing_need {needs pin corner need} {
  set name [get_full_name $pin]
  if {![dict exists $needs $name]} {
    dict set needs $name [dict create pin $pin slow 0.0 fast 0.0]
  }
  if {$need > [dict get $needs $name $corner]} {
    dict set needs $name $corner $need
  }
  return $needs
}

# estimate: the command that times new wires, empty where the wires are extracted and new ones are left bare.
# spread: the most pins ahead of one end that may take its delay; an end whose failing paths need more, such as a
# register that reads a FIFO word through a multiplexer tree, takes it at its own pin, and that cell also slows
# the paths of the end's own domain into it
proc repair_crossing_hold {margin rounds estimate spread} {
  set ::crossing_added {}
  set ::crossing_shared [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ::crossing_seen [dict create]
    set ends [dict create]
    set inside 0
    set stuck 0
    foreach corner {slow fast} {
      foreach end [find_timing_paths -path_delay min -scene $corner -slack_max $margin -group_path_count 1000000 \
                     -endpoint_path_count 32 -unique_paths_to_endpoint] {
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        set start [get_property $end startpoint]
        if {![get_property $start is_port] && $launch ne "" && $capture ne ""
            && [get_full_name $launch] eq [get_full_name $capture]} {
          incr inside
          continue
        }
        set chosen ""
        foreach point [lreverse [lrange [get_property $end points] 1 end]] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] eq "input" && [crossing_only $pin]} {
            set chosen $pin
            break
          }
        }
        if {$chosen eq ""} {
          incr stuck
          continue
        }
        set end_pin [get_property $end endpoint]
        set name [get_full_name $end_pin]
        if {![dict exists $ends $name]} {
          dict set ends $name [dict create pin $end_pin needs [dict create]]
        }
        set need [expr {$margin - [get_property $end slack]}]
        dict set ends $name needs [crossing_need [dict get $ends $name needs] $chosen $corner $need]
        dict set ends $name needs [crossing_need [dict get $ends $name needs] $end_pin $corner $need]
      }
    }

    # the pins to delay
    set deficits [dict create]
    set ahead 0
    dict for {name end} $ends {
      set needs [dict get $end needs]
      set own [dict get $needs $name]
      dict unset needs $name
      if {[dict size $needs] == 0 || [dict size $needs] > $spread} {
        if {[dict size $needs] > 0} {
          dict set ::crossing_shared $name 1
        }
        set needs [dict create $name $own]
      } else {
        incr ahead
      }
      dict for {pin need} $needs {
        set deficits [crossing_need $deficits [dict get $need pin] slow [dict get $need slow]]
        set deficits [crossing_need $deficits [dict get $need pin] fast [dict get $need fast]]
      }
    }
    puts "crossing hold: round $round, [dict size $ends] ends between domains, $ahead of them delayed ahead of\
          their pin, [dict size $deficits] pins to delay; $inside ends inside one domain left, $stuck ends\
          with no pin that only crossings pass"
    if {[dict size $deficits] == 0} {
      break
    }

    # pins of one net share a cell with the largest deficit among them
    set nets [dict create]
    dict for {name deficit} $deficits {
      set net [get_full_name [get_nets -of_objects [dict get $deficit pin]]]
      if {![dict exists $nets $net]} {
        dict set nets $net [list {} [dict create slow 0.0 fast 0.0]]
      }
      lassign [dict get $nets $net] pins most
      lappend pins [dict get $deficit pin]
      foreach corner {slow fast} {
        dict set most $corner [expr {max([dict get $most $corner], [dict get $deficit $corner])}]
      }
      dict set nets $net [list $pins $most]
    }
    set placed {}
    dict for {net entry} $nets {
      lassign $entry pins most
      set cell [insert_buffer -load_pins $pins -buffer_cell [crossing_cell $most] -buffer_name crossing_hold \
                  -net_name crossing_hold]
      lappend placed $cell
      lappend ::crossing_added [get_full_name $cell]
    }
    {*}$estimate
    crossing_learn $placed
  }
  puts "crossing hold: [llength $::crossing_added] cells, [dict size $::crossing_shared] ends delayed at their own pin\
        where their failing paths meet paths of their own domain"
  return [llength $::crossing_added]
}
