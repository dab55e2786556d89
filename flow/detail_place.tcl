source flow/read_design.tcl
read_db $::env(FLOW_DIR)/spares/$::env(DESIGN).odb
read_sdc $::env(FUNC_SDC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set stage $::env(FLOW_DIR)/placed

# port buffers
# each switching port meets one buffer and no logic, so its load and drive stay as the constraints give them.
# clock ports get their trees instead, and test_mode, held by case analysis in every mode, switches in none.
# scan_en switches in capture but is held in func, which this stage reads, so it gets its buffer by name
buffer_ports
insert_buffer -net [get_nets scan_en] -buffer_cell sg13g2_buf_1 -buffer_name scan_en_input -net_name scan_en_buffered

# electrical repair
# reset, scan enable and SRAM address nets reach thousands of pins, so they are buffered before the cells are
# legalized
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# constraints
# the spare flops' clock pins are tied low, so the check for registers without a clock leaves them out
set clocked [dict create]
foreach pin [all_registers -clock_pins -clock [all_clocks]] {
  dict set clocked [get_full_name $pin] 1
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $clocked $name] && ![string match $::env(SPARE_PREFIX)* $name]} {
    lappend unclocked $name
  }
}
if {[llength $unclocked] > 0} {
  error "placed: [llength $unclocked] register clock pins have no clock, such as [lindex $unclocked 0]"
}
if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops \
        -generated_clocks -clock_gating]} {
  error "placed: the constraints leave paths or ports untimed"
}

write_db $stage/$::env(DESIGN).odb
write_def $stage/$::env(DESIGN).def
write_verilog $stage/$::env(DESIGN).v
