# gatesyn script for the size of each unit: gatesyn tools/unit_synth.tcl OUT_DIR SDC RTL_FILES..
# the same libraries, rules and constraints as tools/synth.tcl, with every module kept as a group of cells
set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp* sg13g2_sighold sg13g2_antennanp sg13g2_fill* sg13g2_decap*
              sg13g2_ebufn* sg13g2_einvn*}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 4

# logic is optimised across the module borders as in the flat run, and each cell is then put back into the
# module that it came from, so the sum stays close to the flat count
set_keep_hierarchy -all -across

read_rtl -top sirtaki_duc {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize
report_results
report_cell_usage > $out/cells_by_module.rpt
report_design_area > $out/area.rpt
write_netlist -flat -paths $out/sirtaki_duc_units.v
write_netlist $out/sirtaki_duc_hier.v
