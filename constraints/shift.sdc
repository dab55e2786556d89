# clocks
# the tester drives every clock port with the 25 MHz scan clock
set scan_period 40.0

create_clock -name clk_dsp -period $scan_period [get_ports clk_dsp]
create_clock -name clk_fab -period $scan_period [get_ports clk_fab]
create_clock -name clk_ref -period $scan_period [get_ports clk_ref]

set_clock_uncertainty -setup 1.2 [get_clocks {clk_dsp clk_fab clk_ref}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_dsp clk_fab clk_ref}]

# scan shift mode
# test_mode holds every asynchronous reset off, so a reset port held low by the tester cannot stop a chain
set_case_analysis 1 [get_ports test_mode]
# scan_en selects the scan data of every flop, opens every clock gate and holds the SRAM enables off
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_load 0.020 [get_ports *]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl
set budget [expr {0.25 * $scan_period}]

# fabric side and test ports
# chains 0 to 3 shift in clk_dsp, 4 to 6 in clk_fab and 7 in clk_ref
set fab [at_mean_arrival clk_fab]
set fab_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid ahb_hsel ahb_haddr[*] ahb_htrans[*]
                       ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready rst_fab_n
                       test_mode scan_en scan_in[4] scan_in[5] scan_in[6]}]
set fab_out [get_ports {s_axis_tready ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fab -max $budget $fab_in
set_input_delay {*}$fab -min 0.0 $fab_in
set_output_delay {*}$fab -max $budget $fab_out
set_output_delay {*}$fab -min 0.0 $fab_out

# converter side and its chains
set dsp [at_mean_arrival clk_dsp]
set dsp_in [get_ports {rst_dsp_n scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set dsp_out [get_ports {if_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$dsp -max $budget $dsp_in
set_input_delay {*}$dsp -min 0.0 $dsp_in
set_output_delay {*}$dsp -max $budget $dsp_out
set_output_delay {*}$dsp -min 0.0 $dsp_out

# reference side and its chain
set ref [at_mean_arrival clk_ref]
set ref_in [get_ports {rst_ref_n pps scan_in[7]}]
set_input_delay {*}$ref -max $budget $ref_in
set_input_delay {*}$ref -min 0.0 $ref_in
set_output_delay {*}$ref -max $budget [get_ports {scan_out[7]}]
set_output_delay {*}$ref -min 0.0 [get_ports {scan_out[7]}]

# clock crossings
# chains never mix domains, so no shift path crosses one. The chip holds the three scan clock pins within 0.3 ns
# of each other, and the capture mode times the paths between domains with setup and hold on those aligned
# edges; shift, where they carry no chain, keeps the functional bound on them and no hold check
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_dsp]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_fab]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_ref]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_fab]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_ref]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_dsp]
