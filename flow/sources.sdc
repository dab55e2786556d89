# fabric and reference sources
# the testbench's AXI4-Stream source, AHB-Lite master and PPS change their outputs 1 ns after the clock edge at
# the block's pin, which at the slow corner is some 0.7 ns before that edge reaches the registers. The functional
# constraints count port delays from the mean clock arrival and don't see this, so the flow repairs hold on these
# inputs against it in a session of its own. Sign-off doesn't read this file
create_clock -name clk_dsp -period 8.333 [get_ports clk_dsp]
create_clock -name clk_fab -period 10.0 [get_ports clk_fab]
create_clock -name clk_ref -period 100.0 [get_ports clk_ref]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_dsp clk_fab clk_ref}]

# functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_load 0.020 [get_ports *]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# inputs from the pin edge
set fabric [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid ahb_hsel ahb_haddr[*] ahb_htrans[*]
                       ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay -clock clk_fab -min 1.0 $fabric
set_input_delay -clock clk_fab -max 1.0 $fabric
set_input_delay -clock clk_ref -min 1.0 [get_ports pps]
set_input_delay -clock clk_ref -max 1.0 [get_ports pps]

# only the inputs' hold is repaired here; the crossings are the functional constraints' and capture's
set_clock_groups -asynchronous -group clk_dsp -group clk_fab -group clk_ref
