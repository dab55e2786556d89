# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# scan twins are swapped in after the floorplan, and delay cells are left to hold repair
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp* sg13g2_sighold sg13g2_antennanp sg13g2_fill* sg13g2_decap*
              sg13g2_ebufn* sg13g2_einvn*}

# registers pair by name with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 8

read_rtl -top sirtaki_duc {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 > $out/timing.rpt
write_netlist $out/sirtaki_duc.v
