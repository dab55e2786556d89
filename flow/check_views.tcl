set views $::env(VIEWS_DIR)
set stem $views/$::env(DESIGN)
set work $views/check
file mkdir $work
set clocks {clk_dsp clk_fab clk_ref}

# the functional views, or with VIEWS_MODE those of a further mode
set mode func
if {[info exists ::env(VIEWS_MODE)]} {
  set mode $::env(VIEWS_MODE)
}
set input_sdc $views/views_input.sdc
set prefix ""
if {$mode ne "func"} {
  set input_sdc $views/views_input_$mode.sdc
  set prefix ${mode}_
}

# figures of these ports are compared; differences up to the tolerance (ns) pass
set sample_inputs {s_axis_tvalid ahb_hwdata[0] pps scan_in[0] scan_en}
set sample_outputs {s_axis_tready ahb_hrdata[0] if_data[0] scan_out[7]}
set tolerance 0.010

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc need_file {path} {
  if {![file readable $path]} {
    error "check views: missing file $path"
  }
}

proc base_name {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}

# block timing at one corner, from the routed database
# the timing model keeps the derates but leaves out port delays and the clock uncertainty, so the figures here
# are taken with the derates, without uncertainty and from a plain input delay of 0
if {[info exists ::env(BLOCK_CORNER)]} {
  set corner $::env(BLOCK_CORNER)
  set spef ${stem}_$corner.spef
  need_file $spef
  need_file $input_sdc
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FLOW_DIR)/final/$::env(DESIGN).odb
  set ::clock_tree_built 1
  source $input_sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  set out [open $work/block_$prefix$corner.txt w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks} {
      continue
    }
    foreach clock $clocks {
      if {[get_property $port direction] eq "input"} {
        foreach {delay role} {max setup min hold} {
          if {[llength [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay]]} {
            puts $out "arc $name $role $clock"
          }
        }
      } elseif {[llength [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max]]} {
        puts $out "arc $name clock_to_output $clock"
      }
    }
  }

  # a port timed into several clocks, such as scan_en in capture, is taken from 0 against each in turn, so its
  # own delays go first
  foreach name $sample_inputs {
    set port [get_ports $name]
    set reached {}
    foreach clock $clocks {
      if {[llength [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max]]} {
        lappend reached $clock
      }
    }
    foreach clock $clocks {
      unset_input_delay -clock [get_clocks $clock] $port
    }
    foreach clock $reached {
      set period [get_property [get_clocks $clock] period]
      set_input_delay 0 -clock [get_clocks $clock] $port
      foreach {delay role} {max setup min hold} {
        set worst ""
        foreach end [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay \
                       -group_path_count 100000 -endpoint_path_count 1] {
          set arrival [get_property $end arrival]
          set required [get_property $end required]
          set figure [expr {$delay eq "max" ? $arrival + $period - $required : $required - $arrival}]
          if {$worst eq "" || $figure > $worst} {
            set worst $figure
          }
        }
        if {$worst ne ""} {
          puts $out [format "figure %s %s %s %.4f" $name $role $clock $worst]
        }
      }
      unset_input_delay -clock [get_clocks $clock] $port
    }
  }
  foreach name $sample_outputs {
    set port [get_ports $name]
    foreach clock $clocks {
      foreach {delay role} {max clock_to_output_late min clock_to_output_early} {
        set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay]
        if {[llength $ends]} {
          puts $out [format "figure %s %s %s %.4f" $name $role $clock [get_property [lindex $ends 0] arrival]]
        }
      }
    }
  }
  close $out
  exit
}

# hand-off views, read once in a fresh session as a chip would read them
set lef $stem.lef
need_file $lef
need_file $input_sdc
foreach corner {slow fast} {
  need_file ${stem}_$prefix$corner.lib
  need_file $work/block_$prefix$corner.txt
}
define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $lef
foreach corner {slow fast} {
  read_liberty -corner $corner ${stem}_$prefix$corner.lib
}
set report [open $::env(VIEWS_REPORT) w]

