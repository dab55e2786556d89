# hand-off views of the routed block at one corner, or the constraints or timing model of a further mode
# each corner is written in a session of its own, because with several corners loaded the fast
# timing view takes the slow corner's clock-to-output and hides hold misses at the chip level
set corner $::env(CORNER)
set mode $::env(VIEWS_MODE)
set write $::env(VIEWS_WRITE)
set stem $::env(VIEWS_DIR)/$::env(DESIGN)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final/$::env(DESIGN).odb

# parasitics of this corner, extracted once in its functional session
set spef ${stem}_$corner.spef
if {$mode eq "func" && $write eq "model"} {
  source flow/corner_rc.tcl
  source $::env(RC_SETTINGS)
  extract_corner $corner $spef
}
read_spef $spef

# constraints, read after the parasitics and with the tree built, as sign-off reads them, so that the port
# budgets count from the mean clock arrival on the routed wires
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
# loads set after the parasitics are timed only once these are read again
read_spef $spef

if {$write eq "sdc"} {
  write_sdc -no_timestamp ${stem}_$mode.sdc
  exit
}

# timing model, from the mode's constraints without the driving cell, which the chip's own drivers replace
set library $::env(DESIGN)_$corner
if {$mode ne "func"} {
  set library $::env(DESIGN)_${mode}_$corner
}
write_timing_model -library_name $library $::env(VIEWS_DIR)/$library.lib
if {$mode ne "func"} {
  exit
}

# corner-free views, once
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef
  write_sdc -no_timestamp ${stem}_func.sdc

  # spare cells for a metal-only change, lower left corner in um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
      lassign [$inst getLocation] x y
      # a spare whose output drives a net has been taken by a metal-only change
      set use free
      if {[[$inst getMaster] getName] eq [lindex [split $::env(SPARE_TIE) /] 0]} {
        set use tie
      }
      foreach iterm [$inst getITerms] {
        if {$use eq "tie"} {
          break
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set use used
        }
      }
      lappend rows [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
                      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $use]
    }
  }
  if {[llength $rows] == 0} {
    error "views: no spare cells named $::env(SPARE_PREFIX)*"
  }
  set out [open ${stem}_spares.csv w]
  puts $out "instance,master,x_um,y_um,orientation,use"
  puts $out [join [lsort -dictionary $rows] \n]
  close $out
}
