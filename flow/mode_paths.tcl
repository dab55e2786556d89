# failing paths of one mode at one corner on a routed database, one line for each endpoint, with the worst paths
# between each pair of clocks; one corner a session, so that the clocks' latencies are that corner's alone
#   PATHS_DB     routed database
#   PATHS_SPEF   parasitics of that database (extracted here when empty)
#   PATHS_MODE   constraints/MODE.sdc
#   CORNER       slow or fast, CORNER_LIBS its Liberty files
#   PATHS_OUT    folder for MODE_CORNER.tsv (kind, slack, launch and capture clock, startpoint, endpoint) and .rpt
set mode $::env(PATHS_MODE)
set corner $::env(CORNER)
set out_dir $::env(PATHS_OUT)
file mkdir $out_dir

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
} else {
  source flow/corner_rc.tcl
  source $::env(RC_SETTINGS)
  set spef $out_dir/${mode}_$corner.spef
  extract_corner $corner $spef
  read_spef $spef
}

proc name_of {object} {
  if {$object eq "" || $object eq "NULL"} {
    return "-"
  }
  return [get_full_name $object]
}

set tsv [open $out_dir/${mode}_$corner.tsv w]
puts $tsv "# $mode at $corner on $::env(PATHS_DB): failing endpoints, worst path each"
foreach {check side} {setup max hold min} {
  set count 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $end slack]
    puts $tsv [join [list $check [format %.4f $slack] [name_of [get_property $end startpoint_clock]] \
                       [name_of [get_property $end endpoint_clock]] [name_of [get_property $end startpoint]] \
                       [name_of [get_property $end endpoint]]] \t]
    incr count
  }
  puts "paths: $mode $corner $check: $count failing endpoints"
}
close $tsv

# worst path between each pair of clocks, and the clk_ref paths at the mode's period
set rpt $out_dir/${mode}_$corner.rpt
set out [open $rpt w]
puts $out "$mode at $corner on $::env(PATHS_DB)"
foreach check {setup hold} {
  puts $out [format "%s %s worst %.3f ns, total %.3f ns" $check $corner \
               [worst_slack -[expr {$check eq "setup" ? "max" : "min"}]] \
               [total_negative_slack -[expr {$check eq "setup" ? "max" : "min"}]]]
}
close $out
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
foreach from $clocks {
  foreach to $clocks {
    foreach side {max min} {
      report_checks -path_delay $side -from [get_clocks $from] -to [get_clocks $to] -fields {slew cap fanout} \
        -digits 3 >> $rpt
    }
  }
}
puts "paths: written $out_dir/${mode}_$corner.tsv and .rpt"
