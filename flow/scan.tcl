source flow/read_design.tcl
read_db $::env(FLOW_DIR)/floorplan/$::env(DESIGN).odb
set stage $::env(FLOW_DIR)/scan

# scan twins
# each flop becomes its scan twin under the same name, with its scan enable on scan_en; the scan data pins stay
# open until the chains are stitched by place
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
set twins [dict create]
foreach pair $::env(SCAN_PAIRS) {
  lassign [split $pair :] plain scan
  dict set twins $plain [$db findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }
  set name [$inst getName]
  set links {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend links [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [dict get $twins $plain] $name]
  foreach {pin net} $links {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en
  incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

write_db $stage/$::env(DESIGN).odb
write_def $stage/$::env(DESIGN).def
