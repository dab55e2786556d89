# clocks
set dsp_period 8.333
set fab_period 10.0
set ref_period 100.0

create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
create_clock -name clk_ref -period $ref_period [get_ports clk_ref]

set_clock_uncertainty -setup 0.25 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fab]
set_clock_uncertainty -setup 3.0 [get_clocks clk_ref]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_dsp clk_fab clk_ref}]

# functional mode
# test_mode is tied low in the system, which opens every reset gate and selects the functional reset paths
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low in the system, so scan flops capture their functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_load 0.020 [get_ports *]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl

# fabric interfaces
set fab [at_mean_arrival clk_fab]
set axis_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$fab -max 4.5 $axis_in
set_input_delay {*}$fab -min 0.0 $axis_in
set_output_delay {*}$fab -max 4.5 [get_ports s_axis_tready]
set_output_delay {*}$fab -min 0.0 [get_ports s_axis_tready]

set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab -max 5.5 $ahb_in
set_input_delay {*}$fab -min 0.0 $ahb_in
set_output_delay {*}$fab -max 5.5 $ahb_out
set_output_delay {*}$fab -min 0.0 $ahb_out

# converter interface
# if_data is sampled on clk_dsp as it arrives at the pin, so its budget counts from the clock port
set_output_delay -clock clk_dsp -max 3.0 [get_ports {if_data[*]}]
set_output_delay -clock clk_dsp -min 0.0 [get_ports {if_data[*]}]

# reference
set ref [at_mean_arrival clk_ref]
set_input_delay {*}$ref -max 40.0 [get_ports pps]
set_input_delay {*}$ref -min 0.0 [get_ports pps]

# test ports
# chains 0 to 3 shift in clk_dsp, 4 to 6 in clk_fab and 7 in clk_ref
set dsp [at_mean_arrival clk_dsp]
set dsp_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set dsp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$dsp -max [expr {0.25 * $dsp_period}] $dsp_scan_in
set_input_delay {*}$dsp -min 0.0 $dsp_scan_in
set_output_delay {*}$dsp -max [expr {0.25 * $dsp_period}] $dsp_scan_out
set_output_delay {*}$dsp -min 0.0 $dsp_scan_out

set fab_test_in [get_ports {test_mode scan_en scan_in[4] scan_in[5] scan_in[6]}]
set fab_scan_out [get_ports {scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fab -max [expr {0.25 * $fab_period}] $fab_test_in
set_input_delay {*}$fab -min 0.0 $fab_test_in
set_output_delay {*}$fab -max [expr {0.25 * $fab_period}] $fab_scan_out
set_output_delay {*}$fab -min 0.0 $fab_scan_out

set_input_delay {*}$ref -max [expr {0.25 * $ref_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ref -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ref -max [expr {0.25 * $ref_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ref -min 0.0 [get_ports {scan_out[7]}]

# reset inputs
set_input_delay {*}$fab 0.0 [get_ports rst_fab_n]
set_input_delay {*}$dsp 0.0 [get_ports rst_dsp_n]
set_input_delay {*}$ref 0.0 [get_ports rst_ref_n]
# each reset port asserts its resets at once, through the clears of reset synchronizers and region flops, and
# every release is retimed by those flops in their own clock, so the port is asynchronous to every clock: its
# assertion paths are bounded like crossings and have no removal check
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_fab_n rst_dsp_n rst_ref_n}]
set_false_path -hold -from [get_ports {rst_fab_n rst_dsp_n rst_ref_n}]

# clock crossings
# the three clocks are asynchronous and every crossing passes a two-flop synchronizer, a Gray-coded pointer or a
# value held under a synchronized toggle, so the bound keeps the skew between bits under one clk_dsp period and
# a hold check between unrelated edges has no meaning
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
