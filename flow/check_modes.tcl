set mode $::env(MODE)
set db $::env(MODES_DB)
set sdc $::env(MODES_SDC)
set report $::env(MODES_REPORT)

foreach path [list $db $sdc] {
  if {![file readable $path]} {
    puts "FAIL $mode missing file $path"
    error "modes: missing file $path"
  }
}

source flow/read_design.tcl
read_db $db

# object queries that find nothing while the constraints are read
# each pattern of a query is looked up again on its own, since a list with one misspelt name still finds the
# others. A query with -quiet may find nothing by design and is left out.
set ::empty_queries {}
set ::query_count 0
set ::looking_up 0
proc record_query {command code result op} {
  if {$::looking_up} {
    return
  }
  set name [lindex $command 0]
  set patterns {}
  set flags {}
  set of_objects 0
  set words [lrange $command 1 end]
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -quiet {
        return
      }
      -filter - -hsc {
        lappend flags $word [lindex $words [incr i]]
      }
      -of_objects {
        set of_objects 1
        incr i
      }
      default {
        if {[string match -* $word]} {
          lappend flags $word
        } else {
          lappend patterns {*}$word
        }
      }
    }
  }
  incr ::query_count
  if {$code != 0} {
    lappend ::empty_queries "$name failed: $command"
    return
  }
  if {$of_objects || [llength $patterns] == 0} {
    if {[llength $result] == 0} {
      lappend ::empty_queries "$name finds nothing: $command"
    }
    return
  }
  set ::looking_up 1
  foreach pattern $patterns {
    if {[llength [$name -quiet {*}$flags [list $pattern]]] == 0} {
      lappend ::empty_queries "$name finds no $pattern"
    }
  }
  set ::looking_up 0
}

set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  trace add execution $query leave record_query
}
read_sdc $sdc
foreach query $queries {
  trace remove execution $query leave record_query
}

set failures {}
foreach query $::empty_queries {
  lappend failures "constraint matches nothing: $query"
}

# registers without a clock
# the spare flops' clock pins are tied low, so they are left out
set clocked [dict create]
foreach pin [all_registers -clock_pins -clock [all_clocks]] {
  dict set clocked [get_full_name $pin] 1
}
set unclocked {}
set spares 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $clocked $name]} {
    continue
  }
  if {[string match $::env(SPARE_PREFIX)* $name]} {
    incr spares
  } else {
    lappend unclocked $name
  }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] register clock pins have no clock, such as [lindex $unclocked 0]"
}

# ports without delays, endpoints without a check, loops and clock faults
with_output_to_variable setup_text {
  set ::clean [check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -loops \
                 -generated_clocks -clock_gating]
}
puts -nonewline $setup_text

# one failure for each warning, with its first few objects
set warnings {}
foreach line [split $setup_text \n] {
  set line [string trim $line]
  if {[string match Warning:* $line]} {
    lappend warnings [list [string trimright [string trim [string range $line 8 end]] .] {}]
  } elseif {$line ne "" && [llength $warnings]} {
    lset warnings end 1 end+1 $line
  }
}
if {$::clean != 1 && ![llength $warnings]} {
  lappend failures "check_setup fails with no warning that could be read"
}
foreach warning $warnings {
  lassign $warning text names
  set shown [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append shown " and [expr {[llength $names] - 5}] more"
  }
  lappend failures "$text: $shown"
}

set out [open $report w]
puts $out "mode $mode on $db, constraints $sdc"
puts $out "$::query_count object queries checked, [dict size $clocked] register clock pins clocked, $spares spare\
           flops without a clock"
foreach failure $failures {
  puts $out "FAIL $mode $failure"
}
puts $out "modes $mode: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $out

set in [open $report]
puts -nonewline [read $in]
close $in
if {[llength $failures]} {
  error "modes: $mode fails"
}