# LEF abstract
set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  error "check views: $lef holds no macro $::env(DESIGN)"
}
set lef_pins {}
foreach term [$master getMTerms] {
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  dict set lef_pins [$term getName] [list [$term getSigType] [string tolower [$term getIoType]] $layers]
}
foreach {supply use} {VDD POWER VSS GROUND} {
  if {![dict exists $lef_pins $supply]} {
    fail "LEF has no supply pin $supply"
  } else {
    lassign [dict get $lef_pins $supply] type direction layers
    if {$type ne $use || $layers ne "TopMetal1"} {
      fail "LEF pin $supply is $type on $layers, not $use on TopMetal1"
    }
  }
}

# Liberty pins and arcs of each corner, from the library's own arc list
set cell_name $::env(DESIGN)
foreach corner {slow fast} {
  set lib_pins($corner) {}
  foreach pin [get_lib_pins $::env(DESIGN)_$prefix$corner/$cell_name/*] {
    dict set lib_pins($corner) [get_property $pin name] [get_property $pin direction]
  }
  with_output_to_variable text {report_lib_cell $::env(DESIGN)_$prefix$corner/$cell_name}
  set arcs($corner) {}
  set from ""
  foreach line [split $text \n] {
    if {[regexp {^ (\S+) -> (\S+)$} $line -> from to]} {
      continue
    }
    if {$from ne "" && [regexp {^  ([A-Za-z].*)$} $line -> role]} {
      set role [string map {{Reg Clk to Q} clock_to_output { } _} $role]
      dict lappend arcs($corner) $to "$role $from"
      set from ""
    }
  }
}

# pin names agree between the LEF and both Liberty views, and with the block's ports
set signals [lsort -dictionary [dict keys [dict filter $lef_pins script {name value} {
  expr {[lindex $value 0] ni {POWER GROUND}}
}]]]
foreach corner {slow fast} {
  foreach name $signals {
    if {![dict exists $lib_pins($corner) $name]} {
      fail "$name is in the LEF but not in the $corner Liberty"
    } elseif {[dict get $lib_pins($corner) $name] ne [lindex [dict get $lef_pins $name] 1]} {
      fail "$name is [lindex [dict get $lef_pins $name] 1] in the LEF and [dict get $lib_pins($corner) $name] in the $corner Liberty"
    }
  }
  foreach name [dict keys $lib_pins($corner)] {
    if {$name ni $signals && $name ni {VDD VSS}} {
      fail "$name is in the $corner Liberty but not in the LEF"
    }
  }
}
foreach name $signals {
  if {[llength [lindex [dict get $lef_pins $name] 2]] == 0} {
    fail "LEF pin $name has no shape"
  }
}

# arcs that the block's own timing asks for
foreach corner {slow fast} {
  set expected($corner) {}
  set figures($corner) {}
  set in [open $work/block_$prefix$corner.txt]
  foreach line [split [read $in] \n] {
    switch -- [lindex $line 0] {
      arc {dict lappend expected($corner) [lindex $line 1] "[lindex $line 2] [lindex $line 3]"}
      figure {dict set figures($corner) [lrange $line 1 3] [lindex $line 4]}
    }
  }
  close $in
  if {![dict size $expected($corner)]} {
    error "check views: $work/block_$prefix$corner.txt holds no arc"
  }
  foreach name $signals {
    set seen [lsort -unique [expr {[dict exists $arcs($corner) $name] ? [dict get $arcs($corner) $name] : {}}]]
    foreach arc [expr {[dict exists $expected($corner) $name] ? [dict get $expected($corner) $name] : {}}] {
      if {$arc ni $seen} {
        fail "$name at $corner: no [lindex $arc 0] arc against [lindex $arc 1], which the block times"
      }
    }
  }
}

# pin groups: one line for the bits of a bus that share direction, layer and arcs
proc arc_text {arcs name} {
  if {![dict exists $arcs $name]} {
    return none
  }
  set by_role {}
  foreach arc [lsort -unique [dict get $arcs $name]] {
    dict lappend by_role [lindex $arc 0] [lindex $arc 1]
  }
  set words {}
  dict for {role from} $by_role {
    lappend words "$role [join $from ,]"
  }
  return [join $words "; "]
}
set groups {}
foreach name [concat $signals VDD VSS] {
  lassign [dict get $lef_pins $name] type direction layers
  set key [list [base_name $name] $direction $layers [arc_text $arcs(slow) $name] [arc_text $arcs(fast) $name]]
  dict lappend groups $key $name
}
puts $report "mode $mode"
puts $report "LEF $lef: macro $::env(DESIGN), [dict size $lef_pins] pins, [llength $signals] signal and clock pins"
puts $report "Liberty: [dict size $lib_pins(slow)] pins slow, [dict size $lib_pins(fast)] pins fast"
puts $report "[dict size $groups] pin groups"
puts $report [format "%-18s %4s %-7s %-10s %s" group bits dir layer "arcs (slow | fast)"]
dict for {key names} $groups {
  lassign $key base direction layers slow fast
  set arcs_text [expr {$slow eq $fast ? $slow : "$slow | $fast"}]
  puts $report [format "%-18s %4d %-7s %-10s %s" $base [llength $names] $direction [join $layers ,] $arcs_text]
}

# figures of the model at each corner: the views are instantiated in a wrapper whose ports have ideal drive,
# the loads of the block's constraints and propagated clocks, so that the model's own clock tree delay counts
set buses {}
foreach name $signals {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict set buses $base [expr {max($bit, [expr {[dict exists $buses $base] ? [dict get $buses $base] : 0}])}]
  } else {
    dict set buses $name -1
  }
}
set wrapper $work/views_wrapper.v
if {$mode ne "func"} {
  set wrapper $work/views_wrapper_$mode.v
}
set out [open $wrapper w]
set ports {}
set links {}
dict for {base high} $buses {
  set first [lindex [lsearch -all -inline -glob $signals "$base*"] 0]
  set direction [lindex [dict get $lef_pins $first] 1]
  set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
  lappend ports "  $direction $range$base"
  lappend links "    .$base\($base\)"
}
puts $out "module views_wrapper (\n[join $ports ",\n"]\n);\n  $cell_name u_block (\n[join $links ",\n"]\n  );\nendmodule"
close $out
read_verilog $wrapper
link_design views_wrapper
foreach clock $clocks {
  create_clock -name $clock -period 100 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load 0.020 [all_outputs]

# the model's checks carry the block's derates already, and its delay arcs take those of the chip, here the
# block's own
set in [open $input_sdc]
foreach line [split [read $in] \n] {
  if {[string match "set_timing_derate *" $line]} {
    eval $line
  }
}
close $in

puts $report ""
puts $report "figures in ns against the block's own timing, tolerance $tolerance ns"
puts $report [format "%-15s %-22s %-8s %-6s %9s %9s %9s" port figure clock corner model block difference]
foreach corner {slow fast} {
  dict for {key block} $figures($corner) {
    lassign $key name role clock
    set port [get_ports $name]
    set model ""
    if {$role in {setup hold}} {
      set_input_delay 0 -clock $clock $port
      set delay [expr {$role eq "setup" ? "max" : "min"}]
      set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay -scene $corner]
      if {[llength $ends]} {
        set end [lindex $ends 0]
        set model [expr {$role eq "setup" ? 100 - [get_property $end required] : [get_property $end required]}]
      }
      unset_input_delay -clock [get_clocks $clock] $port
    } else {
      set_output_delay 0 -clock $clock $port
      set delay [expr {$role eq "clock_to_output_late" ? "max" : "min"}]
      set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay -scene $corner]
      if {[llength $ends]} {
        set model [get_property [lindex $ends 0] arrival]
      }
      unset_output_delay -clock [get_clocks $clock] $port
    }
    if {$model eq ""} {
      fail "$name at $corner: the model has no $role path against $clock"
      continue
    }
    set difference [expr {$model - $block}]
    puts $report [format "%-15s %-22s %-8s %-6s %9.4f %9.4f %+9.4f" $name $role $clock $corner $model $block \
                    $difference]
    if {abs($difference) > $tolerance} {
      fail "$name $role against $clock at $corner: model [format %.4f $model] ns, block $block ns"
    }
  }
}

puts $report ""
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report "views check: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report
set in [open $::env(VIEWS_REPORT)]
puts -nonewline [read $in]
close $in
if {[llength $failures]} {
  error "views check failed"
}
