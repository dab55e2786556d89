source flow/read_design.tcl
read_db $::env(FLOW_DIR)/global/$::env(DESIGN).odb
read_sdc $::env(FUNC_SDC)
set stage $::env(FLOW_DIR)/stitch

# clock port of a register, traced back through clock gates and buffers
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "scan: no driver on clock net [$net getName]"
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      error "scan: clock net [$net getName] starts at [$inst getName], which is no gate or buffer"
    }
  }
}

# scan flops by clock domain
set block [ord::get_db_block]
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops [clock_port [$inst findITerm CLK]] [list $x $y $inst]
}

# chains
# each domain's flops are ordered along a snake of horizontal bands and cut into chains of equal length, so a
# chain stays local and never mixes clocks; a chain must not end on a synchronizer's first stage, whose output
# would then reach scan_out through no retiming flop
set band [expr {int($::env(SCAN_BAND) * [$block getDbUnitsPerMicron])}]
foreach {clock chains} $::env(SCAN_CHAINS) {
  set chains [split $chains ,]
  set order {}
  foreach entry [dict get $flops $clock] {
    lassign $entry x y inst
    set row [expr {$y / $band}]
    lappend order [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $order]]
  set count [llength $order]
  set index 0
  foreach chain $chains {
    set length [expr {($count - $index) / ([llength $chains] - [lsearch $chains $chain])}]
    set members [lmap entry [lrange $order $index [expr {$index + $length - 1}]] { lindex $entry 2 }]
    incr index $length
    set last [lindex $members end]
    if {[string match "*stage1*" [$last getName]]} {
      set members [lreplace $members end-1 end $last [lindex $members end-1]]
    }

    set previous [$block findNet "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # scan_out leaves its tie cell for the chain's last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }
    puts "scan: chain $chain on $clock, [llength $members] flops"
  }
}

# the open scan data pins were the only untimed ends before the chains
if {![check_setup -verbose]} {
  error "scan: the constraints leave paths or ports untimed"
}

write_db $stage/$::env(DESIGN).odb
write_def $stage/$::env(DESIGN).def
