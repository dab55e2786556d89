set corner $::env(CORNER)
set db $::env(SCAN_ENABLE_DB)
set sdc $::env(SCAN_ENABLE_SDC)
set spef $::env(SCAN_ENABLE_SPEF)
set report $::env(SCAN_ENABLE_REPORT)
set clocks {clk_dsp clk_fab clk_ref}

# a check that can't be made fails
proc stop {text} {
  puts "FAIL $::corner $text"
  puts "scan enable $::corner: FAIL"
  error "scan enable: $text"
}

foreach path [concat $db $sdc $spef] {
  if {![file readable $path]} {
    stop "missing file $path"
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $db
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics, read where given, else extracted in this session
if {$spef eq ""} {
  source flow/corner_rc.tcl
  source $::env(RC_SETTINGS)
  set spef [file rootname $report].spef
  extract_corner $corner $spef
  set source extracted
} else {
  set source "read from $spef"
}
read_spef $spef

proc number {value what} {
  if {![string is double -strict $value]} {
    stop "$what is '$value', not a number"
  }
  return $value
}

# sinks by kind: SRAM pins, clock gate test enables, and flop scan enables or other register pins
proc sink_kind {pin} {
  set cell [$pin instance]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    return sram
  }
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  return flop
}

set port [get_ports scan_en]
if {[llength $port] != 1} {
  stop "no port scan_en in $db"
}

set failures {}
set rows {}
set misses [dict create]
foreach clock $clocks {
  set sinks [dict create]
  set kinds [dict create flop 0 gate 0 sram 0]
  set figures [dict create]
  set missed [dict create setup 0 hold 0]
  foreach {check side} {setup max hold min} {
    # both edges of scan_en at every sink
    set paths [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side -group_path_count 10000000 \
                 -endpoint_path_count 2 -unique_edges_to_endpoint]
    foreach path $paths {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {![dict exists $sinks $name]} {
        dict set sinks $name 1
        dict incr kinds [sink_kind $pin]
      }
      set arrival [number [get_property $path arrival] "arrival at $name"]
      set slack [number [get_property $path slack] "$check slack at $name"]
      set start [number [get_property [lindex [get_property $path points] 0] arrival] "arrival at scan_en"]
      set through [expr {$arrival - $start}]
      if {$side eq "min"} {
        foreach {key value} [list earliest $arrival tree_min $through hold $slack] {
          if {![dict exists $figures $key] || $value < [dict get $figures $key]} {
            dict set figures $key $value
          }
        }
      } else {
        foreach {key value} [list latest $arrival tree_max $through] {
          if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
            dict set figures $key $value
          }
        }
        if {![dict exists $figures setup] || $slack < [dict get $figures setup]} {
          dict set figures setup $slack
        }
      }
      if {$slack < 0} {
        set key [list $check $clock $name]
        if {![dict exists $misses $key]} {
          dict incr missed $check
        }
        if {![dict exists $misses $key] || $slack < [dict get $misses $key]} {
          dict set misses $key $slack
        }
      }
    }
  }

  set count [dict size $sinks]
  if {$count == 0} {
    lappend failures "$clock: scan_en reaches no sink"
    lappend rows [format "%-8s %6d %6d %6d %6d %9s %9s %9s %9s %8s %8s %12s %12s" $clock 0 0 0 0 - - - - - - - -]
    continue
  }
  foreach key {earliest latest tree_min tree_max setup hold} {
    if {![dict exists $figures $key]} {
      stop "$clock has sinks but no $key figure"
    }
  }
  foreach check {setup hold} {
    if {[dict get $figures $check] < 0} {
      lappend failures [format "%s: worst %s slack %.4f ns" $clock $check [dict get $figures $check]]
    }
  }
  lappend rows [format "%-8s %6d %6d %6d %6d %9.4f %9.4f %9.4f %9.4f %8.4f %8.4f %12d %12d" $clock $count \
                  [dict get $kinds flop] [dict get $kinds gate] [dict get $kinds sram] [dict get $figures earliest] \
                  [dict get $figures latest] [dict get $figures tree_min] [dict get $figures tree_max] \
                  [dict get $figures setup] [dict get $figures hold] [dict get $missed setup] [dict get $missed hold]]
}

set out [open $report w]
puts $out "scan_en in capture at $corner on $db, constraints $sdc, parasitics $source"
puts $out "arrivals in ns from the launching clk_fab edge with the external delay, tree delays from the scan_en pin"
puts $out [format "%-8s %6s %6s %6s %6s %9s %9s %9s %9s %8s %8s %12s %12s" domain sinks flops gates srams earliest \
             latest tree_min tree_max setup hold setup_misses hold_misses]
puts $out [join $rows \n]
# the worst sinks that miss
set sorted [lsort -real -stride 2 -index 1 $misses]
foreach {key slack} [lrange $sorted 0 39] {
  lassign $key check clock name
  puts $out [format "miss %s %s %.4f %s" $check $clock $slack $name]
}
if {[dict size $misses] > 20} {
  puts $out "miss [expr {[dict size $misses] - 20}] more"
}
foreach failure $failures {
  puts $out "FAIL $corner $failure"
}
puts $out "scan enable $corner: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $out

set in [open $report]
puts -nonewline [read $in]
close $in
